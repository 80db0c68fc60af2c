#!/usr/bin/env bash
# Sequential equivalence from reset of the RTL and the gatesyn netlist of a changed RTL (eqcheck)
set -euo pipefail

for name in DESIGN_TOP RTL_FILES CANDIDATE_NETLIST SLOW_LIB_FILES MACRO_LIB_FILES EQUIV_DIR \
            EQUIV_CLOCKS EQUIV_RESETS EQUIV_RESET_CYCLES EQUIV_SCAN_ENABLE EQUIV_THREADS EQUIV_WALL_S; do
  [ -n "${!name:-}" ] || { echo "equiv_rtl: $name is not set"; exit 1; }
done

# eqcheck refuses paths through symbolic links, so every input is named by its real path.
real() {
  [ -e "$1" ] || { echo "equiv_rtl: missing $1" >&2; return 1; }
  realpath "$1"
}

golden=()
for file in $RTL_FILES; do
  golden+=("$(real "$file")")
done
netlist=$(real "$CANDIDATE_NETLIST")
libs=()
ref_libs=()
for file in $SLOW_LIB_FILES $MACRO_LIB_FILES; do
  libs+=("$(real "$file")")
  ref_libs+=(--lib "$(real "$file")")
done

mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"
cd "$work"

# Reference of the RTL, and the candidate netlist one folder below
gatesyn ref --top "$DESIGN_TOP" "${ref_libs[@]}" -o in/ref.v --findings in/ref.findings \
  "${golden[@]}" > ref.log 2>&1 || { echo "equiv_rtl: gatesyn ref failed, see $work/ref.log"; exit 1; }
[ -s in/ref.v ] && [ -f in/ref.v.boxes ] || { echo "equiv_rtl: gatesyn ref wrote no reference"; exit 1; }
cp "$netlist" in/net.v

# Job
quoted() {
  local list=() item
  for item in "$@"; do
    list+=("'$item'")
  done
  local IFS=,
  echo "[${list[*]}]"
}

resets=$(echo $EQUIV_RESETS | sed 's/=/: /g; s/ \([A-Za-z_]\)/, \1/g')

# Both designs start from the reset, held for EQUIV_RESET_CYCLES ticks. Registers that no reset
# sets power up as the checker's default allows, and scan shift is held off.
cat > job.yaml <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: $(quoted "${libs[@]}")
mode: reset
golden_x: free
coarse_cells: true
clock: $(quoted $EQUIV_CLOCKS)
control_rule: off
reset: {$resets}
reset_cycles: $EQUIV_RESET_CYCLES
constants: {$EQUIV_SCAN_ENABLE: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
EOF

# Registers that the reset sets, as the checker reads them
for design in 1 2; do
  eqcheck resets --config job.yaml --design $design > resets_$design.txt 2>&1 || {
    echo "equiv_rtl: eqcheck resets failed, see $work/resets_$design.txt"; exit 1; }
done

# Proof
# Only exit 0 is a pass: 1 is a difference, 2 no answer, 3 to 5 a refused input or a crash.
status=0
start=$(date +%s)
timeout $(( EQUIV_WALL_S + 300 )) eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict' eqcheck.out || tail -n 20 eqcheck.out
echo "equiv_rtl exit $status in $(( $(date +%s) - start )) s"
exit $status
