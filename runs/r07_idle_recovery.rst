Idle power, leakage recovery and RTL freeze
===========================================

Idle power (R07)
----------------

The first ``make idle-power`` ran on R04's layout (the flow of commit 27c2c1e, rebuilt at
f0faf23). It recorded the routed netlist's activity over the bench's idle window (5,998 cycles)
and over eight passes of the workload (4,608 cycles), and gave the power at TT with the
extracted parasitics::

    window   start ns    end ns  cycles  nets %  pins %   seq mW  comb mW  clock mW  cells mW  macro mW
    idle         1402      5397    5998   100.0   100.0    3.014    0.040     9.972    13.026    66.622
    load       200639    203708    4608   100.0   100.0   15.831   12.744    25.120    53.695    66.692
    idle to load 24.26% (limit 15.0%)
    IDLE FAIL: idle is 24.26% of full load, above 15.0%

The idle clock power came from about 400 leaf buffers of the ungated branch of ``clk``, each
near 24 uW. Of the sinks on that branch, 2,742 belonged to the parameter table: 1,446
free-running flip-flops (decoded index registers, slice and output registers, valid bits) and
the clock pins of 1,296 gates that synthesis inferred for its write enables. Every other
ungated unit had a few hundred. The table got an eighth root gate (commit 51ae113), woken with
the scorer and by a register access, and idle standard-cell power on the next layout fell to
3.1 mW.

Placement repair and leakage recovery (R08, R09)
------------------------------------------------

Two flow changes came with it. Setup repair at placement (commit e724eae) takes the placed
worst slack from -249 ps to +20.5 ps, inside the -33 ps working target, and the leakage
recovery stage between routing and fill swaps cells to higher threshold voltages.

R08 (commit 29bd85e) recovered down to the 5 ps repair margin. A whole sign-off run of it was
stopped after 23 checks, because two of them failed on the recovery::

    FAIL  electrical  fail slew/func/SS: 2 pins over; worst hold12643/Y 0.3661 ns (at most 0.32), hold15046/Y 0.3584 ns
    FAIL  slack       fail setup/func/SS: -3.8e-05 ns (at least 0), u_line_buffer.g_slot[5].u_sram.u_macro/rd_out[5]
                      to u_line_buffer.read_data[5]$_DFFE_PP_/D; 1 of 49492 endpoints miss

The flow's own timing had that path at +5.0 ps. Recovery now stops at 10 ps of setup slack
and undoes any swap that puts a pin over the slew limit (commits 2606911 and 06bcef9). R09 is
the layout of commit 06bcef9, and the recovery stage's report of it reads:

================  ===============  ===============
figure            before recovery  after recovery
================  ===============  ===============
RVT cells         73.0 %           78.8 %
LVT cells         16.5 %           14.4 %
SLVT cells        10.5 %           6.8 %
leakage at TT     163.4 uW         134.9 uW
setup at SS       +13.01 ps        +10.05 ps
setup at FF       +158.44 ps       +153.45 ps
hold at SS        +29.82 ps        +31.69 ps
hold at FF        +12.20 ps        +12.20 ps
pins over slew    0                0
================  ===============  ===============

Leakage is the sum of the cells' state-independent leakage in the TT Liberty, macros left
out. Most cells were RVT from synthesis already, so recovery saves 17%. The rounds, from the
stage's report::

    round     tried  undone    kept
    rest1     17278   10615    6663
    rest2      2348     485    1863
    rest3         4       2       2
    keep1        95       0      95
    keep2        18       2      16

The first round undid most of its swaps on paths that fell below the margin. The keep loop
(``u_suppress``) came last, with its 10 ps guard band.

R09's routed layout has no router violation and no overflow, 91,682 cells and 64.33%
utilization. The project's clock skew budget of 10% of the period is missed: 69.5 ps over the
21,957 registers of ``clk`` against 66.7 ps. The earliest registers are five bits of the
parameter table (211 ps) and the feature input's write data (214 ps), the latest are in the
suppression unit (281 ps), and 98% of the registers lie within 40 ps of each other. At the
clock tree stage, on estimated wires, the skew was 33.9 ps. Timing is met with it, and it is
listed in ``signoff/pending``.

Idle power of the frozen RTL (R10)
----------------------------------

``make idle-power`` on R09's layout, with the parameter table behind its own gate::

    window   start ns    end ns  cycles  nets %  pins %   seq mW  comb mW  clock mW  cells mW  macro mW
    idle         1402      5397    5998   100.0   100.0    0.355    0.021     2.688     3.064    66.622
    load       200639    203708    4608   100.0   100.0   13.457   12.336    17.909    43.702    66.695
    idle to load 7.01% (limit 15.0%)
    IDLE PASS

===========================  ========  ========
figure                       R07       R10
===========================  ========  ========
idle standard cells          13.03 mW  3.06 mW
full-load standard cells     53.70 mW  43.70 mW
idle to load                 24.26 %   7.01 %
===========================  ========  ========

Full-load power fell too, because the table's clock now stops while the scorer waits for the
array between drains. The netlist runs have zero delay, so glitches are not counted, which
lowers the load figure more than the idle one. The SRAM macros draw the same 66.6 mW in both
windows by their Liberty, and they are not part of the ratio. The netlist run of the load
window took 50 minutes beside a sign-off run.

Whole sign-off with the record (R11)
------------------------------------

``signoff run signoff/tcd.toml --record`` on R09's layout took 70 minutes beside the idle power
run of R10. It passed 27 checks and wrote ``runs/signoff.csv``::

    PASS  slack        45 of 45 items passed
    PASS  electrical   13 of 13 items passed
    PASS  power        4 of 4 items passed        (172.1 mW at TT on the workload)
    PASS  ir           2 of 2 items passed        (1.21 % on VDD, 1.15 % on VSS)
    PASS  mutants      2 of 2 items passed        (86.7 % of 30, 95 % of 20 in control)
    ERROR routing      5 of 6 items passed
          error rules: openroad exited with -9: ...
    FAIL  record       fail pending/*: nothing fails under the pending row tcd:record: remove the row
    figures: ... power_mw=172.15 period_ns=0.66667 setup_slack_ns=0.011359 hold_slack_ns=0.011415 ...

The routing check's rule run was killed (exit -9) while the netlist simulation of R10 held
memory beside it. Run again alone on the same layout with ``--only routing --record``, it
passed (6 of 6, 630 s) and renewed its one figure, ``wire_length_um`` (581,123). The row
``tcd:record`` was removed from ``signoff/pending``, since the record now exists. No whole run
has followed these two changes, so no single run has given SIGNOFF PASS yet, and the
project's own clock skew budget is missed in any case.

Mutants after the bias case (R12)
---------------------------------

R11's mutant check caught 26 of 30 mutants (86.7%). One survivor inverted bit 5 of template
73's bias in the scorer read, and the score run used templates 0 to 7 only. The score run now
ends with a frame in which every template is a candidate at one position, at shift 0 and with
an unsaturated score (commit c26dafc). ``signoff run --only lock,design,bench,coverage,mutants``
on that commit::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed       (99.652 % of lines, 98.92 % of branches)
    PASS  mutants      2 of 2 items passed       (27 of 30 caught, 90 %; 19 of 20 in control, 95 %)

The three survivors of the first draw and the one of the control draw are discussed in
``tb/README.rst``, section Limits. One of them, in the template buffer's look-ahead, has no
test and no explanation yet.
