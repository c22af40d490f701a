Release run
===========

Run closure ended SIGNOFF FAIL on hold and slew, both measured on the routed database without the ECO, whose
route had stopped with ``DRT-1231``. This pass measured the error of the pre-route estimate on closure's own
databases (Estimate against route), set the margins from it, made the eco stage finish, and took one full run
from a clean clone of a committed commit, ``release``. Times are UTC on 2026-12-20, at eight threads unless
stated otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 12 30 44

   * - Run
     - Start
     - Tree
     - Purpose
   * - corr-closure
     - 16:34
     - closure's databases, dfc4009's scripts
     - hold slack by endpoint and slew by pin, estimated at global route and extracted after routing, at SS
       and FF (Estimate against route)
   * - eco-nbr
     - 16:40
     - closure's routed database, 09e06ac's eco stage without the fanout cap
     - the closing ECO again, with the nets of cells beside each new cell also routed again
   * - mut-own
     - 16:48
     - 09e06ac with the access bench left out of a scratch copy of the configuration
     - the mutants that a release counts: the design's own bench alone
   * - release-grt1
     - 16:43
     - 09e06ac, clean clone
     - the new margins, judged at global route; stopped there with ``GRT-0229``
   * - eco-win1 to eco-win5
     - 17:40
     - closure's ECO repair (137 cells) before its route, cut to windows of 30 x 15 to 35 um, 2 or 4 threads
     - ``DRT-1231`` and the ECO route's violations where each takes minutes
   * - release
     - 17:09
     - ae3ca63 (global route), then 31258bc, then 2f5e0d4 (eco stage and after), clean clone
     - the run of record

Margins (run release-grt1)
--------------------------

The hold margin at the tree and at global route rose from 3 to 10 ps, placement repair now sees SS and FF, and
the flow's repair works to a fanout of 40 (Estimate against route, for the figures behind each). The placed
design read -191.6 ps (ideal clocks): the fanout repair had strung BUFx2 buffers of 40 loads along the reset
tree from ``u_core_reset`` to the layout table. Repair after the tree took it to +5.0 ps. At global route,
setup repair then stopped after 747 iterations::

   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (59, 41) usage=65535 limit=3400

A usage of 65,535 is an unsigned count gone below zero in the incremental route. Setup repair at global route
now leaves the buffers in place (``-skip_buffer_removal``), since they are there for fanout and slew; the
stage then finished (commit ae3ca63), and the run went on from the same clock-tree database.

Global route, judged before detailed routing: no overflow (25.1% of the resources), setup +5.4 ps, hold
+9.6 ps against the 10 ps margin, no slew or capacitance violator at SS or FF, two fanout violators of the
flow's own limit (56 and 55 loads). The tree repaired 3,630 endpoints with 1,624 hold buffers, and global
route 647 with 472.

Detailed route
--------------

107 minutes, from 17:24 to 19:11, peak 30.2 GB: 21,698, 2,897, 1,885, 31, 3, 3 and 0 violations over seven
iterations of 24.5, 32.7, 20.8, 11.9, 2.4, 1.1 and 8.6 minutes, against closure's 102 minutes and 21,706
violations after the first iteration.

The eco stage
-------------

On the routed layout's own extraction the eco stage read::

   routed   setup -24.8 ps (scan_en low), tns -74.9 ps, hold -3.6 ps, slew, capacitance and fanout violators 2

Setup, which global route had put at +5.4 ps, failed by 24.8 ps on seven endpoints, all from ``ctrl_step[0]``
to the array's activation registers through four fanout buffers in a row (BUFx2 at 29, 40 and 32 loads; the
last took 153 ps routed). The two violators are the flow's own fanout limit. The repair changed 14 cells and 26
nets.

Its first route reached 522 violations after the first iteration, 338 of them (138 on M1, about 200 on M2)
between the clock trees' root nets or gated clocks and the M1 and M2 rails, with the same 138 on M1 as in
closure's ECO and in eco-nbr. Each of those nets carries the tree's non-default rule of double spacing, and the
router could mend none of them (the count stood through the second iteration in all three runs), although its
first route had passed the same wires. The router's own check on the routed database, for two of the places,
found nothing with or without the rule. The eco stage now drops the non-default rule from the 87 nets that
carry it before routing, keeping their wires; the next route's first iteration had 195 violations, none on M1
and 5 M2 spacing violations, in 11.4 minutes against 20.3.
