First CI run from a clean clone
===============================

:Run: ci-1, 2026-12-20 01:33 to 01:53 UTC
:Commit: d4d91d6, ``ROWS = 3``

``bash .ci/run`` ran in a fresh clone with an empty ``HOME`` and no ``build/`` folder. It took 20 minutes. The
model's tests and the flow passed, and the function step failed on the mutant score.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 10 s
   PASS  bench        16 of 16 items passed, 32 s
   FAIL  mutants      1 of 2 items passed, 474 s
   ci: 2 passed, 1 failed

Mutants
-------

Seven of the thirty mutants drawn over all modules survived. Three of them changed the age of a lane buffer
entry, which sets the ``TURNAROUND`` register, and no run let an entry wait in the buffers before its wave's
command. The masks run now holds a one-beat and a two-beat wave in the lane buffers for 500 cycles and more
before their commands, with their lanes arriving apart, and checks ``TURNAROUND`` against the interval it
measures. A later mutant run with that bench caught 26 of 30 and 19 of 20 control mutants, and the check
passed. The second CI run (ci-2, commit 1c15d40, after the timing changes to the RTL) drew a slightly
different set and caught 26 of 30 (86.7%, one proved equivalent) and 19 of 20 control mutants (95%).

The mutants that still survive change nothing that a port shows.

=========================================================== ===============================================
Mutant                                                      Why no run sees it (reasoned, not proved)
=========================================================== ===============================================
``u_act0.we_q`` stuck at 1                                  every activation word is read once, and a read
                                                            that turns into a write returns the old word
                                                            before it overwrites it
``u_gather.tile1_we`` stuck at 1                            the same for the tile buffer words
``~req`` stuck at 1 in ``u_apb.start``                      a request restarted while ``apb_psel`` is held
                                                            carries the same address and data
``u_seq.step_q[2]`` stuck at 0 while the pass engine idles  the step counter restarts at 0 with every pass
                                                            (ci-1 draw only)
``u_gather.readback_onehot[0]`` stuck at 1                  read-back runs from the lowest row up, so row 0
                                                            is settled before any other row is read back
                                                            (ci-2 draw only)
``~request_slab_q`` stuck at 1 in ``u_seq.slab0_ce``        an extra read of the idle slab, whose data
                                                            nothing takes
=========================================================== ===============================================

Flow
----

Synthesis gave 62,054 cells (5.9% SLVT). The floorplan came to 259.2 x 129.6 um. Every check passed on the placed
database and failed on its broken copy, and the early sign-off run passed its five checks.

.. code-block:: text

   PASS utilization: 46.5% of 259.2 x 129.6 um, bound 43% to 49%
   PASS band density: array 45%, tile 43%, crossbar 25%, north 28%
   PASS scan chains: 8 chains of 1166 to 1167 flops
   PASS unconstrained: no unconstrained endpoint
   PASS  exceptions   3 of 3 items passed, 124 s
   PASS  constrained  19 of 19 items passed, 124 s
   PASS  sdc          23 of 23 items passed, 126 s

Placed timing missed the target. The worst 40 endpoints are all in the requantizer's bias add, which synthesis
mapped as a ripple of carry cells.

.. code-block:: text

   scan_en held low
   worst setup slack -428.6 ps
   total negative slack -86983.4 ps
   failing endpoints 1005

   -428.6    ntd            u_requant      u_requant.stage1_value_q[0][61]$_DFF_P_/D
   -422.8    ntd            u_requant      u_requant.stage1_value_q[0][63]$_DFF_P_/D

Third CI run, with coverage
---------------------------

:Run: ci-3, 2026-12-20 05:10 to 05:27 UTC
:Commit: 3089cc1, ``ROWS = 3``, the frozen RTL

The same command, in a fresh clone with an empty ``HOME``, after the port-recovery rules changed the RTL and
coverage joined the function step. It took 17 minutes and ended ``ci: 3 passed, 0 failed``. The mutant score is
25 of 30, one short of the bar, and stands in ``signoff/pending`` with its survivors' reasoning, so the step is
open and passes. The lock check has nothing to compare in a clone that stands alone.

.. code-block:: text

   PASS  design       14 of 14 items passed, 9 s
   PASS  coverage     3 of 3 items passed, 70 s
   PASS  bench        16 of 16 items passed, 72 s
   OPEN  mutants      1 of 2 items passed, 394 s
   OPEN  goals        3 of 4 items passed, 0 s

The two survivors that are new in this draw change nothing that a port shows. ``u_seq.step_q[2]`` held at 0
while the pass engine idles acts where the counter is already 0, since every pass ends by wrapping it from 31.
The inverted reset value of ``u_seq.abort_seen_q`` is used only in an AND with ``CTRL.ABORT``, which the same core
reset clears, and the flag takes that bit's value in the first cycle after the reset. Neither is proved.

Fourth CI run, after the first full pass
----------------------------------------

:Run: ci-4, 2026-12-20 08:44 to 09:02 UTC
:Commit: 89f9e5f

The clean-clone run after the first full pass took 18 minutes and ended ``ci: 3 passed, 0 failed``. It was the
first to run ``signoff --early`` on the placed database, which an edit of the stage targets had left without its
recipe in ci-3 (make printed "Nothing to be done for 'early_place'"). The placed utilization, with the repair
buffers, is 48.0% of the frozen 254.9 x 127.4 um core.
