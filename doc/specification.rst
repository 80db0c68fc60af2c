=============
Specification
=============

The detector slides up to 16R signed templates over a stream of gradient
feature cells, at every cell position of two pyramid scales, and reports the
best non-overlapping matches of each cell row. It is one flat ASAP7 block,
``tcd``, with sixteen SRAM macros and about 80,000 standard cells. The core
clock ``clk`` runs at 1.5 GHz at the slow corner (SS, 0.63 V, 100 C), and a
register ring on its own 200 MHz clock ``ring_clk`` configures it. R is the
number of template rows in the correlation array and the top-level parameter
``ROWS``, which accepts 2 to 9. R was planned at 8 (128 templates), but the
first synthesis at R = 8 counted 72,405 cells (run R01), well short of the
planned 82,000. R = 9 (144 templates) comes nearest that count and is the
value chosen for the block. At R = 9 synthesis counts 80,113 cells (run R08).

The RTL is frozen at commit 51ae113, with the outline given under Floorplan.
A later RTL change needs a reason from a report, a review finding or a
failing test.

The SoC carries four instances, one for each surround camera. Ports, stream
formats, registers and the bit-exact computation are given in the Interface
document, and the chip-level view in the Integration notes.


Data flow
=========

Feature cells of 16 unsigned bytes arrive on the west edge, one 8 x 8 pixel
cell a beat, in raster order. Each feature row is written into its own
macro of the line buffer. Once six rows are present, the sequencer runs
passes over them. A pass computes 8R template-position pairs, which are R
templates (one group) against eight horizontally adjacent positions. It takes
576 cycles, one for each element of the 6 x 6 x 16 template, and every
processing element does one multiply-accumulate a cycle.

Templates arrive on the north edge from the SoC's DMA and are written into
the bank of the template buffer that the array is not reading. Finished sums
drain east into the scorer, which turns them into scores and writes those at
or above their threshold into a candidate SRAM. When a row is complete, the
sort-and-suppress unit picks the best 32 candidates of the row, suppresses
overlapping ones and sends the survivors out on the east edge.

For each output row y of a scale, the sequencer runs this loop nest::

    for g in 0 .. G-1          G = ceil(T / R) groups of the T programmed templates
      for b in 0 .. B-1        B = 30 at full scale, 15 at half scale
        for e in 0 .. 575      e = (dy * 6 + dx) * 16 + c

Groups form the outer loop, so a template bank stays in use for B passes,
which is 17,280 cycles at full scale and 8,640 at half scale. A group of R
templates is 72R beats of 64 bits, so at R = 9 the DMA refills the other bank
with 3.75% of the template port's bandwidth at full scale and 7.5% at half
scale. The whole template set is streamed once for each output row.

At R = 9 and T = 144, for example, a full-scale output row takes 16 groups
of 30 passes, which is 276,480 cycles or 184 us at 1.5 GHz.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Unit
     - Modules
     - Function
   * - Feature input
     - ``tcd_feature_in``
     - AXI4-Stream slave, frame and row tracking, line-buffer writes
   * - Line buffer
     - ``tcd_line_buffer``
     - Eight ``tcd_sram_256x128`` as a ring of rows, six read while two fill
   * - Window
     - ``tcd_window``
     - 13-cell window of one feature row with a load register, shifted so
       that lane k always reads cell k
   * - Template buffer
     - ``tcd_template_buffer``
     - Six ``tcd_sram_256x64`` in two banks of three, weight staging for
       each array row
   * - Array
     - ``tcd_array``, ``tcd_pe``
     - R x 8 processing elements, features systolic along the lanes, weights
       broadcast across a row
   * - Scorer
     - ``tcd_scorer``
     - Bias, rounded shift, saturation, threshold and candidate writes
   * - Parameter table
     - ``tcd_param_table``
     - Bias, shift and threshold of each of up to 16R templates
   * - Candidate buffer
     - ``tcd_candidate_buffer``
     - Two ``tcd_sram_256x64``, ping-pong by row, overflow counting
   * - Sort and suppress
     - ``tcd_sorter``, ``tcd_suppress``
     - Top 32 of a row, greedy suppression against the kept list
   * - Detection output
     - ``tcd_det_out``
     - AXI4-Stream master with a small output FIFO
   * - Sequencer
     - ``tcd_sequencer``
     - Row, group, block and element counters, stalls and idle detection
   * - Register ring
     - ``tcd_ring_node``, ``tcd_reg_bridge``, ``tcd_regs``
     - Ring node on ``ring_clk``, handshake into the core, registers
   * - Wrappers
     - ``tcd_sram_256x128``, ``tcd_sram_256x64``, ``tcd_clock_gate``,
       ``tcd_sync``, ``tcd_reset_sync``
     - SRAM macros, ICGx1 clock gate, two-flop synchronizer, reset
       synchronizer


Main sizes
==========

Accumulator
-----------

