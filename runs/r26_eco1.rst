==========================================
R26 to R29: functional ECO 1, the row limit
==========================================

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
to a row's start and stayed at zero. The project's equivalence job found it: eqcheck ended
without a proof and named ``det_tdata`` as the points that differ. A netlist run of the ECO
bench's ``limit_values`` test on the edited netlist then failed with 105 errors, every one a
detection that the limit should have dropped. After the fix in ``flow/eco1_logic.sv`` both
levels were edited again from their base databases (R26, R27 below), ``limit_values`` passed
on the netlist of ``tcd_eco1``, and eqcheck proved the routed netlist of ``tcd_eco1`` equal
to the patched RTL in about a minute (``EQUIVALENT (exit 0)``).

R26 and R27: the edit of each grade
===================================

``make eco-record`` gives the changes against the base grade's final layout by class. Start
cells were locked from the edit to the end of the routing stage's repair, so the repair sized
only new cells, and none of the base's cells moved or changed size. The "renamed" fill is new
fill that took the name of fill taken out elsewhere in its row.

=================================  ===========  ===============
class                              tcd_eco1     tcd_1g6_eco1
=================================  ===========  ===============
scan flip-flops added              14           14
logic gates added                  56           57
inverters added                    16           22
buffers added (repair and hold)    163          201
base cells removed or resized      0            0
base cells moved                   0            0
fill taken out                     198          247
fill laid again                    238          302
fill renamed                       106          124
nets routed again                  290          357
router violations                  0            0
flip-flops per chain               9: 1, 10: 6, 15: 7       9: 3, 10: 4, 15: 7
=================================  ===========  ===============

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
that listed the 198 fill cells and 106 renamed fill of ``tcd_eco1`` failed with "304
frozen.except names that match no change", so the table names only the 14 new registers, the
clock tree's new sinks, and the rest stays in this record.
