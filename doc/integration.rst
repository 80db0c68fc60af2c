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

The flow builds the GDS (``build/tcd/tcd.gds``) and the routed netlist with
the scan chains (``build/tcd/final.v``), and the constraints of both modes are
in ``constraints/``. The abstract LEF, the Liberty views and the SPEF have no
make target yet, so the hand-off is incomplete.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Full layout of the block, merged with the standard cells and macros
   * - Abstract LEF
     - Outline, pins and routing obstructions
   * - Liberty
     - Timing model of the block's ports
   * - Netlist
     - Routed Verilog netlist with the scan chains
   * - SPEF
     - Parasitics extracted from the routed block
   * - SDC
     - Constraints of the modes ``func`` and ``shift``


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