A product of an unsigned byte and a signed byte lies between -32,640
(255 x -128) and 32,385 (255 x 127). A pass adds 576 of them, so a sum stays
within 576 x 32,640 = 18,800,640 in magnitude. That is below 2^25 =
33,554,432, so a 26-bit signed accumulator is exact and never wraps.

Template bank
-------------

A template is 576 bytes, or 72 words of 64 bits, and a group of R templates
is 72R words. Template t of a group goes to macro (t mod 3) of its bank, so a
macro holds at most ceil(R/3) templates. At R = 9 that is three templates or
216 of its 256 words, which sets the upper end of the range of R. A macro
then serves at most three array rows. A row consumes eight weights a cycle
across its lanes in element order, which is one 64-bit word every 8 cycles,
so a macro is read at most three times in 8 cycles. Each row stages two words,
one in use and one being fetched.

In the last group, rows r >= T - gR have no template. They are masked and
never produce a candidate.

Line buffer
-----------

A full-scale row is 240 cells and a half-scale row 120, both within the
macro's 256 words. Eight macros hold eight rows. Six are read by the passes
of one output row while the next two rows fill. A pass reads 13 cells from
each of its six rows, which is 78 reads in 576 cycles, so only one macro is
read at a time.

Window
------

The window holds 13 cells, eight lanes plus the five further cells that the
template's columns reach. The element order moves to the next feature row
every 96 cycles (6 dx x 16 channels). A load register takes the next row's 13 cells during the current
96 cycles and replaces the window in one cycle, so a pass has no bubble at a
row change. Without it, each of the six row changes would cost 7 to 14 cycles
and a pass 618 to 660 cycles, which is over the budget derived below.

Positions
---------

A template fits at x = 0 .. W-6, so a row has 235 positions at full scale
(W = 240) and 115 at half scale (W = 120). The passes cover 30 and 15 blocks
of eight lanes. Lanes beyond W-6 in the last block are masked and never
produce a candidate. Likewise an output row y exists for y = 0 .. H-6, which
gives 131 output rows in a full-scale frame of 136 rows and 63 in a
half-scale frame of 68.

Throughput
----------

The requirement counts 240 x 136 + 120 x 68 = 40,800 positions a frame. At
16R templates and 30 frames a second, with one pass of 8R pairs every 576
cycles, the clock must reach

    40,800 x 30 x 16R x 576 / 8R = 1.410 GHz,

whatever R is. At 1.5 GHz a pass may therefore take 576 x 1.5 / 1.410 =
612.7 cycles on average, row and group turnaround included, which we round
down to 612. The testbench's
sustained run prints the measured average as ``FIGURE group_cycles N``, and
the sign-off goal ``bench_group_cycles`` is at most 612.

The goal is conservative. The rows that are actually computed are
30 x 131 + 15 x 63 = 4,875 passes a frame for each group, against the 5,100
that the position count implies, so the true limit is 641 cycles a pass.
We keep 612 as the goal all the same.

Scorer
------

One score a cycle drains the 8R sums of a pass in 8R cycles, at most 72,
well inside a 576-cycle pass. The bias is 26 bits signed. A 26-bit sum plus a
26-bit bias reaches 18,800,640 + 33,554,432 = 52,355,072 in magnitude, which
needs 27 bits, so the bias add and the rounding add are 27 bits wide. A
26-bit adder would wrap the extreme case to +14,753,792 and pass any
threshold. The rounding constant is at most 2^14 and cannot push a 27-bit
value past its range.

Candidates
----------

A candidate is a 64-bit word with score, template ID, x, y and scale, in the
same format as a detection. Eight bits hold the template ID up to 16R - 1 =
143 at R = 9, x up to 234 and y up to 249. A candidate bank holds the first
256 candidates of a row, and later ones are dropped and counted.


Scoring and suppression
=======================

Each pass's sums carry a tag with the scale, the row y and a last-pass flag,
so row and frame boundaries travel with the data rather than being taken
from the sequencer's counters. The scorer adds the template's bias, shifts
right by 0 to 15 with round to nearest and ties toward plus infinity,
saturates to signed 16 bits and compares with the template's threshold.
Scores at or above the threshold are written to the row's candidate bank in
a fixed order. The row-end token that follows the row's last pass swaps the
candidate banks and starts the sorter. The swap waits until the sorter has
finished reading the other bank, and the scorer, array and sequencer stall
meanwhile, so a long stall at the detection port never overwrites a row that
has not been sorted.

The sorter reads the finished bank and keeps the top 32 in a sorted register
list. The key is score (higher first), then template ID (lower first), then x
(lower first), which is a total order within a row. The suppress unit takes
the 32 in order, one a cycle. A candidate that overlaps a valid entry of the
16-entry kept list is dropped. Otherwise it is emitted and written into the
list, over the oldest entry once all 16 are valid. The list is cleared when
the suppress unit takes a row with y = 0, so it spans the rows of one frame
and a new frame arriving at the input cannot clear it while older rows are
still being suppressed. The exact rules, the order of candidates and the
detection words are given in the Interface document, section Computation.

Overlap rule
------------

