# Equivalence check of the routed netlist against the RTL (included by tools/tools.mk)

EQUIVALENCE := eqcheck

# Scan shift is held off and the scan outputs, which the RTL ties low, are left out.
EQUIV_CLOCKS ?= clk ring_clk
EQUIV_SCAN_ENABLE ?= scan_en
EQUIV_SCAN_OUT ?= scan_out
EQUIV_THREADS ?= 4
EQUIV_WALL_S ?= 1800

run_equivalence = EQUIV_NETLIST=$(1) EQUIV_STAGES=$(2) EQUIV_DIR=$(3) EQUIV_CLOCKS="$(EQUIV_CLOCKS)" \
  EQUIV_SCAN_ENABLE=$(EQUIV_SCAN_ENABLE) EQUIV_SCAN_OUT=$(EQUIV_SCAN_OUT) EQUIV_THREADS=$(EQUIV_THREADS) \
  EQUIV_WALL_S=$(EQUIV_WALL_S) RTL_FILES="$(RTL_FILES)" tools/equiv.sh
