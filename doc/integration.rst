=================
Integration notes
=================

The SoC carries four instances of ``tcd``, one for each surround camera.
Each instance sits between its camera's feature extractor, a channel of the
SoC's DMA for the templates and a consumer of its detections, and all four
share one register ring. The block is a hard macro with its pins on fixed
edges, as given in the Specification, section Floorplan. Its ports,
registers and stream formats are given in the Interface document.


Clocks
======

``clk`` runs at 1.5 GHz and ``ring_clk`` at 200 MHz, and the two are
asynchronous. Every port is timed against ``clk`` except the ``ring_`` group,
which is timed against ``ring_clk``, and the scan ports. The budgets below
are the share of the cycle that lies outside the block, and they apply to
both directions of an interface. Inputs are taken to be driven by a BUFx2 of
the SoC, and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside share
   * - Features
     - ``feat_*``
     - ``clk``
     - 267 ps
   * - Templates
     - ``tmpl_*``
     - ``clk``
     - 333 ps
   * - Detections
     - ``det_*``
     - ``clk``
     - 300 ps
   * - Register ring
     - ``ring_*``
     - ``ring_clk``
     - 2.5 ns
   * - Every port in scan shift
     - all
     - both
     - 50% of the shift period

If the SoC makes ``ring_clk`` by dividing another clock, the divided clock
itself, or its phase, must reach the ``ring_clk`` pin. The ring ports are
timed against the clock that arrives there, and the block treats it as
asynchronous to ``clk``.


Resets
======

``rst_n`` and ``ring_rst_n`` are active low and may be asserted and released
at any time, because each has its own synchronizer in the block. Their
minimum lengths are given in the Interface document, section Resets. The core
reset of one instance can be used alone, for example to recover one camera's
path. The ring keeps working meanwhile, and that instance answers its
requests with status 1.

We suggest one ring reset for the master and all four instances. After it
rises the master must stay quiet for the quiet time given in the Interface
document, section Register ring.


Register ring
=============

The ring runs from the master into instance 0, from each instance's
``ring_out_*`` into the next instance's ``ring_in_*``, and from instance 3
back to the master. An instance is addressed by its position in the chain,
as the hop count of the request header. Hop 0 is the first instance after the
master and hop 3 the last, so the four instances are identical and need no
strap. A request with a hop count of four or more passes all four instances
and comes back to the master as a request, with its hop count reduced by
four. The master can use this to count the instances.

``ring_out_valid`` and ``ring_out_data`` come straight from flip-flops, so
one instance's outputs can drive the next instance's inputs without glue
logic. The path between two instances is timed at the chip level with the
blocks' timing models. Where the distance needs it, a pipeline flip-flop on
``ring_clk`` may be added between instances, because the protocol depends
only on the two words of a packet staying on consecutive cycles, not on the
latency of a hop.

Only one request may be in flight. The master should wait for each response
with a time-out of its own, because a packet that meets a ring reset never
comes back.


Configuring the detector
========================

At start-up, with both resets released and the quiet time over, software
brings up each instance in this order:

1. Read ID and check R in its low byte.
2. Write BIAS and SCORE for templates 0 to T-1.
3. Write HEIGHT, COUNT and CONTROL with enable 1.
4. Write 1 to COMMIT.
5. Set up the DMA channel for sets of T templates.

The new set takes effect at the first cell of the next full-scale frame.
COMMIT then reads 0 and ACTIVE shows the set in use. Until then the block
runs with enable 0, takes no templates and discards the frames it receives.

The parameter table is written only while the block is not busy, and a write
while busy gets status 2. The block is busy from a frame's first cell until
the frame's last detection has left, and a disabled frame makes it busy from
its first cell to its last. While
the camera streams, parameter writes must therefore fall between frames, and
software retries a write that gets status 2. A write that is accepted is used
from the next frame on.

To change HEIGHT, COUNT or CONTROL while running, software first checks that
COMMIT reads 0, so that a new update is never mixed with one that is still
pending, and then writes the shadow registers and COMMIT. The two scales of a
picture always run with one set, because only a full-scale frame takes an
update. A change of COUNT changes the length of every template set from row 0
of the frame that takes it, and the DMA must follow exactly there. The
simplest way is to disable the instance first (CONTROL with enable 0 and
COMMIT), wait until ACTIVE shows enable 0 and STATUS shows the block idle,
flush the DMA channel, and then proceed as at start-up.

