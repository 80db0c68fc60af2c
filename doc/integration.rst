=================
Integration notes
=================

The SoC carries four instances of ``tcd``, one for each surround camera.
Each instance sits between its camera's feature extractor, a channel of the
SoC's DMA for the templates and a consumer of its detections, and all four
share one register ring. The block is a hard macro with its pins on fixed
edges and its supply pins on M9. The four instances are identical and need
no strap. Ports and stream formats are given in the Interface, sections
Ports to Detection stream, the registers in its section Registers, and the
floorplan in the Specification, section Floorplan.

The layout figures below are those of run R15, the layout that the sign-off
runs R16 and R18 built again unchanged, and each names the report or run that
gave it. R18, from a clean checkout of commit 356ee8b, signed off the layout of
release 1.0.


Outline
=======

The outline is a rectangle of 1.5:1 (width to height) at the Specification's
starting utilization, and the pin and strap positions further on belong to it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Source
   * - Die width x height
     - 276.642 x 184.410 um
     - Floorplan report and abstract LEF, run R15
   * - Die area
     - 51,015.6 um\ :sup:`2`
     - Die width x height, run R15
   * - Core width x height
     - 272.322 x 180.090 um
     - Floorplan report, run R15
   * - Core margin on each side
     - 2.160 um
     - Flow settings, floorplan stage
   * - Origin
     - Lower-left corner of the die, at (0, 0)
     - Abstract LEF

Every layer that the block uses, M1 to M9 and the threshold-voltage implants,
is blocked over the whole outline. The top therefore routes nothing across an
instance, and its signal routes between instances must go around them. The
views were written and checked with the block in its own orientation (R0)
only.


Pins
====

Each interface has its own edge, and each group is placed in a fixed order.
The rules below come from the floorplan script and hold for any outline. The
positions are those of R15's abstract LEF, measured to the pin centres from
the die's lower-left corner.

* The feature, template and detection groups may lie anywhere along their
  edge, at least 5 um from its ends, each as one contiguous run in the order
  given.
* ``clk`` and ``rst_n`` lie within 4 um of the middle of the south edge.
* The scan group lies between 10 um from the west end of the south edge and
  8 um west of its middle.
* The ring group lies between 8 um east of the middle of the south edge and
  10 um from its east end.

Pins on the west and east edges are on M6, 0.069 x 0.032 um at a pitch of
0.128 um. Pins on the north and south edges are on M5, 0.024 x 0.084 um at a
pitch of 0.096 um. ``clk`` and ``ring_clk`` are declared with ``USE SIGNAL``.

West edge
---------

From south to north, on M6.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Pins in order
     - Count
     - y of the centres
   * - ``feat_tvalid``, ``feat_tready``, ``feat_tlast``
     - 3
     - 83.600 to 83.856 um
   * - ``feat_tuser[0]`` to ``feat_tuser[1]``
     - 2
     - 83.984 to 84.112 um
   * - ``feat_tdata[0]`` to ``feat_tdata[127]``
     - 128
     - 84.240 to 100.496 um

North edge
----------

From west to east, on M5.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Pins in order
     - Count
     - x of the centres
   * - ``tmpl_tvalid``, ``tmpl_tready``, ``tmpl_tlast``
     - 3
     - 185.580 to 185.772 um
   * - ``tmpl_tuser[0]``
     - 1
     - 185.868 um
   * - ``tmpl_tdata[0]`` to ``tmpl_tdata[63]``
     - 64
     - 185.964 to 192.012 um

East edge
---------

From south to north, on M6.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Pins in order
     - Count
     - y of the centres
   * - ``det_tvalid``, ``det_tready``, ``det_tlast``
     - 3
     - 90.256 to 90.512 um
   * - ``det_tdata[0]`` to ``det_tdata[63]``
     - 64
     - 90.640 to 98.704 um

South edge
----------

