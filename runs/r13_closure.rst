Closure: outline, clock skew, hold buffers and recovery
=======================================================

R13 to R15 are layouts of the frozen RTL (commit 51ae113) on the outline below, each built
from RTL to GDS on eight threads. R13 took the new outline and the chains stitched by clock
net, R14 the SRAM clock chains, and R15, the layout of commit 7b566cf, the rule that an SRAM
tap never makes the macro later than the registers' mean. R15 is the layout that the
following sign-off runs read.

Outline at 1.5:1
----------------

R09's die was 275.724 x 185.220 um, 1.489:1, since the core was sized at 1.5:1 and the margin
of 2.16 um went round it. The floorplan now solves the die height from the core area at 62%,
with the core inside the die at the margin, and rounds the core to whole rows and sites. The
floorplan check holds the die at 1.5:1 to within one site and one row, and fails on R09's::

    pins 373, macros 16, routed nets 0, die 275.724 x 185.220 um, aspect 1.4886, core 271.404 x 180.900 um
      die 275.724 x 185.220 um, aspect 1.4886, planned 1.5 within one site (0.054 um) and one row (0.270 um)
    floorplan FAIL: 1 faults

==================  ==========================  ==========================
figure              R09                         R13 to R15
==================  ==========================  ==========================
die                 275.724 x 185.220 um        276.642 x 184.410 um
die aspect          1.4886                      1.5001
die area            51,069.6 um2                51,015.6 um2
core                271.404 x 180.900 um        272.322 x 180.090 um
utilization         61.90 %                     61.96 %
==================  ==========================  ==========================

Clock skew
----------

R09's record gave 69.5 ps of skew on the routed layout (211.1 to 280.6 ps), over the 66.7 ps
budget. The figure came from the project's skew check, which ran the extraction in OpenROAD
but never gave its result to the timer, so the routed insertion delays were those of pin
loads alone. Written to a SPEF and read back, the same R09 layout gives::

    clk: 21957 registers, insertion 347.8 to 375.1 ps (mean 362.0), skew 27.3 ps (limit 66.7)
    clk: 16 SRAM clock pins, insertion 401.2 to 430.8 ps
    ring_clk: 126 registers, insertion 121.3 to 128.0 ps (mean 124.0), skew 6.8 ps (limit 500.0)

The check now fails when a register clock net has no wire parasitics. Run without the SPEF
step, it stops with ``clock skew FAIL: no wire parasitics on u_param_table._08991_, driven by
u_param_table.clockgate$_999/GCLK``. The flow's own timing had always used extracted
parasitics, so its slack and hold figures stand.

The flow now reports the insertion delay of each root gate's branch at the tree, global route,
routing and recovery (``reports/clock_branches_STAGE.rpt``). R15, at SS in ps:

====================  ======  =====================  =====================  =====================
branch                sinks   tree min/mean/max      global route           routed, recovered
====================  ======  =====================  =====================  =====================
free                  1,449   345.6 / 357.1 / 367.8  346.8 / 362.5 / 378.0  315.9 / 331.5 / 343.8
``u_array_gate``      5,776   348.5 / 356.3 / 364.8  350.5 / 362.0 / 377.0  323.2 / 333.6 / 342.8
``u_param_gate``      8,071   349.2 / 358.7 / 366.6  355.1 / 365.4 / 375.9  325.0 / 335.0 / 344.6
``u_window_gate``     3,392   347.2 / 353.7 / 366.4  350.3 / 358.2 / 371.4  324.6 / 332.2 / 344.5
``u_template_gate``   1,224   349.6 / 357.3 / 366.2  358.7 / 367.0 / 379.0  327.2 / 334.6 / 343.5
``u_sorter_gate``     1,183   350.3 / 356.4 / 361.2  351.8 / 358.6 / 365.1  327.5 / 334.2 / 339.9
``u_scorer_gate``     426     353.1 / 357.2 / 366.1  355.5 / 359.6 / 366.6  326.4 / 330.7 / 337.7
``u_suppress_gate``   407     351.5 / 356.5 / 365.2  352.8 / 357.7 / 367.1  326.0 / 331.1 / 341.1
``u_candidate_gate``  29      358.1 / 361.0 / 364.1  359.5 / 362.3 / 365.1  329.8 / 331.9 / 334.6
all registers         21,957  345.6 / 356.9 / 367.8  346.8 / 362.7 / 379.0  315.9 / 333.7 / 344.6
SRAM clock pins       16      290.2 / 334.6 / 353.8  290.1 / 325.6 / 359.5  256.3 / 295.9 / 329.9
====================  ======  =====================  =====================  =====================

The tree and global-route columns are estimates (placement and global-route wires), the last
is extracted. The branches' means lie within 4.3 ps of each other, and the skew over all registers of
``clk`` is 28.7 ps on the routed layout, against the budget of 66.7 ps.

Hold buffers
------------

``scripts/added_cells.py`` counts the cells that each stage adds, by kind, and classes each
hold buffer by the pin at the end of its chain. R09 had 8,184 hold buffers::

    hold buffers by endpoint                           count
    scan shift (SI)                                     6440
    register data (D)                                    628
    SRAM input                                           533
    logic                                                508
    input port                                            42
    mixed: logic, scan shift (SI)                         31
    mixed: SRAM input, logic                               2

Most came at the margin, not at a miss: routing found 27 hold misses, the worst at -0.3 ps,
and added 3,271 buffers to bring every path to the 10 ps hold margin. Two causes took the
largest classes.

