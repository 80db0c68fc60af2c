====================================================
R20 to R25: the 1.6 GHz grade, closed and signed off
====================================================

The grade ``tcd_1g6`` is the block of release 1.0 with ``clk`` at 625 ps (specification,
section Speed grade at 1.6 GHz). Both grades build from one repository: ``make GRADE=tcd_1g6``
builds the grade in ``build/tcd_1g6/``, and ``make`` without the variable builds ``tcd`` in
``build/tcd/``. All runs here used eight threads for the flow.

Release 1.0 rebuilt
===================

With the grade variable, the die and core taken from release 1.0's coordinates instead of being
solved from the synthesized area, and the pins and floorplan scripts of commit f8b1b9c,
``make`` (``GRADE=tcd``) rebuilt release 1.0: the synthesized netlist (80,097 cells), the placed
DEF and the final DEF are byte-identical to those of R18's build, and so is the abstract LEF.
The GDS differs only in its header's date.

R20: the gap at 625 ps, read before it was closed
=================================================

R20 ran the flow of commit efe2482 (release 1.0's flow with the grade's SDC, repair margin
5 ps) at 625 ps, with scan flip-flops, clock gates, OCV and uncertainty in, and
``scripts/gap_classes.tcl`` counted the setup endpoints of the functional mode at SS by
class. Synthesis at 625 ps gave 28,628.8 um\ :sup:`2` of cells against 28,436.9 at 666.67 ps.

================  =========  ==========  ======================================================
stage             WNS ps     TNS ps      failing endpoints
================  =========  ==========  ======================================================
placement         +27.7      0           none (after the stage's setup repair)
clock tree        +1.6       0           none
global route      -2.25      -2.9        2 feature inputs (feat_tdata[28] and one more),
                                         1 template input (tmpl_tdata[43], -0.4 ps)
routed, recovered +4.24      0           none (flow timer); sign-off +4.6 ps setup, +13.4 ps
                                         hold, electrical checks passed
================  =========  ==========  ======================================================

The flow's own repair closes the gap stage by stage, with the SLVT cells and sizes that each
repair may choose. What it had to close shows on release 1.0's routed layout (R18's build)
timed at 625 ps. Before leakage recovery (``8_route.odb``) 67 endpoints fail, at worst
-23.6 ps (TNS -504.3 ps); after it (``8_recover.odb``, the release layout) 851 fail:

==================  =========  ========  ==========  =================================================
class               endpoints  worst ps  TNS ps      worst path
==================  =========  ========  ==========  =================================================
PE product          525        -31.6     -8,259.5    lane_feature_2[2][1][0] to row 2 lane 1 product[13]
PE sum              154        -31.7     -1,516.1    row 8 lane 7 product[0] to sum[24]
template ready      7          -31.4     -100.5      template_index[0] to u_template_buffer.ready
keep loop           25         -23.9     -389.1      u_sorter.list_word[0][25] to u_suppress.stored_overlap[10]
sorter              32         -28.6     -487.5      incoming_word[7] to insert_ahead[1]
detection input     6          -24.4     -122.7      det_tready to u_det_out.filled[1]
detection output    16         -25.2     -198.3      u_det_out.filled[0] to det_tvalid
template input      15         -17.6     -120.0      tmpl_tdata[25] to entry_data[25]
feature input       1          -17.3     -17.3       feat_tvalid to u_feature_in.entry_valid
scan input (func)   1          -4.0      -4.0        scan_in[13] to a parameter-table SI pin
SRAM read           0          n/a       0           none below 0 (worst +15.5 ps, line buffer)
other units         69         -27.3     -781.7      feature_in, window, sequencer, array control,
                                                     parameter table, regs, scorer
==================  =========  ========  ==========  =================================================

Causes, read from the worst path of each class on that layout (``report_checks`` with fanout,
capacitance and slew, at SS on extracted parasitics):

