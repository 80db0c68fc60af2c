#!/bin/bash
# Cell models for the netlist simulation, one copy for each threshold voltage in OUT_DIR
set -euo pipefail

model_dir=$1
out_dir=$2
mkdir -p "$out_dir"
rm -f "$out_dir"/*.v

# The kit ships models for the R cells only, and the netlist also uses L and SL cells. The
# clock tree has no delay in the simulation, so flop and latch outputs get 10 ps or a flop on a
# shorter branch of the tree would race the next flop of its scan chain.
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    source=$(ls "$model_dir"/asap7sc7p5t_${group}_RVT_*.v)
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/buf (\(QN\?\), int_fwire_\(IQN\?\));/buf #0.01 (\1, int_fwire_\2);/' \
        "$source" > "$out_dir/${group}_$vt.v"
  done
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model_dir/empty.v" > "$out_dir/empty_$vt.v"
done

delayed=$(grep -c 'buf #0.01' "$out_dir/SEQ_R.v")
[ "$delayed" -gt 0 ] || { echo "no flop or latch output found in the SEQ models"; exit 1; }
ls "$out_dir"/*.v
