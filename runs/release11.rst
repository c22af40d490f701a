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
1.0's whole first iteration took 11.4), when the run was stopped.

The database after detailed routing, with the stage's reports, was kept outside the repository with the
build.

Run rel11b: the eco stage and sign-off on rel11's routed layout
---------------------------------------------------------------

Run rel11b is a ``make signoff`` at eight threads in a clean clone of 7201595 (later brought to 2380592),
with ``build/`` linked under /var/cache to a copy of rel11's kept build. Every stage through detailed route
matched its input stamp by content (7201595 changed only documents after c360258), so ``make`` began at the
eco stage. It is not a run from an empty ``build/``.

How far that kept build equals one from an empty folder was measured by run repro, a ``make grt`` from an
empty ``build/`` in a clean clone of 7201595 at eight threads (14:42 to 15:35). Its tree database was byte
for byte the kept one, and so were its reports through the tree. Its global-route database differed in bytes,
but its 73,601 instances (master, place, orientation, status), 71,741 nets (terminals, rules) and 736,247
route guides were equal, and so were its timing, hold, electrical and antenna reports; the kept global route
is grt-adj's (above). Detailed route from empty was not repeated, since it takes about four hours.

The eco stage started at 14:41 on 7201595's script. The repair was rel11's (-1.5 ps of setup and -1.8 ps of
hold before, 65 cells and 140 nets changed). The ECO route stopped twice with DRT-1231, both times in its
third iteration: on ``u_tile1.u_macro/wd_in[204]``, and after the stage's retry with that net unrouted, on
``wd_in[203]``. The attempts took 67 and 52 minutes, since every ECO route begins with passes over every
tile (iteration 0 alone: 26 minutes, 661 and 685 violations). The third attempt was stopped at 16:50. The cause lies in the
geometry: global route's gcells are 570 nm wide, and the vertical gcell line at x = 140.790 um falls 12 nm
inside every left-edge pin of ``u_tile1`` (pins 36 nm wide from x = 140.778 um), as x = 89.490 um falls
inside those of ``u_tile0``. The router's wires meet those pins at x = 140.790 and 140.796 um, so the access
point lies at the pin's centre, right of the line. The router keeps only the access points of a pin that lie
inside a worker's route box and stops with DRT-1231 when a pin in the box has none left (read in the
router's source), so a worker whose edge is that line holds 12 nm of each pin and none of its access points.
Both stops came in the third iteration; the router's worker offsets by iteration were not read, so that the
third iteration's workers end on gcell line 247 is inferred from the stops, not shown. 521 macro pins lay within 12 nm of a vertical gcell line. Commit 2380592 widens the gcell
x step for the ECO route, one database unit at a time, until none does: at 571 nm, none.