* Shift paths. Of the hops between neighbours on one clock net, 9 in 6,221 needed a buffer,
  and of those between clock nets 5,400 in 15,580. The chains were stitched by location
  alone, so most neighbours sat on different leaves of the tree. They are now stitched group
  by group, the flops of one clock net in a row, in the same strips and serpentine. In R15,
  16,368 hops lie on one clock net and 5,304 between nets.
* SRAM inputs. The SRAM clock pins came 26 to 56 ps after the registers' mean, because each
  hung on a buffer fed from the net above its nearest leaf, with the long wire to the macro on
  that tree net. Each macro now gets a chain of buffers, one every 50 um, whose first buffer
  stands beside the tap, and the tap climbs the tree until the macro is 20 ps ahead of the
  registers' mean. R13 placed one buffer at the pin and delayed the feature input's registers
  on the tapped nets to 397 ps at global route, and R14's climb went a level too far for one
  macro (193.6 ps), so R15 keeps, of the taps tried, the one nearest the aim that is not later
  than the mean.

Added cells by kind (R15)::

    stage         synthesized   clock tree   hold   setup repair   electrical repair   port buffer   total
    placed             75,759            0      0          5,563                  74           344   81,740
    cts                75,664        1,900    728          5,013                  96           344   83,745
    final              75,664        1,900  2,707          5,013                  97           344   85,725

===========================  ==============  ==============
figure                       R09             R15
===========================  ==============  ==============
hold buffers                 8,184           2,707
on shift paths               6,440           1,809
on register data             628             625
on SRAM inputs               533             137
hold buffer area             495.4 um2       164.6 um2
cells, routed                91,682          85,709
cell area, routed            14,732.4 um2    14,468.9 um2
leakage at TT, recovered     134.9 uW        126.1 uW
setup at SS, recovered       +10.05 ps       +10.02 ps
hold at FF, recovered        +12.20 ps       +12.37 ps
===========================  ==============  ==============

The register data class (625) is functional paths held to the 10 ps margin and stays.

Leakage recovery (R15)
----------------------

``make recovery-record`` reads the routed and the recovered database with the same timer::

    database 8_route.odb
    cells 85709  RVT 69.5 %  LVT 16.1 %  SLVT 14.4 %
    standard-cell leakage  TT 206.7 uW  SS 1427.2 uW
    func   setup   18.03 /  156.70 ps  hold   31.63 /   12.55 ps (SS / FF)  pins over slew 0
    shift  setup  405.92 /  550.22 ps  hold   31.63 /   12.55 ps (SS / FF)  pins over slew 0
    database 8_recover.odb
    cells 85709  RVT 77.8 %  LVT 17.1 %  SLVT 5.1 %
    standard-cell leakage  TT 126.1 uW  SS 948.1 uW
    func   setup   10.02 /  150.22 ps  hold   30.04 /   12.37 ps (SS / FF)  pins over slew 0
    shift  setup  405.92 /  550.21 ps  hold   30.04 /   12.37 ps (SS / FF)  pins over slew 0

The recovery stage's rounds, with the leakage at TT saved per ps (nW/ps) of the weakest swap
kept and of the best refused::

    round     tried  undone    kept weakest kept best refused
    rest1     19920    5183   14737      0.00679          232
    rest2      4656    4656       0            -         16.1
    keep1       264       2     262       0.0106         1.45
    keep2        78      10      68       0.0132         1.45
    keep3         0       0       0            -         1.45

The stage swaps every cell whose slack allows in a round, so the ratio orders the undoing and
not the choice, and the rule of equal sensitivities is not where it stops. In the first round
swaps down to 0.007 nW/ps were kept while a candidate worth 232 nW/ps was refused, for lack
of slack on its path. The second round broke the margin and was undone whole. The keep loop's
rounds stopped on their 10 ps guard band with candidates of 1.45 nW/ps left. What stops the
stage is slack: the SS setup slack reached the 10 ps recovery margin (+10.02 ps).

What holds the cells below RVT after recovery, by unit, from ``make recovery-record`` on R18's
build (the same layout; its report is R15's line for line). LVT and SLVT cells::

    unit                      LVT    SLVT      unit                      LVT    SLVT
    u_array                 9,237   2,715      u_template_buffer         132     261
    clock tree cells        1,900       0      u_suppress                 93      56
    u_param_table             940     550      u_feature_in               82      36
    top level: rebuffers      815      43      u_sequencer                80      11
    u_sorter                  547     169      u_regs                     65      11
    u_window                  256     448      u_scorer                   49      24
    u_line_buffer             161      16      others                    293      55

The clock tree's 1,900 buffers are LVT by rule: the stage leaves clock cells and clock gates in
their flavour, so that the tree's latency and skew stay as built. Of the rest, seven in ten
are in the correlation array, whose processing elements' product and sum registers end the
worst paths at SS (``reports/recover_timing.rpt``: ten endpoints between +10.02 and +10.33
ps, nine of them ``u_array...u_pe.product`` or ``sum``, one ``u_template_buffer.ready``). The
parameter table, the sorter and the window hold most of the others; their paths were not read
one by one here. The last keep round (``keep3`` above) tried no swap: by
its estimate every remaining candidate, the best worth 1.45 nW/ps, would have taken its path
under the 10 ps guard band. The guard band, which is the setup margin, is therefore what
stops the stage, and not a lack of candidates.
