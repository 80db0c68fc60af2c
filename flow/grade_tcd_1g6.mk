# Flow settings of tcd_1g6, the 1.6 GHz speed grade, read after flow/config.mk; what is not set here is as in tcd.

DESIGN_JSON := design_tcd_1g6.json

# Utilization is a measured figure of the grade, which keeps release 1.0's die; the ceiling is routability's.
export UTILIZATION_PLACED_MIN := 55
export UTILIZATION_PLACED_MAX := 70

# The bench's core clock at the grade's period, for the idle and load runs
export BENCH_PLUSARGS := +period_ns=0.625
