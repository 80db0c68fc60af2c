RTL checks: bench, coverage and mutants
=======================================

The sign-off command's function checks ran on the RTL at commit 22ee514 (run R03), with the
twelve runs of the testbench:

=============  ======================================================================
check          result
=============  ======================================================================
bench          16 of 16 items, all twelve runs end in BENCH PASS (about 21 s together)
coverage       3 of 3 items, at least 90% of lines and branches
mutants        29 of 30 over all modules and 19 of 20 in control logic caught
=============  ======================================================================

The first mutant run (on f76b14b) left seven survivors within the bars. Five got better tests:
the ring run now writes every BIAS and SCORE word twice with distinct values and reads them
back (a write enable stuck on, an inverted field select, an inverted bit of the shift table's
address), and the stall run holds det_tready low until backpressure stops a pass at its last
element (one PE's first product, and the tlast of a word queued behind a held row end).

Two survivors remain, and no test can catch them. The template input reads set_count only when
a grant loads it, so a wrong bit in the flush branch is overwritten before use. The bridge's
"request seen low since reset" flag is set from the second cycle after reset either way, since
the request synchronizer is cleared by the same reset. tb/README.rst gives both in full.

The workload run printed ``FIGURE group_cycles 576`` against the goal of 612.