Two boxes overlap when three times their intersection area exceeds the sum
of their areas. Every box is the 6 x 6 cell footprint of its position, and
the boxes of one kept list all belong to one scale. For offsets a = ``|dx|``
and b = ``|dy|`` below 6 the intersection is (6 - a)(6 - b), and the areas
add up to 72, so the rule reads (6 - a)(6 - b) > 24.

* a = 0 needs 6 - b > 4, so b <= 1.
* a = 1 needs 5 (6 - b) > 24, so 6 - b >= 5 and b <= 1.
* a >= 2 needs (6 - b) > 6, which never holds.

The rule therefore holds exactly when ``|dx| <= 1`` and ``|dy| <= 1``. The
boundary cases a = 2, b = 0 and a = 0, b = 2 give an intersection of exactly 24 and do
not overlap. The RTL compares in the reduced form and the reference model
evaluates the area rule, so the testbench checks the reduction.

Keep loop
---------

The keep decision is made for one candidate a cycle. The kept flags, a 16-way
OR of overlap bits and the list write form a single-cycle loop, and this
loop, not the array, sets the clock. We compute the overlaps against the
stored entries a cycle early. The loop then only adds a compare against the
entry written in the previous cycle and drops the precomputed bit of the slot
that this write replaced. The second part matters once the list is full,
because the next candidate may overlap only the evicted entry and must then
be kept. The loop gets its own placement region beside the sorter, and its
paths are checked first at every placement.


Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 0.66667 ns
     - 10 ns
     - 20 ps
     - 8 ps
   * - ``ring_clk``
     - 5 ns
     - 10 ns
     - 150 ps
     - 8 ps

The two clocks are asynchronous in mode ``func``. Every control signal
between them passes through ``tcd_sync``, and the address and data of the
ring handshake are held stable while the other side reads them. In mode
``shift`` the tester drives both clocks at 100 MHz from one source, so the
constraints time them together, and a scan chain that passes from one domain
to the other does so through a lockup latch. ``scan_en`` is 0 by case
analysis in ``func`` and 1 in ``shift``. In ``func`` the scan outputs are only
observed while shifting, so their paths are cut with a commented false path.
There is no other mode.

Scan is full, in 16 chains whose lengths are balanced within 5%. The RTL
carries the scan ports with ``scan_out`` tied low, and the flow inserts the
scan flip-flops and stitches the chains.


Clock skew
----------

The timer propagates both clocks through their trees, so the uncertainties
above cover jitter and the error of the estimates, and skew is timed as it
is. The skew budget bounds what the tree may take from the data paths. Of the
period of ``clk`` (666.67 ps), 20 ps go to setup uncertainty. Giving 66.7 ps,
10% of the period, to skew leaves each stage 580 ps for clock-to-output, logic
and setup time. On the hold side the same spread asks for at most
66.7 + 8 + 10 = 84.7 ps of added delay on a path from the earliest to the
latest register (the skew, the hold uncertainty and the flow's hold margin of
10 ps), and every such picosecond is a hold buffer's. The budget is
therefore the difference
between the latest and the earliest insertion delay at the registers of a
clock, at most 10% of its period: 66.7 ps for ``clk`` and 500 ps for
``ring_clk``. It is measured at the slow corner on extracted parasitics of the
routed layout. The SRAM clock pins are left out of it, since they are clocked
ahead of the registers on purpose, which gives their input paths hold slack
and their read paths setup slack. The tree aims them 20 ps ahead of the
registers' mean on placement estimates and never later than that mean.

Neighbours in a scan chain that share a clock net see almost no skew, so the
chains are stitched group by group, the flops of one clock net in a row.


Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous, active-low inputs. Each goes
to a ``tcd_reset_sync`` in its own domain, which holds two flip-flops with
asynchronous clear followed by two plain flip-flops. These are the only
asynchronous flip-flops in the block, because the scan flip-flops of ASAP7
have no asynchronous reset. All other logic uses the synchronized reset
synchronously. The two plain flip-flops make the reset assert on a clock
edge as well as release on one, so a flip-flop that uses it synchronously
never sees a reset edge in the middle of a cycle. The held address and data
flip-flops of the ring handshake have no reset, so they stay stable while
the other side is reset.

A core reset alone clears the datapath, the streams, the registers and the
parameter table, and holds ``feat_tready``, ``tmpl_tready`` and
``det_tvalid`` low. Meanwhile the ring node answers every request for this
instance with the status for a core in reset, within 6 ``ring_clk`` cycles
after the request's data word. A ring reset alone clears the ring node and
the ring side of the handshake and leaves the configuration as it was. When both are asserted together, each clears its
own domain, and they may be released in either order. The observable effects
are listed in the Interface document, section Resets.

