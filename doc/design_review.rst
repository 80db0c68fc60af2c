=============
Design review
=============

The plan's design review worked concrete cases through the plan before any
design work, and each fault it could show was fixed in the plan. A second
review of the plan then took the fixed plan through configuration changes,
long stalls, stream errors and resets. No requirement was eased. The
status column names the run in which the covering tests and checks passed.
Run R03 was the first sign-off of the RTL, in which all twelve testbench runs
passed, and run R04 the first routed layout. Run R16, ``make signoff`` on the
frozen RTL and the release layout, repeated every covering run and check, and
run R18, the sign-off of release 1.0, repeated them again with the same results.

Covering runs named ``+test=NAME`` are runs of the top-level testbench. The
others are runs of the flow or of the project's own scripts.


Findings of the plan's design review
====================================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - With root clock gates keyed to the sequencer's idle state, every gate
       is closed after a reset with no stream. Units behind the gates miss
       the reset, a ring write waits for a clock forever, the first feature
       beat after idle is taken by an unclocked unit, the scale change
       deadlocks and a detection held by ``det_tready`` repeats.
     - High
     - Root gates only on datapath units, each enabled by its own pending
       work and forced on during reset. Stream front ends, sequencer,
       bridge, registers and parameter table on the ungated branch.
       ``tready`` never high while the unit behind it is unclocked. The
       parameter table later got a root gate of its own for idle power
       (commit 51ae113), woken with the scorer and by a register access.
     - Four-state reset simulation, ``+test=idle`` with its root gate
       check, ``+test=frames``, ``+test=stall``
     - passes (runs R03, R16)
   * - DR-2
     - With overlaps precomputed a cycle early and the list full, a kept
       candidate overwrites the oldest entry. The next candidate overlaps
       only that entry, and its stale overlap bit drops it while the model
       keeps it.
     - High
     - The loop also drops the precomputed bit of the slot just replaced.
     - ``+test=suppress``, ``+test=random``
     - passes (runs R03, R16)
   * - DR-3
     - A template count lowered from 128 to 64 while a row is at group 12
       leaves the row unfinished or stops it while the DMA still sends
       groups 13 to 15. A threshold written mid-frame takes effect at a pass
       that depends on synchronizer timing, so no model can match.
     - High
     - Height, count and enable in shadow registers, copied at the first
       cell of a frame. Parameter-table writes during a frame refused.
     - ``+test=config``, ``+test=ring``
     - passes (runs R03, R16)
   * - DR-4
     - A request to an instance held in core reset waits for an acknowledge
       that never comes and stalls the ring of all four instances. A request
       in the first ``ring_clk`` cycle after the ring reset is lost.
     - High
     - Core reset state synchronized into ``ring_clk`` and answered at once
       with an error status. The core acts only on a request seen low since
       its own reset ended. A stated quiet time after ``ring_rst_n``.
     - ``+test=ring``, ``+test=resets``
     - passes (runs R03, R16)
   * - DR-5
     - With row boundaries taken from the sequencer's counters, the bank
       swap happens while the last pass still drains, and the sorter reads a
       bank that the scorer still writes. Clearing the kept list at the
       input's frame start removes row 127's detections before row 128 is
       suppressed.
     - High
     - Sums tagged with scale, y and a last-pass flag. The scorer's row end
       swaps the banks. The kept list is cleared on a row with y = 0.
     - ``+test=frames``
     - passes (runs R03, R16)
   * - DR-6
     - Reloading the 13-cell window at every feature-row change costs 7 to
       14 cycles, so a pass takes 618 to 660 cycles against 612.
     - Medium
     - A load register fills during the current 96 cycles and replaces the
       window in one cycle.
     - ``+test=workload`` (``group_cycles`` at most 612)
     - passes (runs R03, R16)
   * - DR-7
     - ``det_tlast`` is not known when a detection is sent, and a row with
       no detection has no beat to carry it.
     - Medium
     - The newest detection is held until the next keep or the row's last
       decision. An empty row sends one flagged word.
     - ``+test=suppress``
     - passes (runs R03, R16)
   * - DR-8
     - A dropped ``tmpl_tlast`` shifts every later group for good. With T
       not a multiple of R, the empty rows of the last group score stale
       weights.
     - Medium
     - A set mark on the first beat of each set, with discarding up to the
       next mark after an error. Empty rows of the last group masked.
     - ``+test=templates``
     - passes (runs R03, R16)
   * - DR-9
     - A sum of -18,800,640 and a bias of -2^25 wraps in a 26-bit adder to
       +14,753,792 and passes any threshold.
     - Medium
     - Bias and rounding adds 27 bits wide.
     - ``+test=score``
     - passes (runs R03, R16)
   * - DR-10
     - The two-by-four line-buffer stack is 168 um tall, and the core falls
       below that when the cell area is 7% under the estimate. Turned macros
       would put their M4 supply stripes parallel to the M5 straps.
     - Medium
     - Macros never turned. Two rows of four only in a core of at least
       about 176 um, otherwise one row of eight along the south-west.
     - Floorplan at the first synthesis, floorplan check
     - passes (runs R04, R16)

