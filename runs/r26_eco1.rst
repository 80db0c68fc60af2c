===========================================
R26 to R36: functional ECO 1, the row limit
===========================================

Functional ECO 1 adds the register ROW_LIMIT and the row limit of the suppress unit to both
released grades, as an edit of each grade's routed, recovered and filled database
(specification, section Functional ECO 1). ``make GRADE=tcd_eco1`` and
``make GRADE=tcd_1g6_eco1`` first rebuild the base grade from the frozen RTL in its own folder,
then run four stages of their own: ``eco_logic`` (the ECO's logic, synthesized alone, 72
cells), ``eco_plan`` (the nets that carry its inputs, found by query in the base's final DEF),
``eco`` (edit, legalization with every start cell locked, repair on the new cells and their
neighbours, incremental global route) and ``eco_route`` (detailed routing, repair on extracted
parasitics, fill, router check, final views). All runs used eight threads for the layout.

The bug that the netlist caught
===============================

The first edit of R26 had the row's start decoded from the wrong polarity of the row-active
register (``~row_active_n`` where the start is ``~row_active``), so the count never cleared
to a row's start and stayed at zero. The project's equivalence job found it: it ended
without a proof and named ``det_tdata`` as the points that differ. A netlist run of the ECO
bench's ``limit_values`` test on the edited netlist then failed with 105 errors, every one a
detection that the limit should have dropped. After the fix in ``flow/eco1_logic.sv`` both
levels were edited again from their base databases (R26, R27 below), ``limit_values`` passed
on the netlist of ``tcd_eco1``, and the equivalence job proved the routed netlist of ``tcd_eco1`` equal
to the patched RTL in about a minute (``EQUIVALENT (exit 0)``).

R26 and R27: the edit of each grade
===================================

``make eco-record`` gives the changes against the base grade's final layout by class. Start
cells were locked from the edit to the end of the routing stage's repair, so the repair sized
only new cells, and none of the base's cells moved or changed size. The "renamed" fill is new
fill that took the name of fill taken out elsewhere in its row.

=================================  ======================  ======================
class                              tcd_eco1                tcd_1g6_eco1
=================================  ======================  ======================
scan flip-flops added              14                      14
logic gates added                  57                      57
inverters added                    16                      22
buffers added (repair and hold)    92                      201
base cells removed or resized      0                       0
base cells moved                   0                       0
fill taken out                     150                     247
fill laid again                    155                     302
fill renamed                       59                      124
nets routed again                  291                     357
router violations                  0                       0
flip-flops per chain               9: 1, 10: 6, 15: 7      9: 3, 10: 4, 15: 7
=================================  ======================  ======================

The figures are those of ``make eco-record`` on R31's build of ``tcd_eco1``, whose final DEF is
R26's byte for byte, and on R29's build of ``tcd_1g6_eco1``. The first version of this table gave
the counts of an earlier edit of ``tcd_eco1``, not of the final one (56 gates, 163 buffers, 198 fill taken
out, 238 laid again, 106 renamed, 290 nets); the counts above replace them. The sign-off
command's own goals count 179 and 294 added cells (edit and repair, fill aside), none removed,
resized or moved, and 313 and 565 nets routed again, by its own comparison of the nets.

The chains were 1,379 and 1,380 flip-flops long; the longest is now 1,387, a spread of 0.58%.

Keep loop (EC-2)
----------------

The keep loop's worst setup slack at SS, from the layout tool's extraction before the edit and
after the routing stage (``keep_loop.rpt``, ``keep_loop_after.rpt`` in ``build/LEVEL/eco``):

=============  ==========================================  ==========================================
level          before                                      after
=============  ==========================================  ==========================================
tcd_eco1       +17.62 ps, ``stored_overlap[10]``            +6.65 ps, ``previous_overlap``
tcd_1g6_eco1   +10.69 ps, ``stored_overlap[1]``             +11.96 ps, ``stored_overlap[11]``
=============  ==========================================  ==========================================

The keep decision gained no gate: the previous-overlap bit's D pin moved from the base's
complex gate to the ECO's OAI211, whose inputs are that gate's output (through an inverter),
the inverted keep, the at-limit term and the limit-reached register. At 1.5 GHz the bit's own
path took the added gate and is the loop's worst after the edit, 6.65 ps, above that grade's
5 ps repair margin. At 1.6 GHz the repair sized the new gates until the bit's path had 14.98 ps,
and the loop's worst, on the stored-overlap bits, came out 1.3 ps better than before through
the repair's sizes of the new cells around the keep net.

Sign-off checks of the edited layouts
=====================================

R28 is the sign-off command with ``--only`` on the layouts of R26 and R27, each run in its own
output folder, on commit 2a8d2f5's files. Before the fix above, the same checks on the first
edit passed slack and routing at both levels and failed only the first frozen table; those
results are not counted here.

===============================================  ================================  =================================
check                                            tcd_eco1                          tcd_1g6_eco1
===============================================  ================================  =================================
frozen                                           PASS, 6 of 6                      not run on the fixed edit
equiv (final netlist against the patched RTL)    PASS, 6 of 6                      PASS, 6 of 6
slack                                            PASS, 45 of 45, setup +11.5 ps,   not run on the fixed edit
                                                 hold +10.2 ps
routing                                          PASS, 6 of 6                      not run on the fixed edit
lock, size, structure, design                    not run                           PASS
bench (12 runs with ``row_limit``), coverage     not run                           PASS, 16 of 16 and 3 of 3
mutants, gatesim                                 not run                           stopped unfinished after 36
                                                                                   minutes, so that R29 ran alone
===============================================  ================================  =================================

The project's own checks on R27's layout: ``make checks`` passed (16 chains from 1,379 to 1,387
flip-flops, 0.58%; SLVT 7.2%, RVT 72.3%; skew 36.5 ps against 62.5), and ``make scan-sim``
shifted every chain of the edited netlist (chain 15, with seven new flip-flops, 1,387 bits).

The frozen check counts neither fill that is taken out nor a cell sized in place as a change
of placement or clock tree, and it fails an exception that matches no change. A first table
that listed the 198 fill cells and 106 renamed fill of an earlier edit of ``tcd_eco1`` failed with "304
frozen.except names that match no change", so the table names only the 14 new registers, the
clock tree's new sinks, and the rest stays in this record.

R30: the grade's idle ratio at its own clock
============================================

Release 1.1 took the idle ratio of ``tcd_1g6`` from bench runs at 666.67 ps, because at 624
and 625 ps the workload's netlist run reached its load window 40 and 26 ns after the RTL run.
Traced cycle by cycle, the two runs first part at ``u_reg_bridge.u_ack_sync.first_stage``, at
the ``ring_clk`` edge of 1438.870 ns in the workload run at ``+period_ns=0.625``:

::

    RTL                                  netlist (final.v, cell models, no timing checks)
    1438.861 ns  clk rises, ack -> 1     1438.861 ns  clk rises
    1438.870 ns  ring_clk rises          1438.870 ns  ring_clk rises
    1438.870 ns  first_stage -> 1        1438.871 ns  ack -> 1, first_stage stays 0

Nothing in the RTL, the netlist or the cell models is wrong. The bench works to 1 ps and
toggles ``clk`` every half period, so 312.5 ps rounds to 313 ps and the run is at 626 ps. At an
exact 625 ps every ``ring_clk`` edge stays 432.5 ps after a ``clk`` edge; at 626 ps the clocks
drift 8 ps a ``ring_clk`` cycle, and now and then an edge of one lands within 10 ps after an
edge of the other. The netlist's flip-flops switch 10 ps after their clock (the output delay
that ``scripts/sim_cells.sh`` gives them against races in the zero-delay clock tree), so there
the RTL samples the new value at the crossing and the netlist the old one. Both are legal at an
asynchronous crossing, one ``ring_clk`` cycle apart. The workload starts its streams after
about 290 ring writes, so the slips add up before its load window.