The minimum lengths follow from the synchronizers and the handshake. The core
needs only four ``clk`` edges for its reset to act everywhere, two in the
reset pipeline, one for the root gates' enable registers to open and one for
the flip-flops behind the gates to take the reset. The ring node must also
see the core reset through its own two-flop synchronizer on ``ring_clk``, or
a request that the core loses in the reset would wait for an acknowledge
forever. That takes up to four
``ring_clk`` cycles, which are 30 ``clk`` cycles in ``func``, and we round the
core reset up to 32 ``clk`` cycles. A ring reset needs four ``ring_clk``
cycles for its own synchronizer and pipeline. The core side must see the
request fall and drop its acknowledge, which takes about four ``clk`` cycles,
and we double that to eight. After ``ring_rst_n`` rises, the node leaves
reset four ``ring_clk`` edges later, and the ring master stays quiet for eight
cycles to cover that and the acknowledge of an access that was in flight.


Clock gating
============

Clock gating has two levels. The datapath units each get a gate near the root
of ``clk``. Its enable is the unit's own ``wake`` level, which is high at
least one cycle before every edge that the unit needs and while it holds
work, and an upstream unit may raise it ahead of handing work over. The
enable is registered in a flip-flop directly beside the gate, so it arrives
early against the 667 ps period, and it is forced on while the core is in
reset so that every flip-flop behind the gate takes the reset.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Units behind it
     - Woken by
   * - Line-buffer read
     - Line-buffer read side and window
     - The sequencer, ahead of a pass
   * - Template read
     - Template read side and weight staging
     - The sequencer, ahead of a pass
   * - Array
     - ``tcd_array``
     - The sequencer, ahead of a pass, and its own drain
   * - Scorer
     - ``tcd_scorer``
     - ``drain_wake`` from the front end
   * - Candidate buffer
     - ``tcd_candidate_buffer``
     - The scorer's writes and the sorter's reads
   * - Sorter
     - ``tcd_sorter``
     - A finished candidate bank
   * - Suppress
     - ``tcd_suppress``
     - The sorter's list
   * - Parameter table
     - ``tcd_param_table``
     - The scorer's wake, and a register access from the cycle in which the
       bridge takes the request until the read's last register

The parameter table reads for the scorer in step with it, because both gates
share the scorer's wake and so pass the same edges. A register access opens
the table's clock one cycle before ``reg_access``, when the bridge takes the
synchronized request, and keeps it open through the apply and read steps.

The feature and template inputs, the sequencer, the register bridge, the
registers and the detection output stay on the ungated branch, because the
first beat of a stream or a ring request cannot be predicted a cycle ahead. A ``tready`` is never high while the logic that
takes its beat is not clocked. The SRAM macros run on the ungated clock with
their chip enable low when unused. Inside every unit, synthesis infers the
fine-grained gates. Every gate is an ICGx1 behind ``tcd_clock_gate`` with its
test enable on ``scan_en``.

Standard-cell power with the clocks running and no stream must stay at or
below 15% of the sustained run's. ``make idle-power`` measures it on the
routed netlist (see Verification). With the parameter table on the ungated
branch it was 24.3%, because the table's 1,446 free-running flip-flops and
1,296 inferred gates were nearly all of that branch's clock sinks, so the
table got its own root gate.


Floorplan
=========

Outline
-------

Utilization is the synthesized cell area, scan flip-flops included and taps
and fill excluded, plus the macro area, over the core area. The outline is the
die, a rectangle of 1.5:1 (width to height), since that is what the SoC places
and what the abstract LEF gives. The core lies inside it at a margin of 2.16
um on every side and starts at 62% utilization. For a cell area A\ :sub:`cells`
the core area is A = (A\ :sub:`cells` + 16,850 um\ :sup:`2`) / 0.62, and the die
height h solves (1.5 h - 2m)(h - 2m) = A for the margin m. The core height is
rounded up to whole rows of 0.270 um and the core width to the nearest site of
0.054 um, so that the die keeps 1.5:1 to within one site and one row.

The macros cover 16,850 um\ :sup:`2`, eight of 16.72 x 84 um and eight of
16.72 x 42 um. With the plan's estimate of 11,500 um\ :sup:`2` of cells, the
core area is 45,726 um\ :sup:`2` and the core about 262 x 175 um.
Synthesis at R = 9 replaced this estimate, and the outline below is the one
fixed for the block, from the frozen RTL of commit 51ae113. Its die area stays
within the 51,069.6 um\ :sup:`2` of the first outline, whose core alone was
1.5:1 and whose die was 1.489:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan's estimate
     - Frozen RTL at R = 9 (run R13)
   * - Cell area, scan flip-flops included
     - 11,500 um\ :sup:`2`
     - 13,535.1 um\ :sup:`2`
   * - Macro area
     - 16,850 um\ :sup:`2`
     - 16,853.8 um\ :sup:`2`
   * - Core area
     - 45,726 um\ :sup:`2`
     - 49,042.5 um\ :sup:`2`
   * - Core width x height
     - 262 x 175 um
     - 272.322 x 180.090 um
   * - Die width x height
     - Not estimated
     - 276.642 x 184.410 um (1.5001:1)
   * - Die area
     - Not estimated
     - 51,015.6 um\ :sup:`2`
   * - Utilization
     - 62%
     - 61.96%
   * - Line-buffer arrangement
     - One row of eight
     - Two rows of four

