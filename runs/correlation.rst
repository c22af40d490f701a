Estimate against route
======================

Run closure signed off with hold and slew failing on the routed layout while its global route, three hours
earlier, had met both with margin. This record measures that error on closure's own databases, sets the
pre-route margins from it, and follows the change through the next full run (run release). The figures come
from ``make correlation`` (flow/correlation.tcl and flow/correlation.py): each endpoint's hold slack within
60 ps, by mode (``scan_en`` held low for func and high for shift), and every pin over 250 ps of slew, at SS and
at FF, once on the global route's estimate (the grt database, ``estimate_parasitics -global_routing``) and
once on the final database with its extracted SPEF, one corner to a session as the sign-off reads them.
Closure's figures below were taken on closure's databases with the same scripts before the target existed;
run with sign-off's own SPEF (which sets the cut resistances) in place of the flow's, they were the same to
0.01 ps.

Hold
----

The error is the routed slack minus the estimated slack of the same endpoint and mode, taken over the
endpoints that the estimate put between 0 and 12 ps, which is where hold repair leaves them.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 10 10 10 10

   * - closure, corner
     - endpoints
     - worst
     - 99.9th
     - 99th
     - 95th
     - median
     - routed < 0
   * - global route to routed, SS
     - 46
     - -4.76
     - -4.76
     - -4.76
     - -4.32
     - +9.21
     - 2
   * - global route to routed, FF
     - 3,487
     - -10.56
     - -9.82
     - -6.89
     - -3.59
     - -0.36
     - 31
   * - clock tree to routed, FF (0 to 10 ps at the tree)
     - 3,439
     - -11.68
     - -10.69
     - -6.31
     - -3.17
     - +1.74
     -
   * - clock tree to global route, FF (0 to 10 ps at the tree)
     - 3,439
     - -6.79
     - -6.53
     - -3.99
     - -1.64
     - +1.85
     -

All 31 FF endpoints that failed after routing had been repaired to between 3.2 and 7.2 ps at global route,
with a margin of 3 ps. The margin is now 10 ps at both the tree and global route: 10 ps is the 99.9th
percentile of the global-route error at FF rounded up (and above its worst, -9.82 ps among the 2,144
endpoints between 2 and 10 ps), so at most a few endpoints in a thousand of those that repair leaves at the
margin should end below zero, and the eco stage takes those. The tree uses the same margin so that global
route mends only what its own estimate moves (6.5 ps at the 99.9th percentile). One endpoint lies outside
the band and shows what the margin does not cover: ``scan_in[0]`` into ``u_array.g_row[2].g_col[7].u_mac
.acc_q[5]/SI`` read 16.95 ps at the estimate and -0.45 ps routed at SS (-3.1 ps in sign-off, whose port
clocking differs). An input port's hold path sees the whole change of the capturing flop's clock arrival,
while between two flops most of it cancels.

Slew
----

In closure every pin over 320 ps after routing (45 at FF) was a load of one net, ``net9388``: a BUFx24
(``place9388``, from placement repair) driving 160 AO21 inputs spread over 13 x 15 um, behind ``fill_bank``.
Its far loads read 240 ps at FF on the estimate and 344 ps routed (225 and 312 ps at SS): the driver's own
output slew was 17 ps, and the rest is the wire's resistance against the loads' capacitance. That is why FF
is worse than SS here: the FF Liberty gives the loads about a quarter more pin capacitance (83.5 to 108.6 fF
on this net, against 66.5 to 88.9 at SS), while a BUFx24 has strength to spare at either corner, so only the
RC part counts and it grows with the load. The flow's placement repair saw only SS (libraries.tcl), and none
of its stages limited fanout. Of the 287 pins over 270 ps routed at FF, all were on ten nets of 52 to 160
loads driven by placement repair buffers; no net of 51 loads or fewer reached 270 ps.