From west to east, on M5.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Pins in order
     - Count
     - x of the centres
   * - ``scan_en``
     - 1
     - 127.212 um
   * - ``scan_in[0]`` to ``scan_in[15]``
     - 16
     - 127.308 to 128.748 um
   * - ``scan_out[0]`` to ``scan_out[15]``
     - 16
     - 128.844 to 130.284 um
   * - ``clk``, ``rst_n``
     - 2
     - 142.188 and 142.284 um
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``
     - 3
     - 200.364 to 200.556 um
   * - ``ring_in_data[0]`` to ``ring_in_data[31]``
     - 32
     - 200.652 to 203.628 um
   * - ``ring_out_valid``
     - 1
     - 203.724 um
   * - ``ring_out_data[0]`` to ``ring_out_data[31]``
     - 32
     - 203.820 to 206.796 um

Since ``ring_in_*`` and ``ring_out_*`` sit side by side on the south edge,
the ring runs from each instance's south edge to the next one's. The scan
pins face the ring pins across ``clk`` and ``rst_n``.


Supply
======

``VDD`` and ``VSS`` are the block's M9 straps, and M8 and M9 carry only power
inside the block. The straps run north to south over the height of the core.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value, from R15's abstract LEF
   * - Straps
     - 13 of ``VDD`` and 13 of ``VSS``, on M9 only
   * - Width and pitch
     - 1.6 um wide, 21.6 um pitch for each rail
   * - West edge of the first strap
     - ``VSS`` at x = 3.36 um, ``VDD`` at x = 6.56 um
   * - West edge of the last strap
     - ``VSS`` at x = 262.56 um, ``VDD`` at x = 265.76 um
   * - Extent in y
     - 2.151 to 182.259 um

The SoC's grid joins each instance on these straps and must reach every one
of them, because the block's drop analysis feeds each rail along the whole
length of every strap.


Clocks
======

``clk`` runs at 1.5 GHz and ``ring_clk`` at 200 MHz, and the two are
asynchronous. In scan shift the tester drives both at 100 MHz from one
source. Every port is timed against ``clk`` except the ``ring_`` group, which
is timed against ``ring_clk``, and the scan ports.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, functional
     - Period, shift
     - Setup and hold uncertainty
   * - ``clk``
     - 666.67 ps
     - 10 ns
     - 20 ps and 8 ps
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - 150 ps and 8 ps

The insertion delay and minimum period below are read from the hand-off
timing models at a clock transition of 20 ps (hand-off check report, run
R15). The models' insertion delay is the minimum and maximum clock path
inside the block, without the block's derates, and the minimum period
includes them.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion delay
     - Minimum period
   * - Slow
     - ``clk``
     - 228 to 325 ps
     - 659.5 ps
   * - Slow
     - ``ring_clk``
     - 76 to 90 ps
     - 844.8 ps
   * - Typical
     - ``clk``
     - 174 to 245 ps
     - 486.1 ps
   * - Typical
     - ``ring_clk``
     - 58 to 68 ps
     - 614.5 ps
   * - Fast
     - ``clk``
     - 145 to 202 ps
     - 421.6 ps
   * - Fast
     - ``ring_clk``
     - 47 to 55 ps
     - 487.5 ps

At the registers alone, the sign-off command's timing tables of R15's layout
in the mode ``func`` give these arrivals, over the 21,957 registers of
``clk`` and the 126 of ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion delay
     - Mean
     - Skew
   * - SS
     - ``clk``
     - 293.9 to 319.8 ps
     - 306.7 ps
     - 26.0 ps
   * - SS
     - ``ring_clk``
     - 88.5 to 95.0 ps
     - 91.0 ps
     - 6.5 ps
   * - TT
     - ``clk``
     - 219.7 to 239.0 ps
     - 229.1 ps
     - 19.3 ps
   * - TT
     - ``ring_clk``
     - 64.4 to 69.8 ps
     - 66.8 ps
     - 5.3 ps
   * - FF
     - ``clk``
     - 175.5 to 194.7 ps
     - 186.0 ps
     - 19.3 ps
   * - FF
     - ``ring_clk``
     - 50.8 to 55.4 ps
     - 53.1 ps
     - 4.6 ps

The project's skew check of R15's routed layout, at the slow corner on the
flow's own extraction, gives 318.4 to 346.6 ps for ``clk`` (mean 334.4 ps,
skew 28.1 ps) and 97.8 to 104.4 ps for ``ring_clk`` (mean 100.2 ps, skew
6.7 ps), against the Specification's limits of 66.7 ps and 500 ps (section
Clock skew). Its insertion delays lie 25 to 28 ps above the sign-off
command's for ``clk`` and 9 ps above them for ``ring_clk``, and its skews
agree with them to within 2.1 ps.