=============================  ==================  =====================  ========================
run, precision                 real period         RTL load start, ns     netlist load start, ns
=============================  ==================  =====================  ========================
+period_ns=0.625, 1 ps         626 ps              189,280                189,306
+period_ns=0.624, 1 ps         624 ps              188,698                188,738
+period_ns=0.66667, 1 ps       666 ps              200,638                200,638
+period_ns=0.625, 100 fs       625 ps              188,977                188,977
=============================  ==================  =====================  ========================

The fix lies in how the simulator runs the power benches: ``make idle-power`` of the grade now
runs at ``+period_ns=0.625`` with a time precision of 100 fs (``IDLE_POWER_PRECISION`` in
``flow/grade_tcd_1g6.mk``, ``SIM_PRECISION`` in the simulator's make include, which stops on any
other value). With it the RTL and netlist traces agree cycle for cycle after reset in both
tests. R30, ``make idle-power GRADE=tcd_1g6`` with this change on release 1.1's build (a copy of
commit 9351f8f with the change applied), passed at 625 ps: idle 3.841 mW against load 48.927 mW,
7.85%. Without the precision setting the same run stops with the window mismatch (189,306
against 189,280 ns). The ECO level ``tcd_1g6_eco1`` measures its idle ratio the same way in R29.

Not done: the workload test could also start its streams at a fixed cycle, as the idle test
does, which would keep the load window in place whatever the precision. That change belongs in
the locked bench and is listed as a miss. Nothing checks that the RTL and netlist runs agree
cycle by cycle beyond the windows' start and end, and the bench's own README still says that
``+period_ns`` sets the period, while each half period is rounded to a whole picosecond.

