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
     - 16:43
     - the same clean clone: 09e06ac to the clock tree (shared with release-grt1), ae3ca63 for global and
       detailed route, 31258bc and then 2f5e0d4 for the eco stage and after; sign-off also at a8a5766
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

The ECO route then took three iterations, 195, 2 and 0 violations, in 11.4, 11.3 and 0.1 minutes: the stage
took 31 minutes in all, of which 27 were routing, and its layout went to final. A stage with a few dozen
changed nets thus costs about half an hour at this size, since the router's first two iterations visit every
tile whatever the change; that fits a session.

``DRT-1231`` and its retry (runs eco-win1 to eco-win5)
-------------------------------------------------------

Closure's ECO repair (135 hold buffers and 2 slew buffers) was placed once more and cut into windows of 30 by
15 to 35 um around groups of new cells, keeping every cell and wire inside and leaving each net that crossed
the edge unrouted. Each window's route took 2 to 11 minutes. Two (eco-win1 and eco-win2) routed to 0. Two
stopped in their third iteration with ``DRT-1231``, on ``u_requant.stage2_low_q[1][2]/D`` (eco-win4) and
``drain[90]/SI`` (eco-win5): both pins of nets that the ECO had not touched, whose wires were intact until the
router ripped them up around a nearby violation and found no access point for the pin. Computing pin access
afresh before the route (``pin_access``) stopped in the same place. Routing again in the same session, with
that pin's net and the nets of every cell within 2 um of it unrouted (113 nets), ran to 2 violations, both
shorts with nets cut at the window's edge. The eco stage does this at most twice. The full-die ECO route of
run release did not meet the error, so the retry has not run on a whole die. In eco-nbr, which also routed
again the nets of every cell beside a new one (806 nets in all), the first iteration ended with 2,254
violations against closure's 573, and the same 138 on M1; that variant was dropped.

Sign-off
--------

``make signoff`` ran the command on the run's layout at 2f5e0d4 (21:11): SIGNOFF FAIL, 26 checks passed, failed
slack and electrical, each only because a pending row from closure had nothing left under it (hold and slew
passed). The rows were removed (a8a5766), and the command ran again on the same build from a clean clone of
that commit, with ``--record`` (21:12 to 21:31)::

   SIGNOFF PASS ntd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock is not applicable there because the clone has no lock folder beside it; ``signoff lock`` from the
working checkout gave LOCK PASS. ``make handoff`` then copied this report into the views (verdict PASS).

Figures (the same in both runs): setup +0.19 ps at SS (func; ``u_gather.rotate_selects_q[50]`` to
``tile_wdata[162]``), +683 ps in shift; hold +11.9 ps at SS, +9.9 ps at TT, +1.2 ps at FF; worst slew 293.7 ps
at SS, 259.6 at TT and 265.7 at FF against 320; capacitance 19.3 fF against 23.04; port registers within
28.4 ps of the mean arrival (bar 44.45); IR drop 1.29% on VDD and 1.35% on VSS; power 57.4 mW; 61,053
synthesised cells, 74,766 placed, 51.3% of the core; 0 router violations, DRC and LVS pass; 12 of 12 bench
runs on RTL and 24 of 24 on the netlists; coverage 100% of lines and 99.2% of branches; mutants 27 of 30 and 20
of 20; goals 6 of 6. The own checks (``make own_checks``) all passed, each twin failing on its broken copy, and
the hand-off views read back in 11 checks.

Against closure
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - closure
     - release
   * - Hold margins, tree and global route
     - 3 and 3 ps
     - 10 and 10 ps
   * - Hold buffers, tree and global route
     - 2,705 and 372
     - 1,624 and 472
   * - Hold after routing, before the eco stage, FF
     - -5.3 ps, 31 endpoints
     - -3.6 ps, 6 endpoints
   * - Hold at sign-off, SS and FF
     - -3.1 and -5.3 ps
     - +11.9 and +1.2 ps
   * - Slew pins over 320 ps at sign-off
     - 45 at FF, 1 at TT
     - none; worst 293.7 ps
   * - Setup after routing, before the eco stage
     - +20.1 ps
     - -24.8 ps, 7 endpoints
   * - Setup at sign-off, SS
     - +12.5 ps
     - +0.19 ps
   * - Eco stage: cells changed, nets routed again
     - 137 and 273; route stopped with DRT-1231
     - 14 and 26; 0 violations
   * - Detailed route
     - 102 minutes
     - 107 minutes
   * - Eco stage
     - 53 minutes, stopped
     - 31 minutes
   * - Sign-off verdict
     - SIGNOFF FAIL, 26 passed
     - SIGNOFF PASS, 28 passed

Release bars
------------

``signoff run signoff/ntd.toml --release`` on the same build, once, from the clean clone of a8a5766 (21:13 to
22:03, four jobs)::

   SIGNOFF FAIL ntd (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

Every other check passed, ``record`` among them (the 18 figures in ``runs/signoff.csv``, since kept as
``runs/signoff_release10.csv``, matched). The mutants item, counted by the design's own bench alone:

- all: 83.3%, 25 of 30 caught (bar 85%). Mutant 18 (a constant bit of ``u_gather.tile_we_q``'s write port) was
  set aside by the command's rule and redrawn. Survivors: 8 (``u_act0.we_q`` stuck at 1), 12 (``~req`` stuck at
  1 in ``u_apb.start``), 16 (``u_gather.tile1_we`` stuck at 1 at the tile bank's ``we_in``), 27
  (``u_seq.step_q[2]`` held at 0 while idle) and 28 (``u_seq.abort_seen_q``'s reset value inverted).
- control: 95%, 19 of 20 (bar 70%), with mutant 92 proved equivalent and redrawn; survivor 100
  (``~request_slab_q`` stuck at 1 in ``u_seq.slab0_ce``, extra slab reads whose data no output uses).

Run mut-own had drawn the same mutants and given the same verdicts before the run. In ``mutants.csv`` each
survivor's line reads ``survived`` with no run that caught it, so none was proved equivalent; mutants 8, 16 and
100 are caught by the access bench, which a release does not count. NTD releases, section Release bars,
gives the reasoning for each survivor against the interface; no legal stimulus at the ports shows any of them,
so no better test through the ports was written, and nothing was added to the design or changed in the draw.