The SRAM clock pins are clocked ahead of the registers on purpose, which
gives the macros' input paths hold slack and their read paths setup slack.
Clock tree synthesis aims each of them 20 ps ahead of the registers' mean
arrival, and never later than that mean, on placement estimates. On R15's
routed layout the project's skew check reaches them at 258.3 to 331.6 ps,
between 2.8 and 76.1 ps ahead of the registers' mean.

The port budgets are counted from the mean clock arrival at the block's
registers, as given in the table above. A top whose tree delivers the clock
to the neighbouring logic at that mean arrival sees the budgets as the
Specification states them.

If the SoC makes ``ring_clk`` by dividing another clock, the divided clock
itself, or its phase, must reach the ``ring_clk`` pin. The ring ports are
timed against the clock that arrives there, and the block treats it as
asynchronous to ``clk``.

Port budgets
------------

The budgets are the share of the cycle that lies outside the block, and they
apply to both directions of an interface. Inputs are taken to be driven by a
BUFx2 of the SoC, and every output drives 10 fF.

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


Resets
======

``rst_n`` and ``ring_rst_n`` are active low, and each has its own
synchronizer in the block. ``rst_n`` may be asserted and released at any
time. ``ring_rst_n`` is timed as a ring input, with the ring budget against
``ring_clk``, and the timing models give it setup and hold arcs, so the SoC
drives it from a flip-flop on ``ring_clk``. Each must be held for its
minimum length, which covers both clocks because each reset must be seen in
the other domain.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles
     - Clears the core, including the registers and the parameter table.
       ``feat_tready``, ``tmpl_tready`` and ``det_tvalid`` stay 0 until it
       ends. The ring keeps working, and the instance answers its requests
       with status 1.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 8 ``clk`` cycles
     - Clears the ring node and the ring side of the core handshake. The
       configuration is unchanged. The node drives ``ring_out_valid`` low
       and ignores ``ring_in_*``.

Both resets may be asserted together and released in either order. The
streams may start in the first ``clk`` cycle after ``rst_n`` rises, and the
ready signals rise when the block can take a beat. The core reset of one
instance can be used alone, for example to recover one camera's path.


Register ring
=============

The ring runs from the master into instance 0, from each instance's
``ring_out_valid`` and ``ring_out_data`` into the next instance's
``ring_in_valid`` and ``ring_in_data``, and from instance 3 back to the
master.

.. list-table::
   :header-rows: 1

   * - Position
     - ``ring_in_*`` from
     - ``ring_out_*`` to
     - Hop count of its requests
   * - Instance 0
     - Master
     - Instance 1
     - 0
   * - Instance 1
     - Instance 0
     - Instance 2
     - 1
   * - Instance 2
     - Instance 1
     - Instance 3
     - 2
   * - Instance 3
     - Instance 2
     - Master
     - 3

An instance is addressed by its position in the chain, as the hop count of
the request header. Each node forwards a request with a hop count other than
0 after one register, with the count less one, and takes a request that
arrives with count 0. A request with a hop count of four or more passes all
four instances and comes back to the master as a request, with its hop count
reduced by four. The master can use this to count the instances. Responses
pass every node unchanged.

Only one request may be in flight. The master should wait for each response
with a time-out of its own, because a packet that meets a ring reset never
comes back.

Reset order
-----------

We suggest one ring reset for the master and all four instances, because a
node in ring reset drops every packet that reaches it and so breaks the chain
for the other three. After ``ring_rst_n`` rises, the master stays quiet for
8 ``ring_clk`` cycles. If the instances' ring resets are released at
different times, the quiet time counts from the last release.

The core resets may be separate. A request to an instance whose core is in
reset gets status 1. A ring request whose header is on ``ring_in_*`` in the
first four ``ring_clk`` cycles after ``rst_n`` rises may still get status 1,
and a later one is served. Software retries a request that gets status 1.
At power-up both resets are asserted together, each for at least its
minimum length, and the master starts after the quiet time.

Timing between instances
------------------------