Macro placement
---------------

The floorplan follows the data flow from west to east.

* The line buffer stands along the west edge as two rows of four 84 um tall
  macros. The stack is 168 um tall and needs a core of at least about 176 um.
  If the outline were shorter, the eight macros would go in one row along
  the south-west instead, as at the plan's estimate of a 175 um core. The
  fixed core is 180.090 um tall, so the line buffer stands in two rows of
  four.
* The template buffer stands along the north edge in pairs whose pin edges
  face a shared channel, above the array's template columns.
* The array is in the middle. Template rows run north to south, so each row's
  weights come down from the template buffer and are broadcast across the
  eight lanes. The lanes run west to east and carry features from the window
  toward the scorer.
* The scorer, the parameter table and the two candidate macros are at the
  east side, followed by sort, suppress and the detection port at the east
  edge.
* The ring node and register bridge are at the south edge beside the ring
  pins, and the clock root is near the middle of the south edge.

The macros are never turned. Their M4 supply stripes must stay horizontal so
that M5 straps can cross them, so only the orientations R0, MX, MY and R180
are used, never R90 or its variants. The signal pins of a macro sit on one
edge on M4. That edge faces east toward the window logic or a channel shared
with a back-to-back neighbour, with room for about five hold buffers on each
input.

Pin sides
---------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - Feature stream (``feat_*``)
   * - North
     - Template stream (``tmpl_*``)
   * - East
     - Detection stream (``det_*``)
   * - South
     - ``clk`` and ``rst_n`` near the middle, register ring (``ring_*``),
       scan (``scan_*``)

Power grid and routing layers
-----------------------------

Signals route on M1 to M7. M8 and M9 carry only power. The grid runs from the
M1 rails through straps on the lower layers to an M8 and M9 mesh, whose M9
straps are the block's supply pins. The M4 supply stripes of each macro are
joined by M5 straps across it. Static drop at TT must stay within 3% of the
supply on each rail. For this analysis each 256x128 macro is taken to draw
5 mW and each 256x64 macro 3 mW. These macro powers are assumptions, so the
drop figures that rest on them are estimates.


Leakage recovery
================

Synthesis may use RVT, LVT and SLVT cells. After routing, a recovery stage
swaps cells to a higher threshold voltage where slack allows. We follow the
equal-sensitivity result of "Energy-Delay Optimization" (EE M216A, Lecture 8),
section "Solution: Equal Sensitivities". Slack is spent where the leakage
saved per picosecond of slack is greatest, and swapping goes on until those
ratios are equal across the remaining candidates, since no further move then
saves more leakage for the same delay.

In practice the stage (``flow/recover.tcl``) works on the routed database
with extracted parasitics and moves a cell one threshold voltage at a time
(SLVT to LVT, LVT to RVT). A cell's delay increase is estimated from its delay
in place and the ratio of the two flavours' mean delays in the SS Liberty, and
its saving is the difference of their leakage at TT. Each round swaps every
cell whose worst path keeps at least twice that increase over the setup
margin. Where a path then falls below the margin, the swaps on it are undone
in order of least leakage saved per picosecond first, until the estimates
cover the deficit, so that the cells with the best ratio keep the slack. A
round that still misses a margin is undone as a whole. Clock tree buffers and
clock gates keep their flavour, so the tree's latency and skew do not move.

The mix after recovery must have at most 35% SLVT cells and at least 30% RVT
cells, set by the product's hot-soak leakage budget, with setup and hold met
at both corners. The keep loop (``u_suppress``) is recovered last and keeps a
guard band of 10 ps more than the rest, because every step erodes its
margin. The stage's report gives, for each round, the swaps tried, undone
and kept, and the leakage saved per picosecond of the weakest swap kept and of
the best one refused, whether undone or held back by its slack, followed by the
Vt shares, the leakage at TT and the slack before and after. Every cell whose
slack allows is swapped in a round, so the ratios order the undoing, not the
choice. The stage stops where slack runs out, and the ratios of the last swaps
kept and of the best refused are not equal at that point, which the record of
each layout shows.


Speed grade at 1.6 GHz
======================

The block has two speed grades, built from one repository and one flow. The
grade ``tcd`` is release 1.0, with ``clk`` at 1.5 GHz (666.67 ps) at SS
0.63 V 100 C. The grade ``tcd_1g6`` runs ``clk`` at 1.6 GHz (625 ps) at the
same corner, for the SoC's faster grade. At 576 cycles a pass, 1.6 GHz is
13.5% above the 1.410 GHz that the throughput needs (section Throughput), so
a pass may take up to 653 cycles there, and the goal of 612 cycles a pass
stays as it is. Everything not listed below is the same in both grades: R = 9,
the modes and clock names, uncertainties and derates, the ring at 200 MHz,
scan shift at 100 MHz in 16 chains within 5%, the 3% static drop limit, idle
at most 15% of load, at most 35% SLVT and at least 30% RVT after recovery,
and hold met at every corner.