The flow now loads both corners at placement, and its repair works to a fanout of 40 (flow/repair_limits.tcl,
its own limit, outside the sign-off constraints) at placement, after the tree and at global route. At the
closing layout 532 nets had more than 40 loads. The fanout repair splits a net with small buffers, so a
split net's slew is set by its driver and follows the estimate closely: closure's scan-enable leaves, already
split that way, read 257 ps both estimated and routed at SS.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12

   * - far loads of net9388's logic
     - closure, estimate
     - closure, routed
     - release, estimate
     - release, routed
   * - ``_071374_/A1``, FF
     - 240.0 (160 loads)
     - 343.7
     - 20.2 (10 loads)
     - 21.6
   * - ``_070103_/A1``, FF
     - 229.0 (160 loads)
     - 330.3
     - 133.3 (40 loads)
     - 150.0
   * - ``_071374_/A1``, SS
     - 224.8 (160 loads)
     - 311.7
     - 28.0 (10 loads)
     - 29.2
   * - ``_070103_/A1``, SS
     - 215.9 (160 loads)
     - 300.5
     - 224.9 (40 loads)
     - 238.1

In run release ``net9388`` keeps 10 of the loads, and the rest hang on fanout buffers; slews are in ps.

The split came with a cost at placement: the first fanout trees were strings of BUFx2 at 40 loads, and the
reset tree from ``u_core_reset`` to the layout table put the placed design at -191.6 ps (ideal clocks), which
repair after the tree took back to +5.0 ps. At global route the setup repair then stopped with
``GRT-0229`` (an edge usage of 65,535, an underflow in the incremental route) after 747 iterations; with
buffer removal left out of that repair (``-skip_buffer_removal``) it finished at +2.4 ps and hold repair
followed.

Global route of run release
---------------------------

Judged at global route before detailed routing started (commit ae3ca63): no overflow (25.1% of the resources
used), setup +5.4 ps, hold +9.6 ps against the 10 ps margin, no slew or capacitance violator at SS or FF, and
two fanout violators of the flow's own limit (56 and 55 loads). Hold buffers: 1,624 at the tree and 472 at
global route, 2,096 in all against closure's 2,705 + 372 = 3,077 at 3 ps margins; the tree repaired 3,630
endpoints. At SS 2,249 scan-enable pins read over 250 ps on the estimate (worst 271.9 ps), all on split nets.

Routed layout of run release
----------------------------

``make correlation`` on run release's global route and final layout (after its eco stage, commit 2f5e0d4):

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 10 10 10 10

   * - release, corner
     - endpoints
     - worst
     - 99.9th
     - 99th
     - 95th
     - median
     - routed < 0
   * - global route to routed, SS
     - 10
     - +0.04
     - +0.04
     - +0.04
     - +0.04
     - +14.82
     - 0
   * - global route to routed, FF
     - 728
     - -5.22
     - -5.22
     - -4.35
     - -2.82
     - -0.29
     - 0

With every repaired endpoint at 10 ps or more, the worst FF error among them, 5.2 ps, left them all positive.
Before the eco stage the routed layout had six hold misses, the worst -3.6 ps at FF on the same port path as in
closure, ``scan_in[0]`` into ``u_array.g_row[2].g_col[7].u_mac.acc_q[5]/SI``, whose flop is clocked 37 ps after
the mean arrival that the port's budget counts from; the eco stage repaired them, and the final report's worst
hold slack is +1.2 ps. Slew, routed: worst 293.7 ps at SS and 265.7 ps at FF, none over 320 ps
(in closure 311.7 and 343.7 ps); 1,728 pins over 250 ps at SS and 20 at FF, all on split nets.

The estimate's error on setup was the other way: global route read +5.4 ps and the routed layout -24.8 ps,
on seven endpoints behind a string of four fanout buffers (Release run, The eco stage). The fanout repair's
small buffers trade the wire error of a long net for the driver error of a chain of weak stages.