``ring_out_valid`` and ``ring_out_data`` come straight from flip-flops, so
one instance's outputs can drive the next instance's inputs without glue
logic. A hop is timed at the chip level with the timing models. Read from
R15's models at a transition of 20 ps and a load of 10 fF, the latest ring
output at the slow corner follows the clock pin by at most 278 ps and the
ring inputs need at most 441 ps of setup, against a 5 ns period. At the fast
corner the earliest ring output follows the clock pin by at least 119 ps
before the top's derate, and the ring inputs need at most 18 ps of hold.
Where the distance needs it, a pipeline flip-flop on ``ring_clk`` may be
added between instances, because the protocol depends only on the two words
of a packet staying on consecutive cycles, not on the latency of a hop.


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
its first cell to its last. Each discarded feature beat also makes it busy
for a cycle. While the camera streams, parameter writes must therefore fall
between frames, and software retries a write that gets status 2. A write
that is accepted is used from the next frame on.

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
room. The template stream carries no row number. If a frame is cut short by
a framing error, fewer rows are computed, and the sets still in the DMA's
queue go to the rows that follow. That is harmless in the normal case, in
which every row uses the same set. An error in the template stream is
recovered at the next set mark.

The detection consumer takes one 64-bit word a beat and sees exactly one
``det_tlast`` at the end of each output row. It may hold ``det_tready`` low
at any time. A long hold fills the block's buffers and then stalls the
feature and template inputs, without losing data.


Scan
====

The netlist holds 16 full-scan chains with lengths balanced within 5%,
stitched by the flow, while the RTL ties ``scan_out`` low. In scan shift both
clocks are driven at 100 MHz from one source, and chains that cross between
the clock domains do so through lockup latches. ``scan_en`` also drives the
test enable of every clock gate. In functional mode ``scan_en`` must be held
at 0.


Power and IR drop
=================

The figures are at TT (0.70 V, 25 C). Standard-cell power comes from the
routed netlist with the activity of the testbench's runs. The SRAM macros
have a typical view only, so every figure that includes them is an estimate.
The figures are those of run R16. R18 built the same layout again and gave
the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 26 34

   * - Figure, per instance
     - Value
     - Source
   * - Whole block, average over the sustained workload
     - 173.3 mW
     - Sign-off run R16, estimate
   * - Standard cells, average over the sustained workload
     - 42.5 mW
     - Sign-off run R16
   * - SRAM macros, average over the sustained workload
     - 130.8 mW
     - Sign-off run R16, estimate
   * - Standard cells, full-load window
     - 44.86 mW
     - Idle power run of R16
   * - Standard cells, idle (clocks running, no stream)
     - 3.02 mW
     - Idle power run of R16
   * - Standard cells, idle against full load
     - 6.73%
     - Idle power run of R16
   * - SRAM macros, in both windows
     - 66.6 mW (idle), 66.7 mW (full load)
     - Idle power run of R16, estimate
   * - Whole block at idle, standard cells with the sustained macro power
     - 133.8 mW
     - Idle power run and sign-off run of R16, estimate
   * - SRAM macros, assumed for the drop analysis
     - 64 mW
     - Specification, section Power grid and routing layers

The Specification limits the standard cells at idle to 15% of their
sustained power (section Clock gating). The macro figures of the two runs
differ by a factor of two, and the cause has not been traced. The idle power
run gives the macros the same power in its idle and full-load windows. Until
the macros have real views, we suggest that the SoC budgets the larger
figures, the whole block's sustained power at full load and the idle figure
of the table at idle.

Static drop at TT is checked in the block from its M9 straps down, with the
standard cells at the workload's power and the macros at the assumed 64 mW.
Drops of the levels add, so the Specification's limit of 3% of the supply on
each rail is shared between the block and the SoC's grid down to the straps.

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Limit, whole path
     - Left for the SoC's grid
     - Source
   * - ``VDD``
     - 1.77% (12.4 mV)
     - 3%
     - 1.23%
     - Sign-off run R16, estimate
   * - ``VSS``
     - 1.36% (9.5 mV)
     - 3%
     - 1.64%
     - Sign-off run R16, estimate

The four instances draw from the SoC's grid side by side, so the SoC's own
drop analysis takes each instance as a load of the whole block's sustained
power, spread over its straps.


The 1.6 GHz grade
=================