.. list-table::
   :header-rows: 1

   * - Item
     - ``tcd`` (release 1.0)
     - ``tcd_1g6``
     - Why
   * - Core clock period
     - 666.67 ps
     - 625.0 ps
     - The grade's clock.
   * - Port budgets outside the block (feature, template, detection; ring)
     - 267, 333, 300 ps; 2.5 ns
     - the same
     - They are the extractor's, the NoC's and the detection sink's delays,
       which do not shrink when the block runs faster. The block's own share
       of a period falls from 400, 334 and 367 ps to 358, 292 and 325 ps.
   * - Scan inputs and outputs in the functional mode
     - 333 ps (half a period)
     - 312.5 ps (half a period)
     - The shift mode gives them half of its own period, and the functional
       mode keeps the same share of the core period.
   * - set_max_delay of the clock crossings and of ``rst_n``
     - 666.67 ps
     - 625 ps
     - The handshake holds its data for one core period of the receiving
       side, so the bound is one core period; kept at 666.67 ps it would be
       41.7 ps longer than what the handshake rests on.
   * - Assumed macro power for the drop analysis
     - 5 and 3 mW
     - 5.333 and 3.2 mW
     - Dynamic power of a macro scales with its clock: 5 x 1.6 / 1.5 and
       3 x 1.6 / 1.5.
   * - Skew budget of ``clk``
     - 66.7 ps
     - 62.5 ps
     - 10% of the period, as derived in section Clock skew: each stage keeps
       625 - 20 - 62.5 = 542.5 ps, and a hold path asks for at most
       62.5 + 8 + 10 = 80.5 ps of added delay.
   * - Die and core
     - 276.642 x 184.410 um, core 272.322 x 180.090 um
     - the same coordinates
     - The SoC places either grade in one footprint. Both grades take the
       die and core from these coordinates instead of solving them from the
       synthesized area, so utilization is a measured figure of each grade.
   * - Pins
     - placed by interface on their edges (section Pin sides)
     - at release 1.0's shapes
     - The abstract must give release 1.0's footprint. Pins placed by the
       grade's own netlist moved the detection pins by up to 22 um, so the
       grade draws each signal pin from release 1.0's footprint
       (``flow/tcd_footprint.txt``).

The functional SDC of the grade (``constraints/tcd_1g6_func.sdc``) and its
design description are generated from those of ``tcd`` by
``scripts/grade_files.py``, which changes only the lines that follow the
period and fails if one of them is not found exactly once.

The flow of the grade differs from that of ``tcd`` in three settings
(``flow/grade_tcd_1g6.mk``); ``tcd`` keeps its own, so that it still builds
the layout of release 1.0:

* Timing repair keeps 10 ps of setup slack in hand at every stage instead of
  5 ps. At 5 ps the routed grade ended at +4.2 ps by the flow's timer and
  +4.6 ps at sign-off; at 10 ps it ends at +10 ps after leakage recovery,
  as release 1.0 does.
* Slew and capacitance on the ``scan_en`` tree are repaired after global
  routing with ``scan_en`` free. In the functional mode ``scan_en`` is held
  at 0 and the timer gives its tree no slew; with the 10 ps repair margin,
  44 scan-enable pins were left at up to 472 ps of slew at SS.
* The signal pins are drawn from release 1.0's footprint.

The bench runs the grade's core clock at 624 ps. The bench resolves 1 ps,
so 625 ps can't be given (a half period of 312.5 ps), and at 624 ps no core
clock edge ever meets a ``ring_clk`` edge, which lies at 1,370 + 2,500 m ps.
At the rounded 625 ps the netlist run of the workload began its load window
26 ns after the RTL run, and the idle power check, which needs both runs to
agree on the window, stopped there.

No RTL change was made for the grade: the flow closes it on the frozen RTL.


Functional ECO 1
================

The SoC's tracker takes a bounded number of detections per output row from
each camera, so release 1.2 adds a register, ROW_LIMIT, that caps them. Its
rules are given in the Interface document, section Row limit. The placement,
pins and clock trees of both grades are signed off and the SoC floorplan
holds their footprint, so the change is made as an ECO on each grade's routed
database instead of a new synthesis and layout.

.. list-table::
   :header-rows: 1

   * - Level
     - Base grade
     - Core clock
     - Release
   * - ``tcd_eco1``
     - ``tcd`` (release 1.0)
     - 1.5 GHz
     - 1.2
   * - ``tcd_1g6_eco1``
     - ``tcd_1g6`` (release 1.1)
     - 1.6 GHz
     - 1.2

A level is built with ``make GRADE=tcd_eco1`` or ``make GRADE=tcd_1g6_eco1``.
The build first makes its base grade in that grade's own folder from
``rtl/`` and ``tb/``, which the ECO leaves unchanged, so both base grades
still build byte for byte. The patches in ``eco/`` are applied to a copy of
the RTL, the reference model and the testbench in ``build/LEVEL/src``, and
the edit works on a copy of the base grade's final database.