The counters are cleared by a write. An event that arrives between the read
and the clearing write, or in the cycle of the write, is lost.


Streams
=======

The feature extractor sends each picture as its full-scale frame followed by
its half-scale frame, one cell a beat in raster order, with the frame start
and scale on ``feat_tuser`` and ``feat_tlast`` on the last cell of each row.
With HEIGHT at 136, a picture gives 131 full-scale and 63 half-scale output
rows.

The DMA sends one template set for each output row that the block computes,
in output-row order, which is 194 sets for such a picture. Each set starts
with ``tmpl_tuser[0]`` on its first beat, and each group ends with
``tmpl_tlast``. The block pulls the beats with ``tmpl_tready`` when it has
room. The template stream carries no row number. If a frame is cut short by a framing
error, fewer rows are computed, and the sets still in the DMA's queue go to
the rows that follow. That is harmless in the normal case, in which every row
uses the same set. An error in the template stream is recovered at the next
set mark.

The detection consumer takes one 64-bit word a beat and sees exactly one
``det_tlast`` at the end of each output row. It may hold ``det_tready`` low
at any time. A long hold fills the block's buffers and then stalls the
feature and template inputs, without losing data.


Scan
====

The scan ports are ``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` on
the south edge. The netlist holds 16 full-scan chains with lengths balanced
within 5%, stitched by the flow, while the RTL ties ``scan_out`` low. In
scan shift both clocks are driven at 100 MHz from one source, and chains that
cross between the clock domains do so through lockup latches. ``scan_en``
also drives the test enable of every clock gate. In functional mode
``scan_en`` must be held at 0.


Hand-off views
==============

``make handoff`` writes the views of the routed block into
``build/tcd/handoff/`` and then checks that they agree. Each view is made from
the final database of the fill stage, and each timing model in a layout
session of its own. A view is made again only when its inputs change.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
   * - GDS
     - ``tcd.gds``
     - Copy of the flow's GDS, the routed layout merged with the standard
       cells and the macros
   * - Abstract LEF
     - ``tcd.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` (``flow/handoff_layout.tcl``)
   * - Liberty
     - ``tcd_slow.lib``, ``tcd_typical.lib``, ``tcd_fast.lib``
     - ``write_timing_model`` on the hand-off SPEF, one session per corner
       (``flow/handoff_timing.tcl``)
   * - Netlist
     - ``tcd.v``
     - Copy of the routed netlist, with the scan chains and without fill
       cells
   * - SPEF
     - ``tcd.spef``
     - ``extract_parasitics`` with the platform's ``rcx_patterns.rules``, then
       ``write_spef`` (``flow/handoff_layout.tcl``)
   * - SDC
     - ``tcd_func.sdc``, ``tcd_shift.sdc``
     - Copies of the constraints of the modes ``func`` and ``shift``

Timing models
-------------

Each model is one cell, ``tcd``, with every signal port (nine of them as
buses) and the supply pins ``VDD`` and ``VSS``. It is written in the mode
``func``, from a copy of ``tcd_func.sdc`` without its ``set_driving_cell``
line. That copy is kept beside the model as ``tcd_CORNER_model.sdc``. Had the
driving cell stayed in, its delay would be counted into every arc and then
again by the top's own driver. A model written with several corners loaded
took the slow corner's minimum period into the fast model (648.3 ps in place
of 447.0 ps on an earlier layout), so every corner gets a session of its own.

.. list-table::
   :header-rows: 1

   * - File
     - Cells
     - Conditions
   * - ``tcd_slow.lib``
     - ASAP7 SS
     - 0.63 V, 100 C
   * - ``tcd_typical.lib``
     - ASAP7 TT
     - 0.70 V, 25 C
   * - ``tcd_fast.lib``
     - ASAP7 FF
     - 0.77 V, 0 C

Each model contains:

* setup arcs from ``clk`` or ``ring_clk`` on every input except ``scan_en``,
  which the mode holds at 0, and hold arcs on the same inputs except
  ``rst_n``, whose hold check is cut in the constraints,
* early and late clock-to-output arcs on every output except
  ``det_tdata[63:42]``, which are always zero and driven by tie cells,
* the insertion delay (minimum and maximum clock tree path), the minimum
  period and the minimum pulse width of ``clk`` and ``ring_clk``.