The grade ``tcd_1g6`` has release 1.0's die, pins, supply pins and macro places, so either grade
fits the same place in the SoC (Specification, section Speed grade at 1.6 GHz). Everything in
these notes holds for it too, except the figures below, which are those of run R22 (``make
signoff GRADE=tcd_1g6`` from a clean checkout of commit 1c4d206). Run R24 (the same command with
the release bars, from a clean checkout of commit 324ee44) rebuilt the same layout and gave the
same hand-off check report, Liberty check and idle ratio.

``clk`` runs at 625 ps in the functional mode, with the same uncertainties (20 ps setup, 8 ps
hold); ``ring_clk`` stays at 5 ns, and both run at 10 ns in scan shift. The port budgets outside
the block are the same as for ``tcd`` (267, 333 and 300 ps, 2.5 ns on the ring).

The hand-off models of the grade (hand-off check report of R22, clock transition 20 ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Insertion delay
     - Minimum period
   * - Slow
     - ``clk``
     - 255 to 359 ps
     - 615.3 ps
   * - Slow
     - ``ring_clk``
     - 78 to 91 ps
     - 811.2 ps
   * - Typical
     - ``clk``
     - 193 to 266 ps
     - 466.3 ps
   * - Fast
     - ``clk``
     - 159 to 216 ps
     - 406.1 ps

The Liberty models agree with flat timing of the routed layout within 0.52 ps at 15 ports and
every corner. The timing summaries by mode and corner are in ``runs/r22_timing.txt``: worst
setup +12.2 ps at SS and hold +12.5 ps at FF; at SS the registers of ``clk`` see 305.0 to
343.8 ps of insertion delay (skew 38.7 ps).

Power per instance, at TT (estimates where the SRAM macros count): 185.7 mW on the sustained
workload, of which 139.4 mW SRAM macros and 46.4 mW standard cells (sign-off run R22);
standard cells 48.97 mW in the full-load window and 3.84 mW at idle, 7.84% (idle power run of
R22). The block's own static drop is at most 1.40% (9.8 mV), with the macros at the assumed
5.333 and 3.2 mW each, which leaves 1.60% of the 3% for the SoC's grid.

Hand-off views
==============

``make handoff`` writes the views of the routed block into
``build/tcd/handoff/`` and then checks that they agree. Each view is made from
the final database of the fill stage, and each timing model in a layout
session of its own.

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
line, which is kept beside the model as ``tcd_CORNER_model.sdc``. The driving
cell is left out because its delay would otherwise be counted into every arc
and again by the top's own driver. Every corner gets a session of its own, because a model written
with several corners loaded took the slow corner's minimum period into the
fast model (648.3 ps in place of 447.0 ps on an earlier layout).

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

The clock-to-output arcs at a clock transition of 20 ps and a load of
10 fF are as follows (hand-off check report, run R15).

.. list-table::
   :header-rows: 1

   * - Corner
     - From ``clk``
     - From ``ring_clk``
   * - Slow
     - 430 to 657 ps
     - 233 to 383 ps
   * - Typical
     - 314 to 456 ps
     - 161 to 258 ps
   * - Fast
     - 245 to 343 ps
     - 120 to 187 ps

The arcs are measured from the ``clk`` and ``ring_clk`` pins, so they contain
the block's insertion delay. Inputs therefore need a hold time at the pin of
the order of that delay, which a top whose tree allows for the insertion
delay meets.

The setup and hold arcs and the minimum period contain the block's own
derates (5% on cells and nets, 10% on the SRAM macros). The clock-to-output
arcs and the insertion delays do not, so the top's derate applies to them as
to any cell. The models carry no power or leakage data.

The layout tool leaves path exceptions with ``-to`` out of a model. The
outputs ``scan_out[15:0]`` therefore have clock-to-output arcs although the
mode ``func`` does not time them, which makes the model tighter than the
block's constraints there. Scan shift has no model.

Models against flat timing
--------------------------

``make liberty-check`` times fifteen port paths of the four interfaces twice
at each corner. Once the block is a single instance of its model in a top
netlist with the same constraints, and once it is the routed layout with the
hand-off SPEF. Each port is timed from a delay of 0 at its own clock, at an
input transition of 20 ps and a load of 10 fF, and without uncertainty, so
that each figure reads as the arc itself. The check fails when a setup, hold
or clock-to-output figure of the two differs by more than 5 ps, which is the
slack that the flow's timing repair keeps in hand, and when a session, a port
or a path is missing. A slow model of the typical corner failed it by up to
177 ps, and one setup entry raised by 8 ps failed it by 7.9 ps.

The largest difference of each port over its arcs and edges, model less
flat, is given below (Liberty check report, run R15).

.. list-table::
   :header-rows: 1

   * - Port
     - Arcs
     - Slow
     - Typical
     - Fast
   * - ``feat_tvalid``
     - setup, hold
     - -0.11 ps
     - -0.12 ps
     - -0.13 ps
   * - ``feat_tdata[0]``
     - setup, hold
     - -0.06 ps
     - -0.06 ps
     - -0.06 ps
   * - ``feat_tdata[127]``
     - setup, hold
     - -0.07 ps
     - -0.07 ps
     - -0.07 ps
   * - ``feat_tready``
     - clock to output
     - -0.38 ps
     - -0.25 ps
     - -0.18 ps
   * - ``tmpl_tvalid``
     - setup, hold
     - -0.11 ps
     - -0.11 ps
     - -0.13 ps
   * - ``tmpl_tdata[63]``
     - setup, hold
     - -0.04 ps
     - -0.03 ps
     - -0.04 ps
   * - ``tmpl_tready``
     - clock to output
     - -0.37 ps
     - 0.28 ps
     - 0.28 ps
   * - ``det_tready``
     - setup, hold
     - -0.05 ps
     - -0.06 ps
     - -0.06 ps
   * - ``det_tvalid``
     - clock to output
     - 0.33 ps
     - 0.25 ps
     - 0.28 ps
   * - ``det_tdata[0]``
     - clock to output
     - -0.23 ps
     - 0.22 ps
     - 0.23 ps
   * - ``det_tdata[41]``
     - clock to output
     - 0.37 ps
     - 0.29 ps
     - 0.30 ps
   * - ``ring_in_valid``
     - setup, hold
     - -0.02 ps
     - -0.02 ps
     - -0.02 ps
   * - ``ring_in_data[0]``
     - setup, hold
     - -0.03 ps
     - -0.03 ps
     - -0.03 ps
   * - ``ring_out_valid``
     - clock to output
     - -0.18 ps
     - 0.14 ps
     - 0.16 ps
   * - ``ring_out_data[31]``
     - clock to output
     - -0.20 ps
     - 0.13 ps
     - 0.16 ps

Parasitics
----------

The ASAP7 platform has one set of extraction rules with a single RC model, so
``tcd.spef`` serves all three corners, and no RC corner (such as maximum or
minimum capacitance) is modelled. It holds the signal nets only. Its net names
are those of ``tcd.v``. Read once with the netlist into OpenSTA, on an earlier
routed layout, it left 71 drivers unannotated, all of them outputs without a
load (unused SRAM read bits and carry outputs). That read is not part of
``make handoff``.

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


Estimates
=========

The SRAM macros have a typical view only, which is read at all three corners
with a derate of 10% either way. These figures therefore rest on it and are
estimates:

* every path through a macro at the slow and fast corners, including the
  models' minimum period of ``clk`` and the insertion delay to the macros'
  clock pins,
* every power figure that includes the macros,
* the static drop, which takes the macros at the assumed 5 mW for each
  256x128 macro and 3 mW for each 256x64 macro.


Not in the hand-off
===================

These items are not part of the hand-off or were not checked:

* The sign-off of release 1.0 (run R18) rests on the estimates above, on
  design rules checked in a sample of the die's windows, and on a layout
  check that traces metal to the cells' pins without extracting devices.
  The README's Release 1.0 section lists what is open.
* Scan shift has no timing model, and the functional models time
  ``scan_out`` although the mode does not.
* No RC corner is modelled, and the SPEF holds signal nets only.
* The models carry no power data, and no current or power map of the block
  is handed over for the SoC's drop analysis.
* The abstract carries no antenna data for the pins.
* No top has been built with the views. The join of a top's grid to the M9
  straps through the blocked M9, a placement other than R0 and the ring's
  timing between instances were not tried.
* The models were compared with flat timing on fifteen port paths only, at
  an input transition of 20 ps and a load of 10 fF.
