Release sign-off
================

R16 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 3f243c6 with an empty
``build/``, alone on the machine but for small document edits. It built the flow from RTL to
GDS (the same layout as R15, stage for stage: the recovery report is identical), ran every
project script, and then the whole sign-off run. It took about two hours, of which 31 minutes
were the recorded netlist run of the load window and an hour the sign-off run.

Project scripts
---------------

Every one passed, in these lines of the run's log::

    utilization PASS: 63.87 % (allowed 60.0 to 75.0 %)
    scan chains PASS: 16 chains, spread 0.07 %
    vt shares PASS: SLVT 5.1 % (at most 35.0), RVT 77.8 % (at least 30.0)
    floorplan PASS
    clock skew PASS: cts.def
    clock skew PASS: final.def
    checks PASS
    early 206 s
    equiv PASS in 91 s: build/tcd/final.v
    SCAN PASS
    XPROP PASS
    idle PASS
    queue PASS
    HANDOFF PASS
    LIBERTY PASS (180 arcs)
    idle to load 6.73% (limit 15.0%)
    IDLE PASS

The floorplan check read a die of 276.642 x 184.410 um (1.5001:1), the skew check 28.1 ps for
``clk`` (318.4 to 346.6 ps) and 6.7 ps for ``ring_clk`` on the routed layout, and the idle
run of ``make bench-extra`` saw every root gate closed for 6,428 idle cycles. ``make early``
is a stage that stops on a failed early check, and it ended after 206 s.

Idle power
----------

``make idle-power`` on R16's routed netlist, at TT with the extracted parasitics. The idle
window now follows a computed row, so every root gate has opened and closed again before it::

    window   start ns    end ns  cycles  nets %  pins %   seq mW  comb mW  clock mW  cells mW  macro mW
    idle         8236     12232    6000   100.0   100.0    0.355    0.027     2.639     3.021    66.622
    load       200638    203707    4608   100.0   100.0   14.069   12.678    18.112    44.860    66.696
    idle to load 6.73% (limit 15.0%)

The netlist runs have no cell or wire delays, so glitch power is left out of both windows.
Glitches come from unequal path delays in logic that switches, which is almost all in the
load window's datapath, so counting them would raise the load power more than the idle power
and lower the ratio. The macros' power is the Liberty estimate of the typical-only views and
is not part of the ratio, which is of standard cells.

Sign-off run
------------

Twenty-six checks passed. The routing check lost one of its rule tiles to the kernel's
out-of-memory killer (``openroad exited with -9``, ``tile17.log``): with all 15 cores it ran
its tiles beside the timing, equivalence and simulation checks and passed the machine's 47
GB. Its other five items passed (no opens, no shorts, nothing above M7). ``lock`` had nothing
to compare in the clone, which has no locked folder beside it. In the project's checkout the
lock check passes on the same files.

::

    PASS  size         2 of 2      PASS  macros       11 of 11     PASS  equiv        6 of 6
    PASS  placement    4 of 4      PASS  crossings    5 of 5       PASS  exceptions   3 of 3
    PASS  design      14 of 14     PASS  parasitics   3 of 3       PASS  clocks      16 of 16
    PASS  structure    7 of 7      PASS  electrical  13 of 13      PASS  constrained 19 of 19
    PASS  grid         7 of 7      PASS  slack       45 of 45      PASS  sdc         21 of 21
    PASS  coverage     3 of 3      PASS  corners     11 of 11      PASS  gatesim     24 of 24
    PASS  bench       16 of 16     PASS  lvs          7 of 7       PASS  drc          3 of 3
    PASS  mutants      2 of 2      PASS  rtl          7 of 7       PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  goals        2 of 2
    ERROR routing      5 of 6 items passed
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 75 STEP 2428
    SIGNOFF FAIL tcd (not signed off): 26 passed; failed: routing

Its figures, which ``--record`` wrote to ``runs/signoff.csv``:

==============================  =======================================
figure                          R16
==============================  =======================================
setup, worst of both modes      +10.9 ps (func, SS)
hold, worst of both modes       +12.2 ps (FF)
clock skew, clk at SS           26.0 ps (293.9 to 319.8 ps)
power on the workload, TT       173.3 mW (130.8 mW of it the SRAM macros)
static IR drop                  1.77 % VDD (12.4 mV), 1.36 % VSS
cells (sign-off count)          79,878 logic cells, 85,709 placed
cell area                       14,468.9 um2
die                             276.642 x 184.410 um, 51,015.6 um2
coverage, lines and branches    99.65 %, 98.92 %
mutants, all and control        27 of 30 (90 %), 19 of 20 (95 %)
==============================  =======================================