The eco stage ran again from 16:50 on 2380592's script (the repair is deterministic and changed the same
65 cells and 140 nets). Its ECO route reached 0 violations in six iterations and 58 minutes (752, 24, 12, 3,
3 and 0), at a peak of 33.1 GB. The 148 clock nets that carry the tree's rule of double spacing on M4 to M7
after the tree still carried it in the final database. The final stage, the views, the clock report and the
picture followed, and sign-off ran from 18:07 to 18:33::

   SIGNOFF FAIL ntd (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, faults, record

The lock check passed: the clone lies beside the lock folder. The failed items:

- clocks: the clock slew at ``u_slab0.ce_q$_DFF_P_/CLK`` is 111.6 ps at TT (limit 60), in both modes; 1 of
  9,357 clock pins. The tree builder hung this register on ``clknet_3_2_0_core_clk_regs``, an upper net of
  the free-running tree, 109.5 um from its driver, on a net of 199 um of wire. It has sat there since the
  tree (the same net in the tree, global-route and detailed-route databases). The flow's own reports do not
  check clock slew at TT.
- goals, setup_slack_ns: +6.52 ps at SS (goal 10). The worst path runs from ``launch_slot[0]`` through a
  decode (AND2x4 of 32 loads, NAND2x2 of 14) and three fanout buffers of 29, 40 and 38 loads to
  ``u_stage.g_buf[1].g_row[0].g_quarter[1].quarter_q[56]``; its neighbours ``quarter_q[48]``, ``[32]`` and
  ``[40]`` follow at 6.6 to 7.8 ps. The eco stage had repaired to 12 ps on its estimate.
- goals, branches_percent: 99.18% (goal 99.2), the row already in ``signoff/pending``.

The other goals were met: power 45.06 mW (goal 52), hold +5.2 ps at FF and +8.3 ps at SS (goal 5), 69,972
placed cells (goal 74,766), lines 100%, mutants 93.3% and 100% with the access bench. The own checks (``make
own_checks``) passed, each twin failing on its broken copy: eight chains shift, no unknown output after reset,
SLVT 2.9% of 69,972 cells, 45.5% of the core for the scan-inserted netlist, 11 view checks.

Sign-off figures of rel11b (``signoff_rel11b.csv`` holds those that ``--record`` writes):

======================================= =================================== ==========================
Figure                                  release 1.0 (run release)           rel11b
======================================= =================================== ==========================
Power, sustained workload at TT         57.35 mW                            45.06 mW
Setup at SS, TT, FF (func)              +0.19 ps at SS; TT, FF not recorded +6.52, +134.95, +174.08 ps
Setup at SS, shift                      +683 ps                             +713.3 ps
Hold at SS, TT, FF                      +11.9, +9.9, +1.2 ps                +8.3, +13.3, +5.2 ps
Clock slew at the register pins, TT     within 60 ps                        111.6 ps at one pin
Port registers against the mean arrival 28.4 ps                             38.7 ps (bar 44.45)
Mean clock arrival of core_clk at SS    not recorded                        447.7 ps
IR drop                                 1.35%                               1.28%
Synthesised cells, placed cells         61,053, 74,766                      57,668, 69,972
Core utilization laid out               51.3%                               49.9%
Wire, vias                              606.1 mm, not recorded              635.4 mm, 800,110
Mutants with the access bench           90%, 100%                           93.3%, 100%
======================================= =================================== ==========================

Power by class, measured the same way for both (``make power_classes``'s script on the run's sign-off
``power/instances.tsv`` and final database; ``power_release.txt`` and ``power_rel11b.txt``):

======================================== =============== ===============
Class                                    release 1.0     rel11b
======================================== =============== ===============
Clock: tree buffers                      1,370, 8.86 mW  1,227, 3.63 mW
Clock: dummy loads                       790, 1.43 mW    0
Clock: clock gates                       38, 0.03 mW     63, 0.04 mW
Sequential                               10.09 mW        4.84 mW
Registers, of them on gated clocks       9,361, 3,437    9,357, 7,494
Combinational (synthesised logic)        51,648, 4.10 mW 48,242, 3.93 mW
Repair buffers                           11,559, 1.46 mW 11,083, 1.22 mW
Of them hold buffers (cells named hold*) 5,391, 0.20 mW  4,930, 0.07 mW
SRAM models, with the 12.4 mW stated     31.40 mW        31.40 mW
Total                                    57.35 mW        45.06 mW
======================================== =============== ===============

The hold buffers that the repair's own log reports (RSZ-0032, which counts steps, not cells) were 1,624 at
the tree and 472 at global route in release 1.0, and 3, 129 and 50 at the tree, global route and eco stage
in rel11b; the database holds 4,930 cells named ``hold*`` against release 1.0's 5,391. The insertion at SS
from the clock report of the final layout: registers of ``core_clk`` between 342.1 and 486.4 ps, mean
447.7 ps; port groups within 38.7 ps (latent), 18.5 (command), 17.9 (result) and 26.2 (pass-through) of the
mean; SRAM clocks 233 to 253 ps ahead of it. Release 1.0's clock report on its final layout was not kept; at
its tree the register mean was estimated at 329 ps.

Detailed route took 237 minutes (release 1.0: 107) and the eco stage 68 minutes (16:50 to 17:58), 58 of them
routing (release 1.0: 31 and 27).

Run rel11b2
-----------

Two fixes followed, each for one failed item:

- 6ec4b5b: the eco stage reports every register or clock gate farther than 80 um (two leaf diameters) from
  the driver of its clock net, and moves it to the nearest ``clkbuf_leaf_*`` of the same clock root, so that
  both nets are routed again. On rel11's routed layout it finds ``u_slab0.ce_q`` (109.5 um; nearest leaf
  ``clknet_leaf_9_core_clk_regs``, 57.9 um) and ``first_word_slab`` (83.9 um, on a gated clock with no leaf
  buffer nearer, so it stays; its slew passed).
