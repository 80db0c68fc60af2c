#!/usr/bin/env bash
# Steps of the README's test command; each one is counted, and any failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAILED in $(( $(date +%s) - start )) s, last lines of $out/$name.log:"
    tail -n 25 "$out/$name.log" | sed 's/^/   | /'
  fi
}

step grade_files python3 scripts/grade_files.py --check
step model_check make model-check
step bench_extra make bench-extra
step function signoff run signoff/tcd.toml --only lock,design,bench,coverage,mutants --out "$out/function"
step flow make all
step early make early EARLY_OUT="$out/early"
step floorplan make placed-checks
step scan_sim make scan-sim
step xprop_sim make xprop-sim
step layout signoff run signoff/tcd.toml --only placement,macros,grid,routing,slack --out "$out/layout"
step equiv make equiv
# The 1.6 GHz grade through placement and its early check
step flow_1g6 make place GRADE=tcd_1g6
step early_1g6 make early GRADE=tcd_1g6 EARLY_OUT="$out/early_1g6"
step floorplan_1g6 make placed-checks GRADE=tcd_1g6

# Functional ECO 1 on release 1.0: the patched bench, the edit through detailed routing (which fails on any
# router violation), its frozen table, and the sign-off command's frozen and slack checks of the edited layout
step eco_sources make eco-sources GRADE=tcd_eco1
step eco_bench signoff run signoff/tcd_eco1.toml --only design,bench --out "$out/eco_bench"
step eco_flow make gds GRADE=tcd_eco1
step eco_frozen make frozen-check GRADE=tcd_eco1
step eco_layout signoff run signoff/tcd_eco1.toml --only frozen,slack --out "$out/eco_layout"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
