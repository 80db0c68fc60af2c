# Flow settings of tcd_1g6, the 1.6 GHz speed grade, read after flow/config.mk; what is not set here is as in tcd.

DESIGN_JSON := design_tcd_1g6.json

# Utilization is a measured figure of the grade, which keeps release 1.0's die; the ceiling is routability's.
export UTILIZATION_PLACED_MIN := 55
export UTILIZATION_PLACED_MAX := 70

# The idle and load runs of make idle-power run clk at the grade's 625 ps with a time precision of 100 fs. At the
# bench's own 1 ps the half period rounds to 313 ps and the clk edges drift by 8 ps a ring_clk cycle. Where an edge
# then falls within the 10 ps clock-to-output of the netlist's flops, the RTL and the netlist pass the ring
# handshake a cycle apart, which moved the workload's load window by 26 ns.
export IDLE_POWER_PLUSARGS := +period_ns=0.625
export IDLE_POWER_PRECISION := 100fs

# Slew and capacitance on the scan_en tree are repaired with scan_en free, after global routing. Setup repair at
# 10 ps left 44 SE pins at up to 472 ps of slew at SS, which the functional mode, with scan_en held at 0, hides.
export SCAN_ENABLE_REPAIR := 1

# Setup repair keeps 10 ps in hand at every stage instead of 5. At 5 the routed layout ended at +4.2 ps (flow timer)
# and +4.6 ps at sign-off, on PE sums and products; at 10 it ends at +10.0 ps after recovery, for 2.2 uW more
# TT leakage (runs/r20_grade_1g6.rst).
export SETUP_MARGIN := 10

# Signal pins at release 1.0's shapes (the footprint that scripts/lef_footprint.py wrote from its abstract), since
# placing pins by this grade's netlist moved the detection pins by up to 22 um
export PIN_FOOTPRINT := flow/tcd_footprint.txt