* PE product and sum: logic depth. The product path is 14 cells from the feature register,
  through an INVx1 that drives the lane's broadcast (fanout 6), a NOR2xp33 partial product and
  two FAx1 full adders (110 and 55 ps in RVT) into a carry tree of SLVT AOI/OAI cells. Recovery
  had left the first five cells in RVT, and the launch register is clocked 33 ps after the
  capturing one (337 against 304 ps with pessimism removed), which the path pays as well.
* Template ready: depth and hold buffers. 24 cells, all but two already SLVT, from
  ``template_index`` (fanout 10) to ``ready``; two hold buffers (70 ps together) sit on the
  path, and the launch clock is 51 ps later than the capture clock.
* Detection input: a hold buffer. ``det_tready`` passes an HB4xp67 of 114 ps, placed for hold
  against the port's 0 ps minimum input delay, before three SLVT gates.
* Keep loop and sorter: threshold voltage. Recovery left their paths largely slow: the worst
  sorter path has 8 RVT, 3 LVT and 4 SLVT cells, and the worst keep-loop path 5 RVT and 9 LVT
  cells, so what they miss at 625 ps is the slack that recovery spent at 666.67 ps.
* Port inputs and outputs: the block keeps 358, 292 and 325 ps of the period against 400, 334
  and 367 ps at 1.5 GHz, while the port buffers and the clock insertion (about 280 ps) stay.
* Scan inputs in the functional mode: their budget falls from 333 to 312.5 ps, which the
  worst path, +10.9 ps in release 1.0's sign-off tables, cannot absorb.

R21: closure
============

Each change was judged on the flow's placement and global-route figures and then on the routed
layout; no RTL change was needed.

1. **Repair margin 10 ps** (``SETUP_MARGIN`` in ``flow/grade_tcd_1g6.mk``). At 5 ps the
   repair stopped at +4.2 ps on PE sums and products, whose paths are spread over 1,000
   endpoints within a few picoseconds of each other, and sign-off read +4.6 ps. At 10 ps the
   placement, tree and global-route repairs spend more SLVT cells and sizes on those paths,
   and leakage recovery takes back what is left over its own 10 ps margin. The routed layout
   before recovery
   had +10.5 ps and 19.1% SLVT, and after recovery +10.0 ps, 6.8% SLVT and 135.5 uW TT,
   against +4.2 ps, 7.4% and 133.3 uW at 5 ps.
2. **Repair of the scan_en tree** (``SCAN_ENABLE_REPAIR``). With the 10 ps margin the sign-off
   electrical check failed: 44 SE pins under one BUFx2 of the ``scan_en`` tree had up to 472 ps
   of slew at SS (limit 320 ps), in both modes. The flow's timer gives a net held at 0 by case
   analysis no slew, so no repair had seen it. ``repair_design`` with ``scan_en`` free after
   global routing mends it; ``tcd`` keeps it off, since it changes release 1.0's layout.
3. **Pins of release 1.0** (``PIN_FOOTPRINT``). Pins placed by the grade's own netlist moved
   the detection pins by up to 22 um, which the footprint check of ``make handoff`` failed.
   The grade now draws each signal pin at release 1.0's shape. The layout then cost 0.7 uW
   more TT leakage than with its own pins and kept +10.0 ps.
4. The scan chain tracer of ``make checks`` stopped at a CKINVDCx16 that setup repair had put
   on a shift path as an inverter; it now passes CKINV cells. ``make scan-sim`` shifts every
   chain of the netlist.

The gap of the layout of R21 (commit f8b1b9c), by the same script, before and after:

==================  ==========================  =============================
class               release 1.0 at 625 ps       tcd_1g6, routed and recovered
==================  ==========================  =============================
PE product          -31.6 ps, 525 failing       +10.04 ps
PE sum              -31.7 ps, 154 failing       +10.09 ps
template ready      -31.4 ps, 7 failing         +10.23 ps
keep loop           -23.9 ps, 25 failing        +10.93 ps
sorter              -28.6 ps, 32 failing        +10.73 ps
detection input     -24.4 ps, 6 failing         +20.54 ps
detection output    -25.2 ps, 16 failing        +10.67 ps
template input      -17.6 ps, 15 failing        +16.89 ps
feature input       -17.3 ps, 1 failing         +16.55 ps
scan input (func)   -4.0 ps, 1 failing          +20.57 ps
SRAM read           +15.5 ps                    none below +50 ps
WNS, TNS            -31.65 ps, -11,996.6 ps     +10.04 ps, 0
==================  ==========================  =============================

R21's partial sign-off (``--only slack,electrical,corners,clocks,placement,macros`` on the
layout of commit f8b1b9c) passed every check: setup +12.2 ps at SS, hold +12.5 ps at FF.

Leakage recovery
----------------

``make recovery-record GRADE=tcd_1g6`` reads the routed and the recovered database with the same
timer. The stage stopped where its 10 ps setup margin ran out: the last round of the keep loop
kept 15 swaps, the weakest at 0.00945 nW/ps, and the best refused candidate was worth 1.83 nW/ps
(``build/tcd_1g6/reports/recover.rpt``). Release 1.0's figures are R18's.

======================  ==========================  ==========================
figure                  tcd (R18)                   tcd_1g6 (R21, R22)
======================  ==========================  ==========================
SLVT, before and after  14.4 % to 5.1 %             11.0 % to 7.1 %
RVT, before and after   69.5 % to 77.8 %            66.4 % to 72.3 %
leakage at TT           206.7 to 126.1 uW           165.1 to 136.2 uW
leakage at SS           1,427 to 948 uW             1,192.2 to 1,015.7 uW
setup SS / hold FF      +10.02 / +12.37 ps (flow)   +10.04 / +12.68 ps (flow)
pins over slew          none                        none
======================  ==========================  ==========================

The faster grade costs 10.1 uW (8.0%) of standard-cell leakage at TT and 67.7 uW (7.1%) at SS
after recovery. Its layout before recovery leaks less than release 1.0's did (11.0% SLVT against
14.4%), and recovery, with less slack to spend, takes back less of it.

R22: make signoff of the grade
==============================

R22 is ``make signoff GRADE=tcd_1g6 SIGNOFF_ARGS=--record`` in a clean clone of commit 1c4d206
with an empty ``build/``, alone on the machine from 21:42 to 01:34 UTC. Its layout is R21's byte
for byte. Every project script passed (checks, early, equivalence, scan shift, four-state reset,
the extra bench runs, hand-off with the footprint check, the Liberty models against flat timing
and idle power), and the sign-off run gave::

    SIGNOFF PASS tcd_1g6: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the grade's 18 figures to ``runs/signoff.csv``. Its figures and notes:

* setup +12.2 ps at SS (the worst endpoint is a register-to-register path to a PE product, as
  ``runs/r22_timing.txt`` gives; the worst scan input in the functional mode is +22.1 ps),
  hold +12.5 ps at FF, in both modes;
* clock skew 38.7 ps at SS by the sign-off tables (36.7 ps by the project's check, limit
  62.5 ps), ``ring_clk`` 2.8 ps;
* power on the workload at TT 185.7 mW, 139.4 mW of it the SRAM macros (an estimate) and 46.4 mW
  standard cells; static drop 1.40% at worst (9.8 mV), against 3%;
* idle against load 7.84% (3.84 of 48.97 mW, ``make idle-power``);
* throughput 576 cycles a pass; coverage 99.65% of lines and 98.92% of branches; mutants 90%
  and 95% with the four survivors of release 1.0;
* the RTL proof rests 793 of 69,596 compare points on random cycles (864 in release 1.0);
* DRC ran on 107 of the die's 532 windows with the default seed and found nothing outside the
  rules that stock blocks break; the other windows were not checked.

