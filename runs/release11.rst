Release 1.1 run
===============

The runs that took the gated netlist (clock gates on 4,057 more registers, a planned tree, chains ordered
against the tree) from its tree to sign-off. Times are UTC, on 2026-12-21. Figures are the flow's own reports
unless sign-off is named.

Global route of the gated tree
------------------------------

Run r11c, a clean clone of 766affd, stopped in global route: the second round's incremental route (the round
that repairs slew and setup on the route of the hold buffers) ended with GRT-0116, five gcells over by one
vertical track between x 128 and 138 um and y 35 and 40 um. Run r12, a clean clone of 3631a66 that reached
global route at ac865be, let that overflow stand for the detailed router. Its stage ended at -108.5 ps of setup
and -203.9 ps of hold at SS, and its detailed route was stopped at its start. The worst hold path::

   launch  u_tile1.u_macro/clk                          216.9 ps   (macro tree)
   capture u_stage.g_buf[0].g_row[2].g_quarter[3]...    772.5 ps   (gated stage clock)
           clknet_1_1_0_core_clk to delaybuf_15          182.9 ps   (wire, 3.5 fF at the load)
           delaynet_16_core_clk                          233.7 um routed for 94.6 um of half-perimeter

The congestion report names the cause: every overflowed gcell lies among the root nets of the stage's gated
clocks (``clknet_0_u_stage...gated_clk``). The 24 clock gates of ``u_stage`` stand within 10 um of each other,
between x 132 and 141 um and y 33 and 44 um, so all 24 gated trees leave one spot by the die's middle, each
under the tree's rule of double spacing on M4 to M7. With 25% of M3 to M7 held in reserve, the first route
already detoured clock nets there (hold -34.8 ps before any repair, against -12.6 ps at the tree). The first
round then repaired 1,761 hold endpoints with 590 buffers, and the route of those buffers rerouted the stage
clocks around the full spot: setup -160.3 ps and hold -203.3 ps after the first round (read in grt-full, whose
stage is r12's up to that point, with the same counts of endpoints and buffers). The second round could not
mend the clock nets, and its route ended with the overflow.

The tool's own message (GRT-0704) proposed a reserve of 18%. Run grt-adj ran the stage with 18% on M3 to M7
(M2 stays at 45%) on r12's tree; runs grt-freeze (25%, clock drivers and registers held in place during each
legalisation, so that the incremental routes leave the clock nets alone) and grt-full (25%, a full route in
place of the second round's incremental one) ran beside it for comparison. grt-freeze stopped in its first
legalisation (DPL-0033): 10,653 cells were held, and a register that the setup repair had sized up from
SDFHx1 to SDFHx2 then overlapped its held neighbour. grt-full's full route at the end brought the stage from
-108.5 ps of setup and -203.9 ps of hold back to -58.7 ps and -18.0 ps, with no repair after it: the clock
nets' detours, not the repair, had made the misses, and a fresh route of the same netlist does not make them.
It took 52 minutes.

=========================================== ================ ================
Global route of the gated tree              r12 (25%)        grt-adj (18%)
=========================================== ================ ================
First route: wire                           767.2 mm         760.2 mm
First route: setup, hold before repair      -65.8, -34.8 ps  -58.3, -13.0 ps
First round: setup endpoints repaired       614              858
First round: hold endpoints, buffers        1,761, 590       436, 129
After the first round's route               -160.3, -203.3   -38.8, +9.8 ps
Second round: setup endpoints repaired      920              19
Overflow at the end                         5 gcells         0
Setup, hold at the end (worst corner)       -108.5, -203.9   +15.1, +9.8 ps
Cells (without fill, taps and decaps)       71,339           69,926
Hold cells (tree and global route)          6,016            4,880
=========================================== ================ ================

grt-adj's stage took 18 minutes and 2.9 GB. Its script is committed as c360258's ``flow/grt.tcl``, which
differs from the one that ran only by writing the slack after each round to a report in place of the log, by
deleting any congestion report of an earlier run at the start, and by a check that stops the stage if a route
ended with overflow (seen to fail on r12's reports). Its database is the global route of the run of record
below: the stage's inputs (the tree's database, the constraints and the scripts) are the same by content, so
its database and reports were copied into rel11's build, and the stage's input stamp was written by ``make``
from c360258's files, in place of running the stage a second time there.

Run rel11
---------

Run rel11 is the ``make signoff`` of the release candidate, at eight threads, in a clean clone with ``build/``
linked under /var/cache. The clone was made at 3631a66 and brought to c360258 between stages; each stage ran
on the inputs of c360258 by content (no file that a stage through the tree reads changed after 3631a66).
Synthesis began at 08:37, placement ended at 08:47 (setup -96.9 ps with ideal clocks) and the tree at 08:54
(setup met, hold -12.6 ps after the stage's repair, 69,358 cells, 4,525 of them hold cells, the chains
ordered against the tree). Global route is grt-adj's (above). Detailed routing began at 10:01:

========= ======================= ======================= =====================
Iteration rel11: violations, min   release 1.0              grt-c (stopped)
========= ======================= ======================= =====================
0         23,045, 25.1             21,698, 24.5             21,993
1         3,999, 35.2              2,897, 32.7              3,734
2         3,448, 25.5              1,885, 20.8              2,878
3         564, 23.8                31, 11.9                 301
4         295, 14.4                3, 2.4                   103
5         163, 13.2                3, 1.1
6         110, 10.4                0, 8.6
7         89, 9.4
8         41, 21.1
9         29, 20.8
10        4, 7.4
11        3, 3.5
12        3, 3.9
13        0, 18.8
total     237 min                  107 min                  103 min, stopped
========= ======================= ======================= =====================

(grt-c's row gives its first five iterations; its times are not kept by iteration.)

Detailed routing ended at 13:58 with 0 violations after fourteen iterations (0 to 13, the last a
stubborn-tiles pass), 635.3 mm of wire and 799,587 vias, at a peak of 30.0 GB: 237 minutes, against release
1.0's 107. Its early iterations left more than release 1.0's (3,448 against 1,885 after iteration 2, 564
against 31 after iteration 3), and the tail from iteration 4 on took 123 minutes. The violations left after
iteration 4 lay on M2 to M6: end-of-line keep-out (128), shorts (76), end-of-line (28), spacing (39) and cut
spacing (24). Their cause is not found. grt-c's route, at a reserve of 25% and without the chain order,
also converged slowly (103 violations after its fifth iteration, against release 1.0's 3), so neither the
reserve nor the chain order alone explains it;
what the gated netlist has and release 1.0's has not is the planned tree under the rule of double spacing on
M4 to M7, and the 24 stage gates in one spot.

The eco stage began at 13:58. On the extracted routed layout it read -1.5 ps of setup (scan_en low) and
-1.8 ps of hold, with two fanout violators (``place10856`` and ``place10857``, 67 and 61 loads against 40), and
repaired 19 setup and 80 hold endpoints (50 hold buffers): 65 cells changed, added or moved and 140 nets to
route again. Its ECO route had 214 violations at half of its first iteration, after 12 minutes (release
1.0's whole first iteration took 11.4), when the run was stopped at the end of the session.

The database after detailed routing, with the stage's reports, was kept outside the repository with the
build; no sign-off, power, clock report or release bar of the gated netlist exists yet, so no goal of release
1.1 is judged.
