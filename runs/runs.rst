Runs
====

Every run that decided something. Slack is at SS in the functional mode with 5% derates and the
constraints' uncertainties, hold at FF; "placed" figures come from placement without timing
repair. Cell area is of standard cells without taps and fill.

=====  ========  ==============================  =================  ========  =========  ========  ========  =====  ===========
run    commit    what                            stage reached      WNS ps    TNS ps     hold ps   overflow  DRC    area um2
=====  ========  ==============================  =================  ========  =========  ========  ========  =====  ===========
R01    b8847e7   first synthesis at R = 8        placement          -228.8    -7,114     -3.6      n/a       n/a    11,849
R02    b8847e7   first placement at R = 9        placement          -211.0    -2,224     -7.5      n/a       n/a    12,860
R03    22ee514   bench, coverage, mutants        RTL                n/a       n/a        n/a       n/a       n/a    n/a
R04    27c2c1e   routed layout                   GDS                +12.8     0          +11.9     0         0      14,710
R05    5a9a1e0   whole sign-off                  GDS                +11.0     0          +12.0     0         0      14,781
R06    27c2c1e   sign-off rerun of R05's misses  GDS                +12.8     0          +11.9     0         0      14,710
R07    f0faf23   idle power of R04's layout      GDS                n/a       n/a        n/a       n/a       n/a    n/a
R08    29bd85e   recovery to 5 ps, sign-off      GDS                +5.0      0          +12.2     0         0      14,732
R09    06bcef9   routed, recovered to 10 ps      GDS                +10.1     0          +12.2     0         0      14,732
R10    06bcef9   idle power of R09's layout      GDS                n/a       n/a        n/a       n/a       n/a    n/a
R11    06bcef9   whole sign-off, recorded        GDS                +11.4     0          +11.4     0         0      14,732
R12    c26dafc   bench, coverage, mutants        RTL                n/a       n/a        n/a       n/a       n/a    n/a
R13    (tree)    1.5:1 die, chains by clock net  GDS                +10.2     0          +12.7     0         0      n/a
R14    (tree)    SRAM clock chains               GDS                +10.1     0          +10.2     0         0      14,326
R15    7b566cf   SRAM tap no later than mean     GDS                +10.0     0          +12.4     0         0      14,469
R16    3f243c6   make signoff, clean, recorded   GDS                +10.9     0          +12.2     0         0      14,469
R17    928cc2b   release run on R16, cut off     GDS                n/a       n/a        n/a       n/a       n/a    n/a
R18    356ee8b   make signoff, clean, recorded   GDS                +10.9     0          +12.2     0         0      14,469
R19    356ee8b   release run on R18              GDS                +10.9     0          +12.2     0         0      14,469
R20    efe2482   tcd_1g6: present flow at 625    GDS                +4.6      0          +13.4     0         0      n/a
R21    f8b1b9c   tcd_1g6: margin 10, pins        GDS                +12.2     0          +12.5     0         0      14,712
R22    1c4d206   tcd_1g6: make signoff, clean    GDS                +12.2     0          +12.5     0         0      14,712
R23    1c4d206   tcd_1g6: release run, cut off   GDS                n/a       n/a        n/a       n/a       n/a    n/a
R24    324ee44   tcd_1g6: signoff, release       GDS                +12.2     0          +12.5     0         0      14,712
R25    324ee44   tcd: make signoff, clean        GDS                +10.9     0          +12.2     0         0      14,469
R26    2a8d2f5   tcd_eco1: ECO on tcd            GDS                +6.65     0          +10.63    n/a       0      n/a
R27    2a8d2f5   tcd_1g6_eco1: ECO on tcd_1g6    GDS                +7.04     0          +12.69    n/a       0      n/a
R28    2a8d2f5   ECO levels: partial sign-off    GDS                +11.5     0          +10.2     n/a       0      n/a
R29    d274dc1   tcd_1g6_eco1: make signoff      GDS                +5.0      0          +12.5     n/a       0      14,739
R30    9351f8f   tcd_1g6: idle power at 625 ps   GDS                n/a       n/a        n/a       n/a       n/a    n/a
R31    8e91c80   tcd_eco1: make signoff, rec.    GDS                +11.5     0          +10.2     n/a       0      14,487
R32    8e91c80   tcd_eco1: release run, killed   GDS                n/a       n/a        n/a       n/a       n/a    n/a
R33    8e91c80   tcd_1g6_eco1: signoff, release  GDS                +5.0      0          +12.5     n/a       0      14,739
R34    1c95968   tcd_eco1: signoff, release      GDS                +11.5     0          +10.2     n/a       0      14,487
R35    4f503cb   tcd_eco1: scoped hold, trial    GDS                +11.1     0          +10.2     n/a       0      n/a
R36    4f503cb   tcd_1g6_eco1: scoped hold, tr.  GDS                +12.2     0          +12.5     n/a       0      n/a
=====  ========  ==============================  =================  ========  =========  ========  ========  =====  ===========

R01 ran on the RTL just before its first commit, and R02 on b8847e7 itself. The records:
r01_first_synthesis.rst (R01, R02's count and outline), r02_placed_timing.rst (R02 and the RTL
fixes), r03_function.rst (R03), r05_signoff.rst (R04 to R06), r07_idle_recovery.rst (R07 to R12),
r13_closure.rst (R13 to R15), r16_release.rst (R16 to R19), r20_grade_1g6.rst (R20 to R25, the
1.6 GHz grade ``tcd_1g6`` and the rebuilt ``tcd``), r26_eco1.rst (R26 to R36, functional ECO 1, the grade's idle ratio at 625 ps, and the ECO levels'
sign-off and release runs).
R26's and R27's slacks are the flow's own extraction after the ECO's routing stage (R26's WNS is
the keep loop's previous-overlap bit), R28's row gives ``tcd_eco1``'s partial sign-off figures, and from R29 on the rows give the sign-off
command's. R13 and R14 were built from the working tree on the way to
commit 7b566cf, with the flow differences that their record gives. The sign-off command's
slack and electrical checks passed on R15 (setup +10.9 ps, hold +12.2 ps).
From R08 on, "placed" timing is after setup repair at placement (+20.5 ps), and WNS and hold
are the flow's own extracted figures after leakage recovery, except R11's, which are the
sign-off command's, and so are R16's, R18's and R19's, R20's (its partial sign-off of slack
and electrical checks), R21's (the same partial checks), R22's, R24's and R25's. R21's cell area is R22's,
whose layout is R21's byte for byte; R20's was not measured.
