Routed layout and its sign-off
==============================

The flow took the R = 9 netlist from synthesis to GDS in about four minutes on eight threads
(R04 at commit 27c2c1e, R05's layout at 5a9a1e0). Timing repair after the clock tree and after
routing closed the placed misses of R02:

======================  ===========  ==========  ==========  ==========
stage (R04)             setup SS     TNS SS      hold SS     hold FF
======================  ===========  ==========  ==========  ==========
clock tree              +10.1 ps     0           +14.9 ps    +10.0 ps
global route            +14.1 ps     0           +21.5 ps    +10.0 ps
detailed route          +12.8 ps     0           +26.9 ps    +11.9 ps
======================  ===========  ==========  ==========  ==========

Global routing left no overflow once the layer adjustment was 0.05; at 0.10 one gcell beside
the line buffer's read mux ran one track over the reduced capacity while the layer had free
tracks. Detailed routing left no violation.

Whole sign-off (R05)
--------------------

The whole run of the sign-off command on the routed layout of 5a9a1e0 passed 23 checks and
failed six::

    FAIL  structure  fail constant_output: 22 constant outputs not listed ...: det_tdata[42] ...
    FAIL  crossings  fail qualified/u_ring_node.access_write: scan_out[7] takes u_ring_node.access_addr ...
    FAIL  slack      fail hold/shift/SS: -0.18608 ns ..., u_ring_node.access_wdata[4] ... to u_reg_bridge.reg_wdata[4] ...
                     fail removal/shift/SS: -0.072037 ns ..., rst_n to u_core_reset.release_first ...
                     fail output_hold/shift/SS: -0.044808 ns ..., u_ring_node.access_addr[12] ... to scan_out[7]
    FAIL  sdc        fail input_delay/func: scan_in[0] ...: no [[timing.port]] gives input_ns
    FAIL  exceptions fail reasons: 1 of 9 exceptions have no reason ...: set_false_path at constraints/tcd_func.sdc:88
    ERROR record     runs/signoff.csv has no row for tcd

The functional mode met setup and hold at every corner (setup +20.3 ps at SS, hold +9.0 ps at
FF). All misses were in the shift mode or in the constraints. The reserved bits 63 to 42 of the
detection word are constant by the specification. Chain 7 ended on ring_clk flops while both
modes timed its output against clk. The shift mode gave the reset inputs no exception and timed
the functional paths from ring_clk to clk for hold, which no shifted bit uses. One exception of
a block of four had its reason only above the first line.

Fixes (commit 27c2c1e): the reserved bits are listed as constant outputs, chain 7 holds the ring
flops by setting and its output is timed against ring_clk in both modes, the shift mode bounds
the reset inputs like the functional mode and has no hold check from ring_clk to clk, each
exception has its own comment, and the scan ports have a functional budget of half a period.

Rerun (R06)
-----------

On the layout rebuilt from 27c2c1e, the six checks that can fail on these changes passed:

=============  =============================  ==========================
check          R05                            R06
=============  =============================  ==========================
structure      6 of 7                         7 of 7
crossings      4 of 5                         5 of 5
slack          39 of 48, shift hold -186 ps   45 of 45, worst hold +10.4 ps at FF
sdc            20 of 21                       21 of 21
exceptions     2 of 3                         3 of 3
constrained    19 of 19                       19 of 19
=============  =============================  ==========================

R06 setup slack at SS is +12.8 ps in the functional mode. The other checks of R05 were not run
again on R06's layout; record stays open, since neither run was made with --record.

Main figures of R05
-------------------

==========================  ==========================================
figure                      value
==========================  ==========================================
synthesized cells           80,027
cell area                   14,781 um2 (placed cells 91,918)
core, die                   271.404 x 180.900 um, 275.724 x 185.220 um
utilization (sign-off)      64.9%
clock latency, skew (clk)   330 ps, 32 ps at SS
port skew                   10.6 ps
power at the workload       182.0 mW (macros 130.8 mW, leakage 2.2 mW)
static IR drop              1.21% (8.5 mV), limit 3%
drc, lvs                    pass (72,323 stock markers, none other)
coverage                    99.7% lines, 98.9% branches
mutants                     90% all modules, 95% control logic
gate simulation             24 of 24 items, synthesized and final netlists
==========================  ==========================================

The SRAMs have typical timing views only, so paths through them and the macros' power are
estimates.
