Release 1.1: power and margin
=============================

Release 1.0 drew 57.35 mW on the sign-off workload (run release). ``make power_classes`` splits that figure by
class from the sign-off's own power report (``power/instances.tsv``) and the final database, and the split is
kept in ``power_release.txt``. The SRAM models take 31.4 mW, of which 12.4 mW is the power that the limits state
for them. Of the 26.0 mW left, the clock network took 10.3 mW (1,370 tree buffers 8.9 mW, 790 dummy loads
1.4 mW) and the registers 10.1 mW, of which 8.6 mW went to the 5,858 registers on the free-running clock. The
3,437 gated registers took 2.0 mW, and the 1,536 of ``u_stage`` only 0.05 mW.

Two changes follow from that split: a tree planned for its power, and clock gates on the registers that load
only now and then. The figures below are from the runs named in the runs table.

Planned tree (tree-plan)
------------------------

The tree alone was built on release 1.0's placement, and its clock power measured at TT with the sign-off
workload's activity applied by name (``report_power``, parasitics estimated from placement). The measure gave
10.3 mW on release 1.0's own tree, as the sign-off did.

================================ ============= =========== =============== ===================
Tree                             Tree buffers  Dummy loads Clock power     Skew at TT
================================ ============= =========== =============== ===================
release 1.0 (stock clustering)   1,349         790         10.3 mW         116 ps
no dummy loads                   1,333         0           8.3 mW          95 ps
leaves of 24 within 40 um        891           0           5.9 mW          82 ps
leaves of 32 within 50 um        796           0           5.3 mW          96 ps
================================ ============= =========== =============== ===================

Leaves of up to 24 sinks within 40 um were taken, for the lower skew. Through global route on release 1.0's
netlist (plan-grt) the tree held its insertion (mean 329 ps at SS, as before) and its port groups (at most 29 ps
from the mean, against 44.45), setup closed at +5.2 ps and hold at +9.9 ps against the 10 ps margin, and the
database held 73,038 cells (74,756 before) with 4,920 hold buffers (5,383). The repair's own log counted 2,311
and 363 insertions of hold buffers where release 1.0's counted 1,624 and 472; the log counts insertion steps, not
cells, and the database count is the one that the cells and power see.

Clock gating
------------

Clock gates on the enabled registers of ``u_lat_in``, ``u_gather``, ``u_regs``, ``u_requant`` and ``u_result``
(NTD specification, section Scan and clock gating) took 4,057 registers off the free-running clock, leaving
1,797 there. Registers under a gate whose enable equals their load condition lost their enable multiplexers,
and synthesis fell from 61,053 to 57,668 cells. The locked bench passes on the RTL, coverage stays at 100% of
lines with the same three branches uncovered (99.18% of 364, against 99.21% of 382), and the mutants with the
access bench are 93.3% and 100%. ``make outputs_equal`` ran release 1.0's RTL beside the new RTL under the
bench's twelve runs and found every output equal at every edge of both clocks (873,328 edges compared); its twin
fails on a copy with one ``res_data`` bit inverted while ``res_valid`` is low.

Gated tree (gate-tree)
----------------------

The first run of the gated netlist (commit b613c30) was stopped at global route. At the tree the register mean
rose from 329 to 429 ps at SS, and the latent and result port groups lay 45.1 and 61.7 ps from the mean. Each
gated branch held within a few ps, but the tree builder, which treats the gates as macro sinks, had left their
branches' means between 344 and 478 ps, and delayed the free-running tree to match the latest.

=============================================== ========== ============ ============ ===========
Tree on the gated netlist                       Mean (SS)  Latent group Result group Branches
=============================================== ========== ============ ============ ===========
as built                                        428.7 ps   45.1 ps      61.7 ps      not read
no insertion delay                              382.6 ps   143.3 ps     127.1 ps     not read
gates clustered by 8 within 60 um               407.1 ps   47.3 ps      43.4 ps      344-478 ps
the same, balanced                              472.6 ps   29.8 ps      11.1 ps      454-503 ps
=============================================== ========== ============ ============ ===========

``flow/clock_balance.tcl`` delays each early branch after the tree is built. It reads every leaf's mean
arrival at SS, sets the target at the latest leaf of eight registers or more, and inserts buffers at the
highest cell whose whole subtree is early, so that one delay serves every branch below it. One pass put 93
buffers before 82 cells. Passes repeated after measuring again overshot (236 buffers, branches up to 557 ps),
since a buffer adds 22 to 48 ps by its load, and were dropped. The cost is insertion: the register mean at SS is
now about 470 ps, against 329 ps in release 1.0.