``runs/r18_timing.txt`` gives the worst slack, the insertion delay at the registers and the
port paths' slack by interface for each mode and corner, from the sign-off run's own timing
tables. It is written from R18's tables, which are R16's line for line. The mutant survivors are the four that ``tb/README.rst`` lists.

The cause was the run's memory, not the layout. ``make signoff`` now gives the sign-off run
four cores (``SIGNOFF_JOBS``, commit 928cc2b).

R17: release run cut off
------------------------

R17 was ``signoff run signoff/tcd.toml --release -j 4`` on R16's build, after commit 928cc2b.
The machine was shut down during it. Its log, read 47 minutes in, had 19 checks passed and
the mutant, netlist simulation, routing, DRC, power, IR drop, RTL proof and goal checks still
running. It gave no verdict, and its build was lost with the machine, so R18 started again from a clean
checkout.

R18: make signoff, clean and recorded
-------------------------------------

R18 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of commit 356ee8b with an empty
``build/``, alone on the machine. The flow took three minutes from RTL to GDS, the project
scripts about 14, and the sign-off run 72 on four cores: 90 minutes from 11:46 to 13:16 UTC.
It built R16's layout again, stage for stage: the same 85,709 cells, the same added cells by
kind and hold buffers by class (``scripts/added_cells.py``), and the same recovery report
(``make recovery-record``, run after it on its build). Every project script passed, with the
lines of R16 but these::

    early 90 s
    equiv PASS in 31 s: build/tcd/final.v

The sign-off run passed, the routing check among the rest, on four cores::

    PASS  size         2 of 2      PASS  macros       11 of 11     PASS  equiv        6 of 6
    PASS  placement    4 of 4      PASS  crossings    5 of 5       PASS  exceptions   3 of 3
    PASS  design      14 of 14     PASS  parasitics   3 of 3       PASS  clocks      16 of 16
    PASS  structure    7 of 7      PASS  electrical  13 of 13      PASS  constrained 19 of 19
    PASS  grid         7 of 7      PASS  slack       45 of 45      PASS  sdc         21 of 21
    PASS  coverage     3 of 3      PASS  corners     11 of 11      PASS  gatesim     24 of 24
    PASS  bench       16 of 16     PASS  lvs          7 of 7       PASS  drc          3 of 3
    PASS  mutants      2 of 2      PASS  rtl          7 of 7       PASS  power        4 of 4
    PASS  ir           2 of 2      PASS  goals        2 of 2       PASS  routing      6 of 6
    N/A   lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    project scripts and sign-off passed

``record`` wrote its 18 figures to ``runs/signoff.csv``, which came out as committed from R16.
``lock`` had no locked limits beside the clone to compare; in the project's checkout it passes
on the same files. The run's notes that bear on what is checked:

* drc: "the deck ran on 107 of the die's 532 windows; --seed draws others", and "71604
  markers lie in 16 rules that stock blocks break too, and are not judged".
* rtl: "not a full proof: 864 of 69596 compare points rest on 20000 random cycles"; rtl and
  equiv compare only with ``scan_en`` at 0.
* lvs: the kit has no LVS deck, so no device was extracted; the SRAM macros are black boxes
  taken as their LEF pins, in drc too.
* power: the activity comes from a run without cell delays, so glitch power is left out.

R19: release run
----------------

R19 is ``signoff run signoff/tcd.toml --out build/signoff/tcd_release -j 4 --release`` on R18's
build in the same clone, started right after R18 and alone on the machine but for a 20 s
``make recovery-record``. It ran from 13:19 to 14:36 UTC (77 minutes) and signed off the
release::

    PASS  record      20 of 20 items passed
    SIGNOFF PASS tcd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its other 27 checks passed with R18's item counts and figures. The record check held the
build's 20 figures to ``runs/signoff.csv`` as R18 wrote it. The notes are R18's: DRC on 107 of
the 532 windows, the same four mutant survivors, and 864 compare points of the RTL proof on
random cycles. The release bars changed no result for this block.

DRC on more draws
-----------------

The sign-off command's DRC check runs the kit's deck on a sample of the die's windows in each
run, and ``--seed`` draws another sample. R18 and R19 ran it with the default seed. After R19,
twelve more DRC runs ran on R18's build, each as
``signoff run signoff/tcd.toml --only drc --seed N`` for N from 1 to 12, and every one passed
(``PASS  drc  3 of 3``, no marker outside the rules that stock blocks break). The windows that
no run drew were not checked.
