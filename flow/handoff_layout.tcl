# Abstract and parasitics of the routed tcd

read_db $::env(RESULT_DIR)/9_final.odb
set_thread_count $::env(THREADS)
set out $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)

# Abstract
# Each layer that the block uses is blocked over its whole outline, so the top routes nothing across it
# and meets the block only at its pins.
write_abstract_lef -bloat_occupied_layers $out/$top.lef

# Parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/$top.spef