Rule at the pin accesses (eco-rule)
-----------------------------------

The tree's non-default rule doubles the spacing on every layer from M1 up, while the clock wires run on M4 to
M7. In release 1.0's ECO route the 338 violations that the router could not mend were clock nets' pin accesses
on M1 and M2 beside the rails. The rule now keeps its double spacing on M4 and up only, and the eco stage no
longer removes it. The ECO route of release 1.0's repair was run again on its routed database with the rule so
restricted: through 60% of its first iteration it reported 0, 0, 103, 103, 103 and 127 violations, against 0, 0,
104, 104, 104 and 136 with the rule dropped, and far from the 522 with the rule whole. Both attempts were
stopped by the kernel for memory, which other runs beside them took, before the iteration ended, so the
comparison covers 60% of the die.

First run of the balanced tree (rel11a)
---------------------------------------

Run rel11a (commit d36e0b0, a clean clone) was stopped after global route. At the tree the balancing put 92
buffers before 83 cells, the port groups lay within 23 ps of the mean at SS, and the mean was 460 ps at SS and
268 ps at FF. Hold was another matter. Before repair, 6,505 endpoints failed hold (release 1.0 had 3,630); the
repair left -25.1 ps (``RSZ-0064``, unable to repair all hold checks within margin) and the tree stage ended with
8,907 hold buffers, against 4,828 in release 1.0. Global route then repaired 1,614 more endpoints, and ended
at -170.4 ps of setup with 33 failing endpoints, hold at +7.2 ps and 75,310 cells::

   -170.4    ntd            u_stage        u_stage.g_buf[1].g_row[1].g_quarter[3].quarter_q[28]$_DFF_P_/D
        5   35.6  467.0  161.9 1209.4 ^ _067326_/Y (AO21x1_ASAP7_75t_L)
        2    4.3   51.1  217.3 1426.7 ^ hold23258/Y (BUFx2_ASAP7_75t_R)

Hold buffers had been put on nets that the electrical repair had already sized, and left their drivers at up
to 530 ps of slew against the limit of 320. Run grt-b (commit 8ccfe53) ran the electrical repair again after
the hold repair: it found only two fanout violations, and global route ended as before (-170.4 ps), since the
slew shows only once the route of the legalized hold buffers is ended. Global route now runs a second round of
electrical and setup repair on the ended route (commit b8820e5). In run grt-c that round found 9 slew
violations and 21 failing endpoints, and global route ended at +5.0 ps of setup, +7.2 ps of hold against the
margin of 10, no overflow and 75,326 cells, above release 1.0's 74,766. Two AO21x1 drivers in the tile band
still read 491 and 471 ps of slew at six loads each in the array band, 35 to 55 um away, which the second round
did not see either. Its detailed route (8 threads) had 21,993, 3,734, 2,878, 301 and 103 violations after
its first five iterations, in 103 minutes, against release 1.0's 21,698, 2,897, 1,885, 31 and 3, and was
stopped there::

   slack_ps  from           to             endpoint
   5.0       ntd            u_lat_in       u_lat_in.owed_q[7]$_SDFF_PP0_/D
   _070197_/A1                           320.00  491.19 -171.19 (VIOLATED)
   _071214_/A1                           320.00  471.61 -151.61 (VIOLATED)


The hold misses come from skew that the balancing does not remove. It balances the means of the leaves, but
the free-running leaves themselves spread over 94 ps before it (363 to 457 ps at SS), and a buffer adds 22 to
67 ps by its load and the wire to it, so single leaves ended up to 50 ps past the target. Measured on the tree
alone, before any repair, hold was -63.8 ps at worst with 60.8 ns in total after the balancing, -83.2 ps and
56.6 ns without it, and -41.5 ps and 9.2 ns on release 1.0's tree. A case after the balancing, on a scan path
from a gated branch into a free-running leaf that the balancing had delayed::

   launch  u_gather.rotate_data_q[94]   clock at 432.5 ps (under u_gather.u_rotate_gate)
   capture head_tag[0], pin SI          clock at 531.4 ps (free-running, behind a balancing buffer of 67 ps)

Two other ways were tried on the tree of the gated netlist and left out. Moving each gate to the tree buffer
whose arrival suits it, as the SRAM clock pins are moved, brought the gated branches to 372 to 442 ps without a
buffer, but left the free-running leaves as they were, and hold before repair at -120.8 ps. Built without the
builder's insertion delay and then moved, the gates landed between 219 and 478 ps, since many gates on one tap
net slowed it. Repeated passes of the buffer balancing overshot (236 buffers, leaves up to 557 ps).