The figures below are read from the models of the routed layout of run R09
at a clock transition of 20 ps and a load of 10 fF.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion delay
     - Minimum period
     - Clock to output
   * - Slow
     - ``clk``
     - 298 to 406 ps
     - 657.1 ps
     - 438 to 712 ps
   * - Slow
     - ``ring_clk``
     - 98 to 111 ps
     - 881.1 ps
     - 258 to 455 ps
   * - Typical
     - ``clk``
     - 230 to 306 ps
     - 530.6 ps
     - 327 to 497 ps
   * - Typical
     - ``ring_clk``
     - 74 to 83 ps
     - 630.7 ps
     - 179 to 304 ps
   * - Fast
     - ``clk``
     - 186 to 250 ps
     - 466.2 ps
     - 262 to 375 ps
   * - Fast
     - ``ring_clk``
     - 60 to 67 ps
     - 496.4 ps
     - 135 to 219 ps

The arcs are measured from the ``clk`` and ``ring_clk`` pins, so they contain
the block's insertion delay. Inputs therefore need a hold time at the pin of
the order of that delay, which a top whose tree allows for the insertion
delay meets.

The setup and hold arcs and the minimum period contain the block's own
derates (5% on cells and nets, 10% on the SRAM macros). The clock-to-output
arcs and the insertion delays do not, as a model written without the derates
showed, so the top's derate applies to them as to any cell.

The SRAM macros have a typical view only, which is read at all three corners.
Every path through a macro is therefore an estimate at the slow and fast
corners.

The layout tool leaves path exceptions with ``-to`` out of a model. The
outputs ``scan_out[15:0]`` therefore have clock-to-output arcs although the
mode ``func`` does not time them, which makes the model tighter than the
block's constraints there. Scan shift has no model.

Parasitics
----------

The ASAP7 platform has one set of extraction rules with a single RC model, so
``tcd.spef`` serves all three corners, and no RC corner (such as maximum or
minimum capacitance) is modelled. It holds the signal nets only. Its net names are those of ``tcd.v``.
Read once with the netlist into OpenSTA, on an earlier routed layout, it left
71 drivers unannotated, all of them outputs without a load (unused SRAM read
bits and carry outputs). That read is not part of ``make handoff``.

Abstract
--------

The pins stand on the edges given in the Specification, section Pin sides.
The feature and detection pins are on M6 at the west and east edges, and the
template pins on M5 at the north edge. ``clk`` and ``rst_n`` are on M5 near
the middle of the south edge, with the scan pins to their west and the ring
pins to their east. ``clk`` and ``ring_clk`` are declared with ``USE SIGNAL``.
``VDD`` and ``VSS`` are the M9 straps, thirteen of each rail, 1.6 um wide at a
pitch of 21.6 um, running over the height of the core. Every layer that the
block uses, M1 to M9 and the threshold-voltage implants, is blocked over the
whole outline. The top therefore routes nothing across the block, and its
grid joins the block on the M9 straps.

Constraints
-----------

Both SDC files source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``) for their port budgets. ``at_mean_arrival`` hangs
the budgets on a register clock pin near the mean clock arrival of the routed
block. A tool that reads the files needs those procedures.

Check
-----

``make handoff`` ends with ``scripts/handoff_check.py``, whose report goes to
``build/tcd/reports/handoff_check.rpt``. It fails unless:

* the ports of ``tcd.v``, the signal pins of ``tcd.lef`` and the pins of every
  model are the same, with the same directions,
* ``VDD`` and ``VSS`` are on M9 alone, and M1 to M7 are blocked,
* ``clk`` and ``ring_clk`` are clock pins with setup, hold, clock-to-output and
  insertion arcs, every timed input has a setup arc, and every timed output a
  clock-to-output arc,
* every clock-to-output arc, insertion delay and minimum period is shorter at
  the typical corner than at the slow one, and shorter at the fast corner than
  at the typical one.

A fast model written with all corners loaded fails the last rule on its
minimum periods, and so do the slow and fast models swapped.


Power and IR drop
=================

The supply pins are the block's M9 straps, and M8 and M9 carry only power.
The block's own grid is checked for static drop at TT of at most 3% of the
supply on each rail. In that analysis each 256x128 macro is taken to draw
5 mW and each 256x64 macro 3 mW, which is 64 mW for the sixteen macros.
These macro powers are assumptions, so the block's drop figures are
estimates.

In a hierarchy the drop limit is shared out between the levels, because
their drops add. The 3% is the block's share, measured from its M9 pins. The
chip's grid down to those pins must keep its own drop within what remains of
the chip's budget.