At the reset value 32 the block behaves as release 1.0 beat for beat,
because at most 32 candidates reach suppression.

Logic
-----

The register unit gets a decode flip-flop ``select_row_limit``, loaded on the
access like the other selects, and the six-bit register. An access to 0x007
sets the response status ahead of the other decodes, 2 for a refused write
and 0 otherwise, and the register joins the read multiplexer at its last
stage. ROW_LIMIT needs no shadow, because a write is refused while busy and
the value never changes under a running row. It reaches the suppress unit as
a static level.

The suppress unit counts the row's keeps as they are written into the list
(``keep & det_room``, since the decide stage holds while the output has no
room) in the six-bit ``row_keeps``. The count is cleared by reset and at row
start, a cycle before the first pop. ``at_limit`` compares it with
ROW_LIMIT - 1, both from registers, and ``limit_reached`` is set by the keep
that reaches the limit and holds for the rest of the row.

The keep that reaches the limit must block the very next candidate, and the
keep decision must not get longer, since the keep loop sets the clock at
both grades (section Keep loop). The decision already reads the
previous-overlap bit, a register that blocks a candidate next to the one
kept in the cycle before. We fold the limit into that bit's next state::

    previous_overlap <= keep & (near | at_limit) | limit_reached

The keep that reaches the limit sets the bit for the next candidate, and
``limit_reached`` keeps it set until the row ends. The keep decision gains no
gate and no input, and the new terms sit in front of a register. Loading the
bit from ``limit_reached`` alone would be a cycle late. With ROW_LIMIT = 1 and
three clear candidates A, B and C, A is kept and ``limit_reached`` is set at
the same edge, so the bit would still read 0 for B and B would be emitted
too. Candidates dropped this way are popped as before but never written into
the kept list.

The ECO adds 14 flip-flops: ``row_keeps`` (6), ``limit_reached``,
ROW_LIMIT (6) and ``select_row_limit``.

Database edit
-------------

The new logic is written as one combinational module
(``flow/eco1_logic.sv``) and synthesized alone, into 72 cells. Its inputs
are nets that the block already carries:

* the keep net, found by its function among the fan-in of the
  previous-overlap bit, and the D net of ``event_keep`` as
  ``keep & det_room``
* the outputs of the row-active and list-ready registers, and the reset
* the bridge's access, address, write-data and write registers,
  ``step_apply`` and busy
* the D nets of the status and read-data registers

Its outputs drive the D pins of the new flip-flops and of nine existing ones
(``previous_overlap``, ``status[1:0]`` and ``reg_rdata[5:0]``). Because the
old D nets become inputs of the new logic, no existing cone is copied into
the keep loop and no gate is left driving nothing.

The edit runs in the make stages ``eco_logic``, ``eco_plan``, ``eco`` and
``eco_route``:

#. ``scripts/eco_plan.py`` finds the input nets in the base grade's routed
   database by query and writes the edit's layout commands.
#. Fill is taken out and the new cells are added. Each new flip-flop is
   added as a scan flip-flop (SDFHx1) on the clock leaf of the nearest
   flip-flop of its unit's branch of the tree, with its load enable as a
   hold multiplexer in the new logic, so no clock gate is added. It is
   stitched into the scan chain in front of that neighbour, and the chains
   go from 1,379 or 1,380 flip-flops to at most 1,387.
#. The new cells are legalized with every cell of the start locked.
#. Setup is repaired on the new cells and the cells that share a net with
   them, and every start cell is held in place and size. Hold repair is not
   held to that scope: it also pads endpoints across the block that meet hold
   narrowly, with buffers on the base's nets (22 at ``tcd_eco1``, 80 at
   ``tcd_1g6_eco1``). This departs from the plan's repair on the ECO's cells
   and their neighbours; limiting hold repair to the ECO's fan-in and fan-out
   is open.
#. The changed nets are routed again incrementally, and the router's
   violations are checked.
#. Fill goes back unchanged wherever no new or resized cell stands, new fill
   closes the gaps, and the final views are written.

Frozen table
------------

The frozen table of each level (``signoff/LEVEL_frozen.toml``) starts from
the base grade's final database and keeps its ports, pins, outline,
placement and clock tree. It names the 14 new registers as its only
exceptions, each with the clock leaf that it hangs on.
``scripts/eco_frozen.py`` writes the table from the edit's changes, and
``make frozen-check`` fails if the committed table differs. Fill taken out
and cells sized in place change neither the placement nor the clock tree for
the frozen check, which fails an exception that matches no change, so they
are kept in the ECO record instead.

ECO record
----------

``make eco-record GRADE=LEVEL`` gives the changes against the base grade by
class (cells added, removed and sized, fill taken out and laid again, nets
routed again), the new flip-flops in each chain and the keep loop's worst
setup slack at SS before and after the edit, from the layout tool's own
extraction. Start cells are locked through the ECO's repair, so it sizes only
new cells, and none moves. The figures of both levels are in the run records
(``runs/r26_eco1.rst``).

Testbench and equivalence
-------------------------