Cells: 81,227 synthesized (80,097 in release 1.0), 89,136 placed after the flow; hold buffers
2,629 (release 1.0: 2,707), of which 1,685 on shift paths, 661 on register data, 121 on input
ports and 106 on SRAM inputs (``scripts/added_cells.py``). Utilization is 63.14% placed and
64.36% routed (release 1.0: 61.96% at the start). The scan chains hold 1,379 or 1,380 flops
each (spread 0.07%).

R23: release run of the grade, cut off
======================================

R23 was ``signoff run signoff/tcd_1g6.toml --release -j 4`` on R22's build in the same clone,
started at 02:10 UTC after R22. Its log, read 32 minutes in, had every check up to ``sdc``
passed. The machine was shut down before its verdict, and its build was lost with the machine,
so R24 started again from a clean checkout.

R24: make signoff of the grade with the release bars
====================================================

R24 is ``make signoff GRADE=tcd_1g6 SIGNOFF_ARGS=--release`` in a clean clone of commit 324ee44
with an empty ``build/``, alone on the machine from 03:08 to 05:10 UTC. It is the grade's
``make signoff`` and its release run in one: the project scripts ran first, and the sign-off
run that followed carried the release bars. The flow took four minutes from RTL to GDS, the
project scripts about 21 and the sign-off run 96 on four cores. It built R22's layout again:
the same 81,227 synthesized cells, 89,136 after the flow, the same Vt shares (SLVT 7.1%, RVT
72.3%), scan chains, clock skew (36.7 ps by the project's check), hand-off views, Liberty
check (0.52 ps at most over 180 arcs) and idle ratio (7.84%). Every project script passed, and
the sign-off run gave::

    SIGNOFF PASS tcd_1g6: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Against R22, ``lock`` ran and passed (the clone stood beside the locked files), and ``record``
held the run's 20 figures to the grade's rows of ``runs/signoff.csv`` that R22 wrote, and
passed. Setup +12.2 ps at SS and hold +12.5 ps at FF are R22's to the tenth of a picosecond,
and so are power (185.74 mW) and the cell area (14,712 um\ :sup:`2`). The DRC deck ran on the
same 107 of 532 windows with the default seed and found nothing outside the rules that stock
blocks break; the other windows were not checked. The mutant check passed with the four
survivors of release 1.0. The run's lines are in ``runs/r24_signoff_1g6.txt``, and its layout
picture is ``runs/tcd_1g6_final.png``.

R25: make signoff of release 1.0, rebuilt
=========================================

R25 is ``make signoff`` (``GRADE=tcd``, no record) in the clone of R24, right after it, alone on
the machine from 05:23 to 07:15 UTC; ``build/tcd/`` was empty at its start. The flow took four
minutes from RTL to GDS, the project scripts about 21 and the sign-off run 87 on four cores. It
built release 1.0's layout again: 80,097 synthesized cells and 85,709 after the flow, SLVT 5.1%
and RVT 77.8%, clock skew 28.1 ps by the project's check, and the hand-off models' insertion
delays and minimum periods that the integration notes give from R18. Every project script
passed, and the sign-off run gave::

    SIGNOFF PASS tcd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check held the run's 20 figures to release 1.0's rows of ``runs/signoff.csv`` and
passed: setup +10.9 ps at SS (a scan input in the functional mode), hold +12.2 ps at FF, power
173.26 mW, 14,469 um\ :sup:`2` of cells. ``scripts/timing_summary.py`` on R25's timing tables
gives ``runs/r18_timing.txt`` line for line (its three header lines aside), so the worst
register-to-register path is still +13.2 ps (PE product). The DRC deck ran on 107 of 532
windows with the default seed; the other windows were not checked. The run's lines are in
``runs/r25_signoff_tcd.txt``.

R24 and R25 together are both grades signed off from one clean checkout of commit 324ee44,
with the grade's release bars; the commits after it change only documents and run records.