DR-6 is met with ``group_cycles`` 576 against the goal of 612. The floorplan
check of ``make checks`` passes for DR-10 with the line buffer in two rows of
four, in a core 180.090 um tall, and every macro at R0 or MY. The four-state
reset simulation named for DR-1 (``make xprop-sim``) and the idle run's root
gate check (``make bench-extra``) passed in R16.

Two figures of the plan were corrected without effect on the design. The
template refill at half scale takes 6.7 to 7.5% of the template port, and the
template mapping covers R up to 9. The review found the accumulator width,
the throughput figure and the 612-cycle goal, the reduced overlap rule, the
field widths at R = 9, the template and line-buffer read rates, the port
budgets, the SRAM margins, the sorter timing, the scan balance and the idle
estimate sound.


Cases of a second review of the plan
====================================

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SR-1
     - With R = 8, T = 128 in use and T = 64 written for the next frame, the
       next frame's first cell arrives while the sequencer is in group 10 of
       the old frame's last row. Switching the group count and masks at that
       moment loses candidates or hangs the row.
     - High
     - The set is captured at the frame's first cell and travels with that
       frame's rows. The sequencer and template input switch only when the
       frame's output row 0 starts, and the template input waits until the
       old frame's last set is in.
     - ``+test=config``
     - passes (runs R03, R16)
   * - SR-2
     - With an unconditional bank swap, a long detection stall lets the
       scorer overwrite a row of candidates that the sorter has not read.
     - High
     - The swap waits until the sorter has finished the other bank, and the
       scorer, array and sequencer stall meanwhile.
     - ``+test=stall``
     - passes (runs R03, R16)
   * - SR-3
     - After a bad template group, the next group accepted is not the one
       that the sequencer needs, so the row never completes.
     - Medium
     - The waiting row ends at the failed group with its earlier groups
       scored. A row-end token closes it, so ``det_tlast`` still appears, and
       the next row takes the newly marked set.
     - ``+test=templates``
     - passes (runs R03, R16)
   * - SR-4
     - A reset that asserts asynchronously reaches flip-flops that use it
       synchronously. A ring reset just before a write is launched can give
       a request with partly cleared address and data.
     - High
     - Two plain flip-flops follow each reset synchronizer, so the reset
       asserts on a clock edge too. The held handshake address and data
       have no reset. Both are counted in the minimum reset length.
     - ``+test=resets``
     - passes (runs R03, R16)
   * - SR-5
     - A frame can start with half of a configuration update that takes two
       writes, and the half-scale frame of a picture can take an update
       written during its full-scale frame.
     - Medium
     - A COMMIT register arms the set, which is copied in one step and only
       at the first cell of a full-scale frame.
     - ``+test=config``, ``+test=ring``
     - passes (runs R03, R16)


Review of the 1.6 GHz grade's plan
==================================

A review of the plan for the grade ``tcd_1g6`` (specification, section Speed
grade at 1.6 GHz) took it through the SoC's port budgets, the constraints
that follow the period, the frozen RTL, the locked bench and the footprint.
The status column names the runs in which the covering checks passed; the
runs are listed in ``runs/runs.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - SG-1
     - Port budgets scaled with the period (250, 312.5 and 281.25 ps) give
       the block 17 to 21 ps that the SoC cannot give, since the
       extractor's and the NoC's delays do not shrink when the block runs
       faster.
     - High
     - The grade keeps 267, 333 and 300 ps outside the block, and 2.5 ns on
       the ring, so the block's share shrinks to 358, 292 and 325 ps. The
       generated SDC leaves those lines as they are.
     - The sign-off sdc and slack checks of ``tcd_1g6``, which hold the
       SDC's budgets to the grade's locked limits; ``scripts/grade_files.py
       --check`` (a CI step)
     - passes (runs R22 and R24)
   * - SG-2
     - The functional SDC bounds the crossings and the core reset with
       set_max_delay 666.67; kept at 1.6 GHz they are 41.7 ps longer than
       the one core period that the handshake rests on.
     - Medium
     - Every such bound, and the scan ports' half period, follows the
       grade's period (625 and 312.5 ps). ``scripts/grade_files.py`` changes
       exactly those lines of the SDC of ``tcd`` and fails if 666.67 or a
       scan budget of 333 is left.
     - The grade's SDC (``constraints/tcd_1g6_func.sdc``), read for it, and
       the sign-off exceptions and constrained checks of ``tcd_1g6``
     - passes (runs R22 and R24)
   * - SG-3
     - An RTL change made for the faster grade and shared by both grades
       makes ``tcd`` stop building the layout of release 1.0.
     - High
     - No RTL change was needed: the flow closes the grade on the frozen
       RTL. The grade's flow settings stand in ``flow/grade_tcd_1g6.mk``,
       and ``tcd`` keeps its own. ``GRADE=tcd`` rebuilds release 1.0's
       synthesized netlist, placed DEF and final DEF byte for byte.
     - The record check of ``tcd`` against release 1.0's figures in
       ``runs/signoff.csv``
     - passes (run R25: ``make signoff`` of ``tcd`` from a clean checkout
       of commit 324ee44, record 20 of 20 against release 1.0's rows, the
       same 80,097 synthesized cells)
   * - SG-4
     - With the testbench locked, an RTL change (a keep-loop stage moved
       earlier, say) cannot get its directed test, and its surviving
       mutants block the release run.
     - Medium
     - The locked files stay as they are; a change's tests would go into
       new bench files under ``[[extra_bench]]``. With no RTL change there
       is no new test, and the mutant check of ``tcd_1g6`` runs the same
       bench on the same RTL as ``tcd``.
     - The mutant check of ``tcd_1g6``
     - passes (runs R22 and R24)
   * - SG-5
     - The floorplan solves the die from the synthesized area, so a netlist
       synthesized at 0.625 ns gives a larger die and breaks the footprint
       that the SoC places; the old goal (at most 51,069.6 um\ :sup:`2`)
       lets it grow by one row or shrink freely.
     - Medium
     - Both grades take release 1.0's die and core coordinates
       (``DIE_AREA``, ``CORE_AREA``), and the grade's limits hold the die
       area to 51,015.0 to 51,016.2 um\ :sup:`2`. The grade's signal pins
       are drawn from release 1.0's footprint, and ``make handoff`` holds
       each grade's abstract to that footprint.
     - The sign-off goal ``die_area_um2``, the floorplan check (die box and
       core box to the database unit), the footprint check
     - passes (runs R22 and R24)