R29: make signoff of tcd_1g6_eco1 from a clean checkout
=======================================================

R29 is ``make signoff GRADE=tcd_1g6_eco1 SIGNOFF_ARGS="--record --release"`` from a clean clone
of commit d274dc1 with an empty ``build/``, alone on the machine. It rebuilt ``tcd_1g6`` from the
frozen RTL (its synthesized netlist and final DEF are byte-identical to those of R24's build),
made the edit again (the ECO's final DEF is byte-identical to R27's), and passed every project
script: the checks of the final layout, the early check, equivalence (the project's job, 35 s), the scan
shift of all 16 chains, the four-state reset, the three extra bench runs, the hand-off with
release 1.0's footprint, the Liberty check over 180 arcs and the idle ratio at the grade's own
625 ps, 7.89% (3.863 against 48.973 mW, load window 188,977 to 191,857 ns in both the RTL and
the netlist run). The sign-off command then refused the two options together ("CI and releases
compare figures with the record; write it in a run of your own"), so the sign-off run was
started again in the same clone with ``--record`` alone. Its lines are in
``runs/r29_signoff_1g6_eco1.txt``.

The sign-off run with ``--record`` gave ``SIGNOFF PASS tcd_1g6_eco1: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`` and wrote the level's 18 rows to ``runs/signoff.csv``.
Setup at SS is +5.0 ps and hold +12.5 ps; the worst setup endpoint is the template input path
``tmpl_tdata[43]`` into ``u_template_buffer.entry_data[43]`` (``feat_tdata[42]`` next), where
release 1.1 had +12.2 ps on a PE product; the cause is read below.
The mutant check passed with the four survivors of release 1.0 and none in the new
logic; gatesim passed 24 of 24 runs, the bench 16 of 16 items with ``row_limit``, frozen 6 of 6,
equiv 6 of 6 against the patched RTL's netlist (81,342 cells), DRC on its sample of windows.
The release run with ``--release`` did not follow: there was no time left in the session after
the record run, and it is open.

R31: make signoff of tcd_eco1 from a clean checkout
===================================================

R31 is ``make signoff GRADE=tcd_eco1 SIGNOFF_ARGS=--record`` from a clean clone of commit
8e91c80 with an empty ``build/``, alone on the machine, 19:46 to 22:03 UTC. It rebuilt ``tcd``
from the frozen RTL (synthesized netlist and final DEF byte-identical to R25's build of commit
324ee44) and made the edit again (final DEF byte-identical to R26's), then passed every project
script: the checks of the final layout (16 chains, 0.58%; SLVT 5.2%, RVT 77.7%; skew 28.1 ps
against 66.7), the early check, equivalence (the project's job, 58 s), the scan shift, the
four-state reset, the three extra bench runs, the hand-off with release 1.0's footprint, the
Liberty check (0.38 ps at most over 180 arcs) and the idle ratio, 6.77% (3.040 against
44.882 mW). The sign-off run gave ``SIGNOFF PASS tcd_eco1: 29 passed; not applicable: antenna,
rebuilt, levels, faults, record`` and wrote the level's 18 rows to ``runs/signoff.csv``: setup
+11.5 ps at SS (``scan_in[13]``), hold +10.2 ps at FF (from ``u_regs.row_limit[1]``, a new
flip-flop, on a scan link), bench 16 of 16, gatesim 24 of 24, frozen 6 of 6, equiv 6 of 6,
mutants with the four survivors of release 1.0, DRC on its sample of windows, and the ECO's
goals 7 of 7 (179 cells added, none removed, resized or moved, 313 nets routed again). Its lines
are in ``runs/r31_signoff_tcd_eco1.txt``.

In the same clone after R31, ``make GRADE=tcd handoff`` wrote release 1.0's hand-off again, and
``make GRADE=tcd_1g6 handoff`` release 1.1's on the ``tcd_1g6`` build that R33 made there (its
synthesized netlist and final DEF byte-identical to R24's build). The abstract LEFs, netlists,
SPEF files, the three Liberty models and the SDC files of both are byte-identical to those of
R25's and R24's builds (commit 324ee44); the GDS files differ only in the time stamps of their
library and structure records (a record-by-record comparison).

R32 and R33: the release runs
=============================

Both ran in R31's clone right after it, side by side. R32 is ``signoff run
signoff/tcd_eco1.toml --release --out build/signoff/tcd_eco1_release -j 4`` on R31's build.
R33 is ``make signoff GRADE=tcd_1g6_eco1 SIGNOFF_ARGS=--release`` in the same clone: it built
``tcd_1g6`` and the ECO level there (``tcd_1g6``'s synthesized netlist and final DEF
byte-identical to R24's build, the ECO's final DEF to R29's), passed every project script again with R29's figures (idle
ratio 7.89%, the same windows), and then ran the sign-off command with the release bars, whose
record check compares the figures with R29's rows of ``runs/signoff.csv``.

R32 passed its first 20 checks (lock to sdc) and was then killed by the kernel for want of
memory at 22:35 UTC, three minutes after R33's sign-off run had started: each sign-off process
held about 24 GB, and the machine has 47 GB. R32 gave no verdict, and it was not run again,
since a whole run takes close to two hours and the session had not that much time left.
R33 gave ``SIGNOFF PASS tcd_1g6_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults`` at 00:26 UTC: its record check held 20 figures to R29's rows, and setup (+5.0 ps),
hold (+12.5 ps), cell area (14,739 um2) and power (185.8 mW) are R29's. Gatesim passed 24 of 24,
mutants with the four survivors of release 1.0, DRC on its sample of windows. R33's sign-off run
shared the machine with R32 for its first three minutes and with a CI dry run for about half an
hour. Its lines are in ``runs/r33_release_1g6_eco1.txt``.

R34: the release run of tcd_eco1
================================

R34 is ``make signoff GRADE=tcd_eco1 SIGNOFF_ARGS=--release`` from a clean clone of commit
1c95968 with an empty ``build/``, alone on the machine, 00:59 to 04:24 UTC. It built ``tcd`` and
the ECO level again and passed every project script with R31's figures (16 chains, 0.58%; skew
28.1 ps; equivalence in 58 s; idle ratio 6.77%, the same windows). The sign-off run with the
release bars gave ``SIGNOFF PASS tcd_eco1: 30 passed; not applicable: antenna, rebuilt, levels,
faults``. Its record check held 20 figures to R31's rows, and setup (+11.5 ps), hold (+10.2 ps),
cell area (14,487 um2) and power (173.28 mW) are R31's. Gatesim passed 24 of 24, mutants with
the four survivors of release 1.0, DRC on its sample of windows. The run took 3 h 24 min
against R31's 2 h 17 min, most of the difference in gatesim (9,696 s into the sign-off run
against 5,738 s). Its lines are in ``runs/r34_release_tcd_eco1.txt``. The base grade's netlist
and final DEF of this clone were not compared with earlier builds, since none was kept.

R29's worst setup path: the cause
=================================

Read from R29's sign-off timing at SS (``timing/func/SS/setup.rpt`` and ``sta.tsv`` of its
sign-off folder), R24's sign-off timing of ``tcd_1g6``, the ECO's ``changes.txt`` and the logs
of the ECO's stages, with the connections of each added hold buffer taken from the final DEF.

- The endpoint ``u_template_buffer.entry_data[43]`` from ``tmpl_tdata[43]`` had +31.0 ps in R24
  and has +5.0 ps in R29. The clock tree is frozen, and the budget's reference arrival moved by
  under 1 ps (0.3438 ns in R24's report, 0.3443 ns in R29's). In release 1.1's final DEF the
  port drives ``hold12955``; in the ECO's, it drives ``hold15586`` (BUFx2, 25.7 ps in R29's path),
  one of the ECO's added cells, which drives ``hold12955``.
- The ECO's repair inserts hold buffers wherever the router's hold repair pads: it found no hold
  violation, but padded the endpoints that meet hold "too narrowly for coupling and variation"
  (its default margin): 28 buffers in the ``eco`` stage and 52 in ``eco_route`` at
  ``tcd_1g6_eco1``, 22 in all at ``tcd_eco1``. The ``dont_touch`` on the base's cells keeps
  them in place and size, but does not keep buffers off the base's nets, so most of these
  buffers sit on paths far from the new logic: template and feature input ports, scan inputs,
  the window and parameter registers' scan links.
- This is a departure from the plan's repair "on the ECO's cells and their neighbours". Every
  target still holds (the added-cell and rerouted-net goals passed, and setup is +5.0 ps), but
  the hold padding cost the port path 26 ps of setup that release 1.1 had.
- The fix for a next ECO round: keep hold repair off the nets outside the ECO's scope. It was
  tried in R35 and R36 (next section) and not adopted: it changes both ECO layouts, and the
  sign-off and release runs of both levels would have to be made again.

R35 and R36: hold repair held to the ECO's scope (trial)
========================================================

R35 (``tcd_eco1``) and R36 (``tcd_1g6_eco1``) tried the fix of the previous section on commit
4f503cb, with ``flow/eco.tcl`` and ``flow/eco_route.tcl`` changed in the working tree only. Each
net that joins no cell of the ECO's repair scope (the new cells and the cells that share a net
with them) was marked ``dont_touch`` for the hold repair of the ``eco`` stage and for the whole
repair after routing, and cleared afterwards:

.. code-block:: tcl

   foreach name $outside_nets {
     [$block findNet $name] setDoNotTouch 1
   }

A first version that also held these nets during the ``eco`` stage's setup repair left the keep
loop at -5.90 ps at ``tcd_eco1`` (``make eco-record``), so setup repair there must reach past
the neighbours. The second version, below, gave no router violation at either level, and
``signoff run --only slack`` (in its own output folder) passed every slack item at both:

=============================  ====================  ====================  ====================  ====================
figure                         tcd_eco1, R31         tcd_eco1, R35         tcd_1g6_eco1, R29     tcd_1g6_eco1, R36
=============================  ====================  ====================  ====================  ====================
buffers added                  92                    72                    207                   107
of them, hold buffers          22                    2                     80                    4
cells added, fill aside        179                   159                   294                   200
nets routed again (own count)  291                   251                   357                   302
keep loop at SS after          +6.65 ps              +4.74 ps              +11.96 ps             +9.09 ps
setup at SS                    +11.5 ps              +11.1 ps              +5.0 ps               +12.2 ps
hold at FF                     +10.2 ps              +10.2 ps              +12.5 ps              +12.5 ps
=============================  ====================  ====================  ====================  ====================

At ``tcd_1g6_eco1`` the worst setup path is again release 1.1's own (``u_array`` into a
processing element's product register, +12.2 ps as in R24), and the port path from
``tmpl_tdata[43]`` is no longer padded. At ``tcd_eco1`` the worst paths keep their endpoints
(``scan_in[13]``, and hold from the new ``u_regs.row_limit[1]``). The change was not adopted in
release 1.2. It changes both ECO layouts, so the frozen tables' exceptions, the ``--record`` runs
and the release runs of both levels would all have to be made again, four sign-off runs of two
to three and a half hours each on this machine. Only the slack group, the router's check and the
ECO record were run on these layouts; the frozen, DRC, LVS, bench, gate-level and every other
check were not.

Pictures
========

``runs/tcd_eco1_cells.png`` and ``runs/tcd_1g6_eco1_cells.png`` are the final layouts of R31 and
R29 (R31's final DEF is R26's, R29's is R27's), drawn by ``python3 scripts/eco_picture.py
final.def changes.txt PICTURE`` from the build's ``eco`` folder: standard cells in grey and the
cells that the ECO added, fill aside, as red squares: 179 and 294, the 14 new flip-flops among
them. They cluster beside the register unit and the suppress unit; the scattered ones are hold
buffers (section on R29's worst setup path) and repair buffers on the long nets from the
bridge's registers. The first version of the script missed the 14 flip-flops, whose names
``changes.txt`` writes in braces; it now strips them and fails when an added cell is missing
from the DEF (seen failing on a changes file with one name that the DEF lacks).
