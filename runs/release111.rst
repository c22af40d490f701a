Release 1.1.1 run
=================

Release 1.1.1 is release 1.1's layout with a bench that reaches every branch that a stimulus at the ports can
reach. Times are UTC, on 2026-12-22.

The bench
---------

Release 1.1's own bench left three branches uncovered, 361 of 364 (99.18%, goal 99.2):

=============================== ===========================================================================
Branch                          What reaches it
=============================== ===========================================================================
``ntd_lat_in``, line 178, then  a lane entry moves from the second entry to the head with its age saturated
``ntd_lat_in``, line 185, then  a lane entry waits at the head with its age saturated
``ntd_seq``, line 375, then     a gather start while a second queued wave is the next candidate
=============================== ===========================================================================

The NTD interface now states that ``TURNAROUND`` saturates at 65,535 (section Registers). The turnaround run ends
with the generated case ``held``: after a first wave, the single beats of two one-texel waves of the same
material are sent while no wave gathers, so that one fills the heads of the four lane buffers and the other the
entries behind them, and both commands are held back for 66,000 cycles. Each wave must give its correct result
and read ``TURNAROUND`` as 0x0000FFFF::

   wave 1: last beat at edge 34682, held 66003 cycles before wave 1's command, 66009 cycles from beat to first products, TURNAROUND 0x0000ffff
   wave 2: last beat at edge 34683, held 66002 cycles before wave 1's command, 69176 cycles from beat to first products, TURNAROUND 0x0000ffff

Wave 1's figure comes from an entry that aged at the head, and wave 2's from one that aged behind it and then
moved up. One wave of two beats would not do, since its head entry is its first beat, whose age never reaches
the register. The turnaround run now takes 107,653 cycles (1.0 s in Verilator), and the twelve runs together
about 4.4 s.

Each half was seen to fail on a copy of the RTL, patched outside the repository and not committed:

========================================= ==============================================================================================================
Copy                                      Turnaround run
========================================= ==============================================================================================================
age wraps when it moves to the head       ``wave 2: 69176 cycles from its last beat to its first products, TURNAROUND reads 0x00000c64, expected 0x0000ffff``
age wraps at the head                     ``wave 1: 66009 cycles from its last beat to its first products, TURNAROUND reads 0x000001d9, expected 0x0000ffff``
========================================= ==============================================================================================================

The third branch cannot be reached (NTD design review, item V8, by a cycle-by-cycle argument that is not a
formal proof). Its condition was removed from the RTL in d88a0a8, which ``make outputs_equal`` showed equal to
release 1.1's RTL at all 873,328 edges of the twelve runs, and put back in ee7c26b after run seq-trial (below).

``signoff run signoff/ntd.toml --only lock,design,bench,coverage,mutants`` at ee7c26b (run bench-111): lines 862
of 862, branches 363 of 364 (99.73%), the one left at ``ntd_seq.sv:375``. Mutants: see Run rel111.

Run seq-trial
-------------

``make grt`` at eight threads in a clone of 85a08a6 with the removal applied (committed later as d88a0a8),
06:37 to 07:00, stopped in global route. Synthesis gave 60,145 cells (release 1.1: 60,154), and every stage
from placement on differs. The tree stage's SRAM tap search found one candidate, where rel11c's found two::

   cts: register mean arrival at FF 266.7 ps, SRAM tap target 194.7 ps, 1 buffers
   cts: u_tile1.u_macro from clknet_0_core_clk at 42.4 ps, 21.7 um away

The register trees hung below the tree builder's delay buffers on both halves, so only the root buffer
remained, and every SRAM clock came 21 ps earlier than in rel11c (``clknet_1_1_0_core_clk`` at 63.4 ps). The
stage's hold repair then started from worse and ran to the end:

============================== ===================== ==========================
Tree stage                     seq-trial             rel11c (release 1.1)
============================== ===================== ==========================
Delay buffers of the builder   29                    34
SRAM tap candidates            1                     2
Hold before repair             -119.9 ps, 3,811      -57.3 ps, 3,147
Hold buffers                   6,456 (+3.0% area)    3, then RSZ-0064 with -12.9 ps left
Setup after the stage          -62.5 ps              0.0 ps
Cells after the stage          71,304                69,352
============================== ===================== ==========================

The worst hold path before repair ran from ``u_tile1``'s read data into the staging
(``u_stage.g_buf[0].g_row[1].g_quarter[3].quarter_q[5]``), with the SRAM clocked from the root buffer and the
staging through two delay buffers, its clock gate and three gated-tree levels (read on the stage's tree
database outside the flow). 6,456 hold buffers at the tree alone exceed the project's goal of 2,096, and the
cause is design review item V7, the tap search, which this release does not change. The RTL went back to
release 1.1's, and the branch stays open.

Run rel111
----------

``make signoff`` in a clean clone of ee7c26b, ``build/`` empty, eight threads, 07:00:54 to 10:30:52, exit 0.
Global route equal to rel11c's (+15.1 ps); detailed route 07:25 to 09:30 with rel11c's fourteen violation counts
(17,047 to 0); the eco stage's report equal to rel11c's. Sign-off: SIGNOFF PASS, 29 passed. Final database equal
to rel11c's by content (177,336 instances, 71,849 nets, pin shapes; a script outside the repository), GDS equal
but for 182 date records. The release bars were not run.