Also noted by the review: the scan inputs' functional budget is half a core
period (312.5 ps at 1.6 GHz, not the 333 ps of ``tcd``), which the generated
SDC gives, and SLVT use up to the 35% limit could cost two to three times
release 1.0's leakage, so the grade's record gives the leakage at SS as well
as TT.


Review of functional ECO 1's plan
=================================

A review of the plan for functional ECO 1 (specification, section
Functional ECO 1) took the row limit through ordinary operation, the limits
of its range, the resets and the timing budgets, and took the database edit
through the frozen checks, equivalence and the locked bench. Each fault was
fixed in the plan before any work on the ECO. The status column names the runs that passed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - EC-1
     - With ROW_LIMIT = 1 and three clear candidates A, B and C, A is kept
       and the limit flag is set at the same edge. A term loaded from the
       flag at that edge still reads 0 for B, so B is emitted too, and every
       limit L lets L + 1 detections through when the next candidate is
       clear.
     - High
     - The previous-overlap bit is loaded with
       ``keep & (near | at_limit) | limit_reached``, with ``at_limit`` taken
       from the registered count. The keep that reaches the limit blocks the
       next candidate, and the keep decision gains no gate.
     - The row-limit tests of the ECO levels' bench
     - passes (bench ``row_limit``, R28 and R29)
   * - EC-2
     - Copying the synthesized cones of the new and changed registers puts a
       second copy of the keep reduction into the keep loop, because only
       register names match between the two netlists. At 625 ps the loop
       has little slack beyond the repair margin, and the read multiplexer
       would be copied as well.
     - High
     - The new logic is synthesized alone and connected to nets that the
       block already carries (the keep net, the bridge's registers, the old
       D nets of the changed registers). No existing cone is copied.
     - The keep loop's slack before and after the edit, in the ECO record
       of both levels
     - recorded (R26, R27)
   * - EC-3
     - The release's synthesis gives the six ROW_LIMIT flip-flops their own
       clock gate, enabled by the accepted write. Hung on an existing leaf
       with only their D cones copied, they load in every cycle, and
       equivalence fails. Copying the gate as well breaks the frozen clock tree.
     - Medium
     - Every new flip-flop takes its load enable as a hold multiplexer in
       the new logic and sits on the clock leaf of the nearest flip-flop of
       its unit's branch. No clock gate is added.
     - Equivalence of each ECO netlist with the patched RTL, and the
       read-back tests of the ECO levels' bench
     - passes (R28, R29)
   * - EC-4
     - Gates of the read multiplexer, of the status of 0x007 and of the
       previous-overlap cone are left driving nothing and removed, and
       repair resizes neighbours. A frozen placement that allows no moved
       or removed start cell then fails at its first run.
     - Medium
     - The new logic takes the old D nets as inputs, so no gate is left
       driving nothing, and every start cell is locked while the new cells
       are legalized. The frozen table names only the 14 new registers as
       exceptions. Fill taken out and cells sized in place are no change of
       placement or clock tree for the frozen check, which rejects an
       exception that matches no change, so they are kept in the ECO record.
     - The frozen check of both ECO levels
     - passes (R28, R29)
   * - EC-5
     - The release bench reads and writes 0x007 in its ring test and
       expects status 3. With the row limit the read answers 32 and a write
       of 1 sets the limit, so the locked bench fails at both ECO levels.
     - Medium
     - The patch edits the bench's build copy: 0x007 leaves the unmapped
       list, and the row-limit tests are added. ``tb/`` stays unchanged.
     - The ECO levels' bench runs
     - passes (R28, R29)

Also worked through with no fault: the count clears at row start, a cycle
before the first pop, and the write rules and status codes agree with the
Interface document. The new flip-flops leave the 16 scan chains well within
5%.