Power of the gated netlist (power-cts)
--------------------------------------

The sign-off's power check could not run on a database before routing (``extraction found no routed net``),
but its workload simulation did, and wrote the activity of each netlist. With that activity applied by name,
``report_power`` at TT with parasitics estimated from placement gave these figures (mW, the SRAMs' stated
12.4 mW added, as the sign-off adds them):

=================================== ================== ========================
Class                               release 1.0, grt   gated netlist, tree
=================================== ================== ========================
Sequential                          10.1               4.8
Combinational                       5.4                5.2
Clock network                       10.4               3.7
SRAM models                         31.3               31.3
Total                               57.3               45.0
=================================== ================== ========================

The same measure on release 1.0's global-route database gave 57.3 mW, where its sign-off gave 57.35 mW on the
routed layout. The gated netlist was measured on the tree of run rel11a, before global route's repair and
routing, so its figure is an estimate, but it lies 7 mW under the target of 52 mW.

Scan chains ordered against the tree (run order)
------------------------------------------------

A hold path read on grt-c's balanced tree before repair (-72.3 ps at SS) shows why the shift paths fail: the
port ``core_clk`` drives the builder's gate tree and its register tree on two separate nets, so a path from a
gated register to a free-running one shares no clock cell, gets no reconvergence credit, and takes the 5%
derate on the whole of both branches (395 and 509 ps there), on top of their skew. Scan paths cross such
branches wherever placement's snake passes from one leaf to another. The restitch tried before on the same
tree (below, not committed) grouped each chain by leaf but joined the leaves by distance, so a crossing went from an early
leaf to a late one as often as the reverse; that is why it cut the crossings and not the failures.

``flow/scan_order.tcl`` (commit 766affd) orders each chain after the balancing: registers on one leaf stay
together, the leaves follow from the latest mean arrival to the earliest (slow and fast corner arrivals added),
and within a leaf the registers follow the nearest neighbour. Each chain keeps its registers, its first and its
last register (so still no chain ends on a synchroniser's first stage) and chain 7 its ``apb_clk`` head and
lockup latch. Every shift path between two leaves then launches later than it captures. On grt-c's balanced
tree, with the tree stage's own repairs after it (run order):

=========================================== ================ ================
Tree stage, gated netlist                   placement order  tree order
=========================================== ================ ================
Hold endpoints under 10 ps before repair    6,495            3,142
of which scan-in pins                       3,640            285
of which data pins                          2,844            2,846
Shift paths that change leaf                5,759            1,020
Chain wire, Manhattan between registers     24.6 mm          51.2 mm
Hold cells inserted by the stage            8,907            4,525
Worst hold after the stage's repair         -25.2 ps         -12.9 ps
=========================================== ================ ================

Release 1.0's tree stage inserted 4,828 hold cells. The data-pin endpoints are unchanged: they are the same
branch-to-branch skew on functional paths, which the chain order cannot reach.

What is left
------------

When this record was written, no run of the gated netlist had reached sign-off, so no goal of release 1.1 was
judged (the runs that did, and release 1.1 itself, run rel11c, are in Release 1.1 run). The gated tree was
not closed, and neither of the last two fixes tried helped:

- Half of the hold endpoints before repair are scan-in pins (1,351 of 2,863 in a trial of the balancing at a
  tolerance of 6 ps, the rest data pins). The chains are stitched by location before the tree exists, and
  run across gated branches whose arrivals differ. Stitching again after the tree, in order of each register's leaf, was tried late on the balanced tree, with
  each chain's members, ends and lockup latch kept: the shift paths that cross from one leaf to another fell
  from 5,759 to 1,012, but hold before repair came out worse (-154.0 ps worst and 79.1 ns in total, against
  -63.8 ps and 60.8 ns). The script was not committed. (Explained by run order above: the leaves were
  joined by distance, not by arrival.)
- The balancing overshoots. A BUFx4 inserted before a leaf adds 24 to 25 ps, as assumed (measured one at a
  time on the tree of the gated netlist), but a leaf later than the target, if it has fewer than eight
  registers, gives its parent a negative need, and the parent's other children then take that amount on top
  of their own. Clamping the need at zero, tried late and not committed, left the leaves between 428 and
  491 ps in one pass and between 472 and 522 ps in four, with hold before repair no better (-73.0 ps worst,
  61.3 ns in total in one pass), so the overshoot has a second cause that is not found yet.
- The free-running leaves spread over 94 ps before any balancing; the builder's own delay buffers sit on the
  register tree's trunk, not by leaf.

The eco stage, on routed parasitics, is the last repair of the two drivers at 490 ps of slew.
