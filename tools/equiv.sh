#!/usr/bin/env bash
# Equivalence of the routed netlist with the RTL (eqcheck)
set -euo pipefail

for name in DESIGN_TOP RTL_FILES SLOW_LIB_FILES MACRO_LIB_FILES EQUIV_NETLIST EQUIV_STAGES EQUIV_DIR \
            EQUIV_CLOCKS EQUIV_SCAN_ENABLE EQUIV_SCAN_OUT EQUIV_THREADS EQUIV_WALL_S; do
  [ -n "${!name:-}" ] || { echo "equiv: $name is not set"; exit 1; }
done

# eqcheck refuses paths through symbolic links, so every input is named by its real path.
real() {
  [ -e "$1" ] || { echo "equiv: missing $1" >&2; return 1; }
  realpath "$1"
}

rtl=()
for file in $RTL_FILES; do
  rtl+=("$(real "$file")")
done
libs=()
for file in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
  libs+=("$(real "$file")")
done
netlist=$(real "$EQUIV_NETLIST")
stages=$(real "$EQUIV_STAGES")
[ -s "$stages/ladder.txt" ] || { echo "equiv: no ladder.txt in $stages"; exit 1; }

# Working folder with the inputs one level below, as eqcheck wants
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# Reference without the scan outputs
ref_libs=()
for file in "${libs[@]}"; do
  ref_libs+=(--lib "$file")
done
gatesyn ref --top "$DESIGN_TOP" "${ref_libs[@]}" --remove-port "$EQUIV_SCAN_OUT" \
  -o in/ref.v --findings in/ref.findings "${rtl[@]}" > ref.log 2>&1 || {
  echo "equiv: gatesyn ref failed, see $work/ref.log"; exit 1; }
[ -s in/ref.v ] && [ -f in/ref.v.boxes ] || { echo "equiv: gatesyn ref wrote no reference"; exit 1; }

# Netlist copy with the scan outputs turned into wires
sed -e "1,/;/{/^ *$EQUIV_SCAN_OUT,\$/d}" \
    -e "s/^ *output \(\[[0-9]*:[0-9]*\] \)\?$EQUIV_SCAN_OUT;/ wire \1$EQUIV_SCAN_OUT;/" \
    "$netlist" > in/net.v
if sed -n '1,/;/p' in/net.v | grep -qw "$EQUIV_SCAN_OUT" \
   || ! grep -q "^ wire .*\b$EQUIV_SCAN_OUT;" in/net.v; then
  echo "equiv: could not take $EQUIV_SCAN_OUT off the netlist copy"; exit 1
fi
cp -r "$stages" in/stages

# Job
quoted() {
  local list=() item
  for item in "$@"; do
    list+=("'$item'")
  done
  local IFS=,
  echo "[${list[*]}]"
}

# Several clocks need control_rule off, so glitches on clocks and resets and the crossings between
# clk and ring_clk are not checked here. Scan shift is held off.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $(quoted "${libs[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
control_rule: off
constants: {$EQUIV_SCAN_ENABLE: 0}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
EOF

# Proof
# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 to 5 a refused input or a crash.
status=0
start=$(date +%s)
timeout $(( EQUIV_WALL_S + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out
if [ "$status" -ne 0 ]; then
  echo "equiv FAIL in $(( $(date +%s) - start )) s: eqcheck exit $status, see $work/eqcheck.out"
  exit 1
fi
echo "equiv PASS in $(( $(date +%s) - start )) s: $EQUIV_NETLIST"