- 7ea5cad: the eco stage's setup and hold margins are 20 and 9 ps (were 12 and 7): the goals plus what the
  repaired paths lost between the stage's estimate and sign-off in rel11b (5.5 and 1.8 ps) plus 2 ps.

Run rel11b2 is the ``make signoff`` of rel11b's clone brought to 7ea5cad, from its kept detailed route;
the eco stage began at 18:39. It moved ``u_slab0.ce_q`` to ``clknet_leaf_9_core_clk_regs`` (and left
``first_word_slab``), repaired 43 setup and 160 hold endpoints (102 hold buffers), and changed 140 cells and
312 nets. Its ECO route reached 0 violations in four iterations (1,617, 68, 28, 0) and 49 minutes; the stage
ended at 19:37. Sign-off ran from 19:47 to 20:12::

   SIGNOFF FAIL ntd (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

Every locked limit passed, the clock slew among them (worst 52.6 ps at TT against 60). The goals that failed:
setup +3.98 ps at SS (goal 10), hold +4.8 ps at FF (goal 5; +7.9 ps at SS), and branch coverage (the pending
row). Power 45.07 mW, 70,024 placed cells, IR drop 1.28%, port registers 38.8 ps from the mean. The own checks
passed, each twin failing on its broken copy (SLVT 2.9% of 70,024 cells), and the hand-off recorded the verdict
FAIL.

The higher margins made setup and hold worse, not better. The worst setup path is rel11b's
(``launch_slot[0]`` to ``u_stage.g_buf[1].g_row[0].g_quarter[1].quarter_q[56]``), with the same cells. Timed
on the routed layout before the repair (the detailed-route database with the stage's own extraction, in a
session of its own), it had +7.0 ps, under both margins, and after the repair it kept the same cells,
although the repair's own last line reads a worst slack of +20.4 ps against the margin of 20. This record
first took that for a path the repair left alone, and guessed that the repair timed every net on the global
route; both were wrong. The replay in section Run rel11b3 shows that the repair did change the path (it
swapped the inputs of ``_068354_``) and timed the changed nets without their wires, and that raising the
margins cost hold through a moved clock sink.

Run rel11b3: the eco stage timed on what it reads
-------------------------------------------------

Before run rel11b3 the eco stage's repair was replayed on rel11's routed database (the detailed-route
database, ``eco/routed.spef`` of rel11b2 read at both corners, the stage's own settings), step by step in
sessions outside the flow, with the worst setup and hold slack and the slack at
``u_stage.g_buf[1].g_row[0].g_quarter[1].quarter_q[56]`` (q56 below) read after each step (replay
eco-replay, at 7ea5cad's eco stage, 8 threads). In ps, scan_en low, the worst over both corners:

========================================================== ========= ========= ========= ======================
variant                                                    setup     q56       hold      setup repair
========================================================== ========= ========= ========= ======================
read, before any change (all variants)                     -1.52     +6.96     -1.77
A: the stage as in rel11b2 (no estimate, every move)       +20.44    +36.37    +9.00     38 resized, 4 pin swaps, 1 buffer
C: placement estimate first, then the SPEF                 +20.58    +26.94    +9.00     16 resized, 9 pin swaps, 2 buffers
D: global-route estimate first, then the SPEF              +21.69    +71.39    +9.00     21 resized, 4 pin swaps, 7 buffers
E: as A, setup by sizing and threshold swaps only          +20.38    +23.91    +9.00     44 resized (38 VT)
========================================================== ========= ========= ========= ======================

Replay A reproduced rel11b2's repair to the digit (final worst slack +20.442 ps). In it the path to
``quarter_q[56]`` read +36.4 ps after the setup repair with the same cells as before: the repair had swapped
the inputs of ``_068354_`` (NAND2x2), so that the critical signal, one of 32 loads on the net of
``_068352_`` (AND2x4), entered at A instead of B. Routed and extracted (rel11b2's final database), that stage
took 24.8 ps of wire and 84.5 ps of cell, against 23.1 and 81.0 through B before the swap: the swap cost
3.5 ps, and the path came out at +4.0. The repair had read the stage at 75.8 ps in all. The session has no
estimated parasitics (``EST-0027``), so a net keeps its extracted network as long as it keeps its pins, but
a pin that joins a net (a swapped pin, a buffer, a clone) has no node in that network and is timed with no
wire. Replays C and D set an estimate as the source and then read the SPEF, so that a changed net is
estimated again: from the placement (C) or the global route (D). Both were optimistic on this layout: before
the SPEF was read, the placement estimate put ``quarter_q[56]`` at +74.3 ps and the global-route estimate
at +23.9, against +7.0 routed, and each re-estimated net is timed so. Replay E keeps each net's pins, and its
reading of the path's one changed stage (``fanout12748``, BUFx2 from LVT to SLVT: 87.5 to 70.7 ps, the wires
unchanged) is one the routed layout can keep.

Hold had a second cause. The move of ``u_slab0.ce_q`` (run rel11b2) took a 109.5 um branch off
``clknet_3_2_0_core_clk_regs``, whose extracted section still holds it until the net is routed again. On
rel11b2's final layout the clock of ``u_array.weight_word_q[82]`` arrived at 230.2 ps at FF, against 236.2 ps
read by the repair on the stale section, and its hold path, +10.8 ps in the repair, came out at +4.8, the
worst of rel11b2. Timed on a placement estimate of the two moved nets spliced into the routed SPEF, the
clock read 232.5 ps (``u_slab0.ce_q``: 241.8 against 239.7 routed).

The eco stage now does both (8ebe33b): setup repair with ``-skip_pin_swap -skip_gate_cloning -skip_buffering
-skip_buffer_removal``, and the clock nets whose sinks it moved timed on a placement estimate of the moved
database (``flow/clock_estimate.tcl``, a session of its own) spliced into the routed SPEF
(``flow/spef_splice.py``). Margins stay 20 and 9 ps.

Run rel11b3 is the ``make signoff`` of rel11b's clone brought to 8ebe33b, from its kept detailed route, at
eight threads; it began at the eco stage at 21:18. The stage moved ``u_slab0.ce_q`` as before, timed the two
clock nets on the estimate (worst slack unchanged at -1.5 and -1.8 ps), repaired 44 setup endpoints by 45
resizes (6 up, 39 threshold) and 165 hold endpoints by 107 hold buffers, and read +20.6 ps of setup and
+9.0 ps of hold after the repair. 151 cells changed, were added or moved, and 330 nets were routed again;
the ECO route reached 0 violations in four iterations (1,676, 72, 30, 0) and 33 minutes, and the stage ended
at 21:59. Sign-off ended at 22:23::

   SIGNOFF FAIL ntd (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, levels, faults, record

The goals failed only on the pending list: the setup and hold rows had nothing failing under them, and branch
coverage is the standing row (99.18%). Setup +18.2 ps at SS (goal 10; +135.0 ps at TT, +174.6 ps at FF), hold
+7.0 ps at FF and +7.8 ps at SS (goal 5), in both modes; power 45.07 mW (goal 52), 70,028 placed cells (goal
74,766), 57,668 synthesised cells. Every locked limit passed. The own checks passed, each twin failing on its
broken copy (SLVT 2.9% of 70,028 cells), and the hand-off recorded the verdict FAIL. Sign-off's recorded
figures are in ``runs/signoff_rel11b3.csv``.

The worst setup path is now an output: ``u_core_reset.stage2_q`` to ``lat_ready[0]`` (+18.2 ps). The path to
``quarter_q[56]`` signed off at +24.1 ps at SS, where replay E had read +23.9 after the repair. The worst hold path at FF is ``u_array.weight_word_q[108]`` to
``u_array.g_row[0].g_col[5].u_mac.weight[4]`` (+7.0 ps), 2.0 ps under the repair's margin, about the error that
the estimate of the moved clock nets left (2.3 ps at ``weight_word_q[82]``). The repair's readings held: setup
+20.6 ps read, +18.2 ps signed off. Hold buffers by the repair's log: 3 at the tree, 129 at global route and
107 at the eco stage (239, against release 1.0's 2,096 counted the same way); 4,987 hold cells in the final
database (release 1.0: 5,391).

Clock arrival on rel11b3's final layout (``make clock_report``): the registers of ``core_clk`` between 392.6
and 486.5 ps at SS, mean 447.6, and between 226.5 and 297.1 ps at FF, mean 261.6. Power by class
(``make power_classes``): clock 3.67 mW (1,227 tree buffers, no dummy loads), sequential 4.84, combinational
3.93, repair 1.23, SRAM models 19.00 plus the 12.40 mW that the limits state, 7,494 of 9,357 registers on
gated clocks; the same as rel11b to 0.01 mW.

With the two rows removed (4eeb85a), ``signoff run signoff/ntd.toml`` on the same build, without
``--record`` (run rel11b3-open, 22:29 to 22:44), ended::

   SIGNOFF FAIL ntd (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, antenna, levels, faults

The goals are open on the branch row alone. The record check failed because a run without ``--record``
compares the figures with ``runs/signoff.csv``, then release 1.0's record (synthesised cells 57,668 against 61,053,
wire length 635.5 mm against 606.1 mm); ``make signoff`` writes the record instead, as in every run above.

This run did not start from an empty ``build/``, so it cannot make the release. Its inputs through detailed
route are rel11's by content, which a run from empty reproduces through global route (run repro).

Run drtdiag: where detailed route spends its tail
-------------------------------------------------

Run drtdiag repeats rel11's detailed route (``flow/drt.tcl`` on rel11's kept global-route database, eight
threads) with ``-drc_report_iter_step 1`` added, which writes the violations after each iteration. Its first
attempt, started at 22:06, was killed by the kernel for want of memory at 22:31 in its second iteration,
while a sign-off run (rel11b3-open) shared the machine: a detailed route at 27 GB and a sign-off do not fit
in 47 GB together. The second attempt began at 22:55 alone and reached 0 violations at 01:08, in 131 minutes against rel11's
237: every iteration took 53 to 66% of rel11's time, the single-threaded ones as much as the others, so the
difference lies in the machine's load or speed during rel11, which its record does not show, not in the
route. Its violation counts after every iteration equal rel11's (23,045, 3,999,
3,448, 564, 295, 163, 110, 89, 41, 29, 4, 3, 3, 0), and its database matches rel11's kept one in every
instance (177,233: master, place, orientation, status), every net's terminals and every net's routed wire
length (71,739 nets). The files are not equal byte for byte; the new one holds thirteen more DRC marker
categories, one for each iteration's report. So the detailed route repeats at eight threads, as far as these
comparisons reach.

The tail is one spot. Summarised from those reports (violations by 20 um square of the die):

============ ============ ============================================ ==========================
iteration    violations   in x 120 to 140 um, y 20 to 60 um            elsewhere
============ ============ ============================================ ==========================
1            3,999        1,425                                        2,574
2            3,448        1,501                                        1,947
3              564          510                                           54
4              295          294                                            1
5              163          163                                            0
============ ============ ============================================ ==========================

After iteration 5 every violation lies within x 131.3 to 136.7 um and y 35.8 to 45.0 um: the channel between
``u_tile0`` and ``u_tile1``, at the foot of ``u_tile1``'s pin edge (x 140.78 um), whose read-data pins
(``rd_out``) begin at y 36.77 um at a pitch of 48 nm; 193 of the macro's 521 pins lie below y 46 um. In the
box x 131 to 137 um, y 35 to 46 um the global-route database holds 582 cells covering 85% of its area
(26% in x 160 to 180 um, y 80 to 100 um), among them 229 hold buffers; 195 of those sit on chains from
``u_tile1``'s outputs, whose clock leads the registers' by about 250 ps (section Run rel11b3, clock report).
The violations there are end-of-line keep-outs, shorts and spacing on M2 to M4, on signal nets (151 of 163
after iteration 5); the nets named most often are ``net8185`` (26), ``net13268`` (12) and ``net13156`` (11),
each driven by a BUFx2 or BUFx3 of 35 to 40 loads placed within 2 um of the box. Why release 1.0's route converged faster is not shown, since no
database of 1.0 is kept; the likely lever is the hold buffering of the tile SRAMs' read data packed beside
their pins, which a placement density screen along the pin edges, or a smaller lead of the SRAM clocks,
would spread. Neither is in the flow, since either changes every stage from placement on.

Run rel11c: release 1.1
-----------------------

Run rel11c is the ``make signoff`` of release 1.1: a clean clone of 7057783 with ``build/`` linked to an
empty folder under /var/cache, at eight threads, alone on the machine. Times are UTC on 2026-12-22::

   01:52:45  make signoff started; build/ empty
   01:52:46  synthesis
   01:54:07  floorplan, power grid and scan swap
   01:55:06  placement
   02:00:01  clock tree
   02:04:12  global route: setup +15.1 ps, hold +9.8 ps, no overflow
   02:13:17  detailed route: 0 violations after fourteen iterations (the router's own time 126 min, peak 30.0 GB)
   04:22:00  eco stage: 151 cells, 330 nets; ECO route 1,676, 72, 30, 0 violations in 31 min (peak 34.0 GB)
   05:00:13  final database, GDS, hand-off views, clock report, layout pictures, bumps
   05:06:00  signoff run signoff/ntd.toml -j 8 --record
   05:21:03  own checks and hand-off reports
   05:23:56  make signoff ended, exit 0

Through global route every report equals the kept build's of rel11 (grt-adj's global route, +15.1 ps of setup),
as run repro had shown. Detailed route repeated rel11's and drtdiag's violation counts iteration by iteration
(23,045, 3,999, 3,448, 564, 295, 163, 110, 89, 41, 29, 4, 3, 3, 0) in 129 minutes (126 by the router's own
count; 131 in drtdiag, 237 in rel11), and its database equals rel11's kept one in every instance (177,233:
master, place, orientation, status), every net's terminals and every net's routed wire length (71,739 nets). The
eco stage repeated rel11b3's: it moved ``u_slab0.ce_q`` to ``clknet_leaf_9_core_clk_regs``, read -1.5 ps of
setup and -1.8 ps of hold on the routed layout and +20.6 and +9.0 ps after the repair, changed 151 cells and 330
nets (its report is rel11b3's byte for byte), and took 38 minutes. The final database is rel11b3's byte for
byte, and so are the final stage's timing, hold, electrical, antenna and skew reports; the GDS differs only in
the dates of its library and structure records (182 of 11,622,673 records, compared record by record). Sign-off
ended::

   SIGNOFF OPEN ntd (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The lock check passed (the clone lies beside the lock folder). The goals are open on the pending list's one
row, branch coverage (99.176%, goal 99.2); the other thirteen goals passed: power 45.068 mW (at most 52),
setup +18.2 ps (at least 10), hold +7.0 ps (at least 5), 70,028 placed cells (at most 74,766), wave 3,168,
turnaround 5, pass-through 2, the die, lines 100%, mutants 93.3% and control mutants 100% with the access bench.
Every figure of sign-off's report equals rel11b3's but the RTL simulation's run time (97 figures compared), so
the figures of section Run rel11b3 are this release's: setup +18.2 ps at SS, +135.0 ps at TT, +174.6 ps at FF;
hold +7.8, +14.0 and +7.0 ps; worst slew 303.8 ps at SS; clock slew 52.6 ps at TT; port registers 38.9 ps
from the mean; IR drop 1.28%; 57,668 synthesised cells. ``--record`` wrote ``runs/signoff.csv``, now release
1.1's record (release 1.0's is ``runs/signoff_release10.csv``). The own checks passed, each twin failing on
its broken copy (eight chains of 1,169 or 1,170 flops shift, no unknown output after reset, SLVT 2.9% of
70,028 cells, 45.5% of the core for the scan-inserted netlist, 11 view checks), and the hand-off recorded the
verdict OPEN. The run took 3 hours 31 minutes.

The sign-off's mutant notes give the count that binds at a release: 83.3% of the drawn mutants by the design's
own bench alone (bar 85%), 95.0% of the control mutants. The release bars below read 86.7%: there mutant 18
(a constant bit inverted in ``u_gather.tile_we_q``'s write logic), which only the access bench catches, was
set aside by the command's rule (it changes only a RAM's idle pins, unused reads or order of words) and
redrawn as mutant 31, which the own bench catches (``mutants/mutants.csv`` of both runs).

The pin map was compared with release 1.0's (run pinmap-cmp): every block terminal's pin shapes (name,
direction, layer, box; 1,318 signal pins and 47 M9 supply straps) and the die area were dumped from rel11c's
detailed-route database and from the power-grid database of a ``make pdn`` in a clean clone of a8a5766, sorted,
and compared: equal. The same comparison against a8a5766's floorplan database, which has no supply pins yet,
fails (1,319 against 1,366 lines), so it tells a difference; on the signal pins alone that comparison is equal
too.

The same 148 clock nets carry the tree's non-default rule in rel11c's tree database and in its final database
(the set of nets with a rule, compared by name).

These readings, the pin map, the nets with a rule, the database and GDS comparisons with rel11 and rel11b3,
and the tap search below, were made by short OpenROAD Python and Python scripts outside the repository. They
are not committed and are not checks of the project; each is described here so that it can be repeated.

The SRAM clock pins lead the register mean by 131 to 150 ps at FF (clock report), where the tree stage aimed at
72 ps: its log reads ``register mean arrival at FF 261.1 ps, SRAM tap target 189.1 ps, 2 buffers``. Read on
rel11c's tree-stage databases (sessions outside the flow): the tap search of ``flow/sram_clock.tcl`` takes only
``clkbuf*`` instances that ``core_clk`` reaches through ``clkbuf*`` instances alone, and the register tree's
root, ``clkbuf_regs_0_core_clk``, hangs below five delay buffers of the tree builder (``delaybuf_29_core_clk``
to ``delaybuf_33_core_clk``, BUFx12) on the port's net. Of the 1,084 ``clkbuf*`` instances whose chain is broken
(in ``cts/tree.odb``), 952 stop at a clock gate, 119 at a balancing buffer and 13 at a delay buffer, so the only
candidates were ``clkbuf_0_core_clk`` and ``clkbuf_1_1_0_core_clk``, the top of the other branch, both early.
This is the cause of the long lead, and so of the hold buffers on ``u_tile1``'s read data that crowd the spot
where detailed route spends its tail (run drtdiag). It is not fixed, since the fix changes every stage from the
tree on.

The release bars, ``signoff run signoff/ntd.toml --release --out build/signoff/release`` on the same build,
once (05:24 to 05:40)::

   SIGNOFF FAIL ntd (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

At a release the command counts the design's own bench alone, without the access bench, and allows nothing open.
By that count it caught 26 of 30 drawn mutants (86.7%), with one (number 18) set aside by its rule and redrawn,
and 19 of 20 control mutants (95%): the locked mutant bars (85% and 70%) pass, where release 1.0's 83.3% failed
the first. Three goals of ``signoff/ntd.toml`` fail: the mutant goals of 90% and 100%, which were set from
release 1.0's figures with the access bench (90% and 100%) and are met on that count in the run of record (93.3%
and 100%), and branch coverage, the pending row, which a release does not allow to stay open. Every other check
passed, the record among them (the 18 figures equal ``runs/signoff.csv`` as rel11c wrote it).

The survivors, by the same count: ``u_act0.we_q`` stuck at 1, ``~req`` stuck at 1 in ``u_apb.start``,
``u_gather.tile1_we`` stuck at 1 at the tile bank's ``we_in``, and the inverted reset value of
``u_seq.abort_seen_q``; among the control mutants, ``~request_slab_q`` stuck at 1 in ``u_seq.slab0_ce``. Each is
one of release 1.0's survivors. The files of the mutated lines are unchanged since release 1.0, and the SRAM
accesses that the first and third rest on are those that the access bench counts, which passes on release 1.1,
so the reasoning of NTD releases, section Release bars, applies unchanged; it is reasoned, not proved. Release
1.0's fifth survivor, ``u_seq.step_q[2]`` held at 0, did not survive in this draw.

Release 1.1 against release 1.0
-------------------------------

Release 1.0 is run release (2f5e0d4's inputs, verdict at a8a5766), release 1.1 run rel11c (7057783). Power by
class is ``make power_classes`` on each run's sign-off ``power/instances.tsv`` and final database
(``power_release.txt``, ``power_release11.txt``); insertion and skew are ``make clock_report`` on the final
layout (release 1.0's figures as recorded in NTD integration, section Clock tree, since its report file was not
kept); timing is sign-off's, mode ``func``; cells by class count the final database by the class of
``make power_classes``.

============================================== =============================== ===============================
Class                                          release 1.0 (release)           release 1.1 (rel11c)
============================================== =============================== ===============================
Power, sustained workload at TT                57.35 mW                        45.07 mW
Clock network                                  10.31 mW                        3.67 mW
Clock: tree buffers                            1,370 cells, 8.86 mW            1,227 cells, 3.63 mW
Clock: dummy loads                             790 cells, 1.43 mW              0
Clock: clock gates                             38 cells, 0.03 mW               63 cells, 0.04 mW
Sequential                                     10.09 mW                        4.84 mW
Combinational (synthesised logic)              51,648 cells, 4.10 mW           48,242 cells, 3.93 mW
Repair buffers                                 11,559 cells, 1.46 mW           11,139 cells, 1.23 mW
Of them hold buffers (cells named hold*)       5,391 cells, 0.20 mW            4,987 cells, 0.07 mW
SRAM models, with the 12.4 mW stated           31.40 mW                        31.40 mW
Registers, of them on gated clocks             9,361, 3,437                    9,357, 7,494
Fill, taps and decaps                          109,634                         107,302
Synthesised cells, placed cells                61,053, 74,766                  57,668, 70,028
``core_clk`` insertion at SS: min, mean, max   271.3, 311.9, 386.8 ps          392.6, 447.6, 486.5 ps
``core_clk`` insertion at FF: min, mean, max   164.5, 184.9, 228.9 ps          226.5, 261.6, 297.1 ps
Skew (spread of the registers) at SS, FF       115.5, 64.4 ps                  93.9, 70.6 ps
Port registers from the mean, worst group, SS  28.4 ps (latent)                38.9 ps (latent)
SRAM clock lead over the register mean, SS     67.7 to 126.9 ps                232.6 to 253.2 ps
Hold buffers by the repair's log               1,624 + 472 + 0 = 2,096         3 + 129 + 107 = 239
Setup at SS, TT, FF                            +0.19 ps; TT, FF not recorded   +18.2, +135.0, +174.6 ps
Hold at SS, TT, FF                             +11.9, +9.9, +1.2 ps            +7.8, +14.0, +7.0 ps
Eco stage: cells changed, nets routed again    14, 26                          151, 330
Detailed route                                 107 min, 7 iterations           129 min, 14 iterations
Eco stage (of it ECO route)                    31 min (27)                     38 min (31)
Wire, vias                                     606.1 mm, not recorded          635.5 mm, 800,580
SLVT share                                     12.2%                           2.9%
Static IR drop                                 1.35%                           1.28%
============================================== =============================== ===============================