The ECO levels' bench is the patched copy. It drops 0x007 from the list of
unmapped addresses and adds the row-limit tests. These run limits 1, 2, 16,
31 and 32 on rows of back-to-back clear candidates, and check that a
candidate which only a dropped box overlaps is emitted in the next row. They
also cover limited rows at both scales and in frames back to back, the reset
value and read-back, refused values (0, 33 and values whose field is out of
range), writes while busy, and each reset in traffic with a limit set. The
equivalence check compares each ECO netlist with the patched RTL.


Verification
============

The specification, the reference model and the RTL come in that order. The
reference model is the class ``tcd_model`` in the package ``tcd_model_pkg``.
It evaluates an output row bit-exactly from the features, templates and
parameters, applies the 256 cap, sorting and suppression with the area form
of the overlap rule, and returns the detection words in port order. The
self-checking top-level testbench runs it beside the design, is written from
this specification by someone other than the RTL's author, and compares every
detection word and register read.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it exercises
   * - ``+test=workload``
     - Sustained frames with full template sets. Prints ``FIGURE
       group_cycles N`` and gives the activity for power.
   * - ``+test=idle``
     - Clocks running with no stream after traffic, for the idle power
       ratio. One row of traffic drains, the idle window follows, then a ring
       write while idle and the first beat after the long idle, each checked
       against the model. Every root clock gate stays closed through the
       idle span, except the parameter table's while the ring access is in
       flight.
   * - ``+test=random``
     - Random features, templates, parameters and port stalls against the
       model, including rows with more than 16 keeps.
   * - ``+test=resets``
     - Each reset alone and both together at the minimum length, from a
       random state, in mid-traffic and in each cycle of a ring transfer,
       then an access in the first cycle after each reset.
   * - ``+test=ring``
     - Packet forwarding and hop addressing, every status code, requests
       during a core reset and right after the quiet time, parameter writes
       while busy.
   * - ``+test=suppress``
     - A full kept list and a candidate that overlaps only the evicted entry,
       rows with 0, 1 and more than 16 detections, a row whose last candidate
       is suppressed, the boundary offsets of the overlap rule.
   * - ``+test=templates``
     - Dropped and early ``tmpl_tlast``, misplaced and missing set marks,
       T = 1, T = R + 1 and T = 16R.
   * - ``+test=frames``
     - Framing errors and truncated frames, shortest rows back to back, the
       change from full to half scale with detections at the same x,
       disabled frames.
   * - ``+test=score``
     - Extreme sums and biases at every shift, rounding ties, saturation and
       thresholds.
   * - ``+test=stall``
     - ``det_tready`` held low, at the end of a frame and for longer than a
       row, so that the candidate bank swap has to wait.
   * - ``+test=config``
     - Shadow registers and COMMIT, ring writes at random cycles during a
       frame, a new template count arriving while the previous frame is still
       being computed.
   * - ``+test=queue``
     - Template events held back while a row computes: two aborts waiting
       together, a set started by a set mark before its row is granted, and a
       group written behind an abort. No template beat is taken with no row
       pending or before a bank is free.

The sign-off command runs the first twelve, its limit. The gate check of the
idle run and ``+test=queue`` run in ``make bench-extra``, which CI runs too.

Besides the testbench, the project's own scripts run a scan shift simulation
through every chain, a short four-state simulation in which no control output
is unknown after reset, and the measurements that the sign-off command does
not make. These are utilization, pin sides, macro orientation and routing
layers of the placed design, scan chain balance, clock skew and insertion
delay, the Vt shares, and the idle-to-load power ratio from the idle and
sustained runs.

Sign-off is the sign-off command at the single level ``tcd``. It runs the
testbench on the RTL, gate simulation of the netlists with the same runs,
coverage and mutants, equivalence, clock-domain crossings, setup and hold in
both modes at the slow and fast corners with extracted parasitics and 5% OCV,
port budgets, electrical rules, placement, routing, the power grid and static
drop, DRC and LVS. Its limits are those of this specification, including the
throughput goal above. The Design review document gives the run that covers
each finding and its status.

The sign-off checks of the RTL first passed in run R03. Runs R16 and R18,
``make signoff`` on the frozen RTL and the release layout, gave these; R18
signed off release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Result
     - Limit
   * - Testbench, twelve runs
     - All pass, ``group_cycles`` 576
     - All pass, ``group_cycles`` at most 612
   * - Coverage, lines and branches
     - 99.65% and 98.92%
     - 90% of each
   * - Mutants drawn over all modules
     - 27 of 30 caught
     - 26 of 30
   * - Mutants in control logic
     - 19 of 20 caught
     - 14 of 20

The four surviving mutants are described in the Testbench document, section
Limits. Two are reasoned to reach no output, one is caught by the idle run's
root gate check outside the sign-off list, and one, in the template buffer's
look-ahead, is a listed miss. The scan shift simulation, the four-state
simulation after reset, the root gate check and the idle-to-load power ratio
(6.73%) passed in R16 and R18.
