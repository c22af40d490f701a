Runs rel14 and rel14b
=====================

Runs rel14 and rel14b take the empty-mask repair and the SDC views of runs rel13 and rel13b into a layout whose
far registers are mended in the tree stage. rel14 is a full build; it failed sign-off on the port registers'
clock arrival alone, and rel14b is the same build restarted at the eco stage with a repair for that.

Run rel14
---------

``make signoff`` in a clean clone of ``main`` at a983e53, ``build/`` linked to an empty folder under /var/cache,
eight threads, started at 22:43 UTC on 2026-12-23. While detailed route ran, the clone was moved to 547ac84,
which empties ``signoff/pending`` and changes no stage's input, so the sign-off command read an empty pending
list. a983e53 carries two changes against 949fcc8:

- ``flow/clock_plan.tcl`` takes each register more than 60 um from its leaf's driver off that leaf, keeps it
  in place and feeds it from a BUFx4 of its own at its location, a sibling of the old leaf driver on the net
  that feeds it, before the plan's balancing and the tree stage's repairs.
- The eco stage no longer moves far registers; that step is kept, sourced by no stage, as
  ``flow/eco_far_registers.tcl`` (it ran at 949fcc8, run rel13b).

Synthesis gave 56,337 cells and placement -173.5 ps, both equal to rel13's (the netlist and the power grid
database are byte-equal). The tree stage hung the two registers of rel13's misses on leaf buffers of their own::

   clock_plan: far register u_gather.weight_slab$_DFF_P_, 82.6 um from clkbuf_4_6__f_u_gather.u_weight_gate.gated_clk, on clkbuf_far_0_clknet_4_6__leaf_u_gather.u_weight_gate.gated_clk
   clock_plan: far register first_word_slab$_DFF_P_, 97.5 um from clkbuf_4_5_0_u_gather.first_word_clk, on clkbuf_far_1_clknet_4_5_0_u_gather.first_word_clk
   clock_plan: 2 registers more than 60.0 um from their leaf's driver hung on 2 leaf buffers of their own

No other register of the tree lay more than 60 um from its leaf's driver (on rel13's tree, 7 lay more than 50
um and 15 more than 40). The tree stage read +5.1 ps (rel13: +4.9), global route +15.1 ps of setup and +10.1 ps
of hold with no overflow (rel13: +15.3 and +4.6). Detailed route took seven passes (20,046, 3,214, 2,187, 45,
6, 6, 0) and 67 min by the router's count, peak 29.1 GB. The eco stage (``build/ntd/eco/eco.rpt``)::

   routed   setup -2.5 ps (scan_en low), tns -2.5 ps, hold 0.2 ps, slew, capacitance and fanout violators 2
   port buffer input11988 (lat_valid[0]): BUFx12f_ASAP7_75t_SL 11.8 ps, BUFx12f_ASAP7_75t_SL 11.8 ps
   repaired setup 11.8 ps (scan_en low), tns 0.0 ps, hold 9.1 ps, slew, capacitance and fanout violators 2
   cells changed, added or moved 82, nets routed again 202
   final    setup 20.2 ps (scan_en low), tns 0.0 ps, hold 6.4 ps, slew, capacitance and fanout violators 2

The stage's setup repair had sized the port buffer of ``lat_valid[0]`` from BUFx4f to BUFx12f, the largest of the
port-buffer list, so the sizing step after it changed nothing.
Sign-off ran from 01:12 to 01:38::

   FAIL  clocks       22 of 24 items passed, 1166 s
           fail port_skew/func/TT/core_clk: 0.045234 ns (at most 0.04445), u_lat_in.g_lane[1].tail_tag_q[6]$_DFFE_PP_/CLK at 0.277, mean 0.2318; 6 of 2066 port registers over
           fail port_skew/func/FF/core_clk: 0.045721 ns (at most 0.04445), u_lat_in.g_lane[1].tail_tag_q[6]$_DFFE_PP_/CLK at 0.2319, mean 0.1862; 7 of 2066 port registers over
   SIGNOFF FAIL ntd (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

Every other item passed: ``electrical`` 19 of 19 (worst data slew 291.7 ps at SS, against 320), the clock slew
at TT 50.3 ps (``u_gather.slot_selects_q[2][28]``, 58.4 um from its leaf), and every goal (setup +20.2 ps at SS,
hold +6.4 ps at FF and +12.3 ps at SS, 44.67 mW, 65,420 placed cells). The clock report missed one of its goals,
1,258 hold cells against 1,200 (1,214 before the eco stage), so its make step failed; the own checks and the
views' read-back passed.

Cause of the port-register miss. The 24 registers of ``clkbuf_leaf_11_core_clk_regs``, a BUFx8 that clocks
latent tail and head tags of ``u_lat_in``, are the latest of ``core_clk``: 43.4 ps after the mean at SS and 45.8
ps at FF on the routed parasitics. The same leaf was sign-off's worst in rel13 (41.8 ps at SS, 41.2 at FF).
Behind ``max_length12843`` (a BUFx16f with seven leaves) the leaf takes 62.5 ps at FF from that buffer's output
to its own, most of it wire. The rest of the tree moved with the two new leaf buffers: the clock balancing
inserted other buffers than in rel13 (``clkbalance_*``), the weight gate's branch reads about 15 ps later at
the tree stage, and the leaf's registers came out 4.6 ps further from the mean at FF than in rel13. No other leaf has a register
more than 38 ps after the mean at either corner.

Fix, measured on rel14's routed database with its extracted parasitics, the leaf's driver resized in place
(latest register after the mean, SS and FF):

=========================== ============ ============
Leaf driver                 SS           FF
=========================== ============ ============
BUFx8 (as built)            43.4 ps      45.8 ps
BUFx12                      39.4 ps      44.4 ps
BUFx16f                     30.9 ps      40.6 ps
BUFx24                      37.8 ps      45.9 ps
=========================== ============ ============

The eco stage (192f245) now sizes, before its repairs, each leaf whose latest register lies more than 40 ps after
the mean at SS or FF to the smallest larger LVT buffer of BUFx12 and BUFx16f that brings it within 40 ps, else
the best. Resizing keeps the nets' pins, so the stage times them on their extracted networks; the leaf and its
input net are routed again with the stage's other changes. The aim keeps 4.45 ps under sign-off's bar for TT,
which the stage does not load, and for that route.

Run rel14b
----------

``make signoff`` in rel14's build at 192f245, which changes only the eco stage's script, so the build restarted at
the eco stage at 01:42; the sign-off command ran from 02:22 to 02:49. The eco stage (``eco.rpt``)::

   routed   setup -2.5 ps (scan_en low), tns -2.5 ps, hold 0.2 ps, slew, capacitance and fanout violators 2
   late leaf clkbuf_leaf_11_core_clk_regs: BUFx8_ASAP7_75t_L 45.8 ps after the mean, BUFx16f_ASAP7_75t_L 40.6 ps
   port buffer input11988 (lat_valid[0]): BUFx12f_ASAP7_75t_SL 11.8 ps, BUFx12f_ASAP7_75t_SL 11.8 ps
   repaired setup 11.8 ps (scan_en low), tns 0.0 ps, hold 9.0 ps, slew, capacitance and fanout violators 2
   cells changed, added or moved 62, nets routed again 136
   final    setup 19.8 ps (scan_en low), tns 0.0 ps, hold 6.2 ps, slew, capacitance and fanout violators 2

Verdict, with ``signoff/pending`` empty::

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every goal of ``signoff/ntd.toml`` passed: setup +19.8 ps at SS (goal 10; ``u_array.g_row[2].activation_q[4]``
to ``u_mac.product_q[12]`` of column 4), hold +6.2 ps at FF (``first_word[96]`` to ``u_array.weight_word_q[96]``)
and +13.0 ps at SS (goal 5), 44.68 mW (at most 45.1), 65,424 placed cells (at most 70,743), lines and branches
100%, mutants 93.3% and control mutants 100% with the access bench. The port registers read 42.9 ps from the mean
at SS (``shm_out_data[124]``, early), 38.4 ps at TT and 42.1 ps at FF (``u_lat_in.g_lane[1].tail_tag_q[6]``),
against 44.45; the clock slew at TT 50.3 ps, the worst data slew 291.7 ps at SS, static IR drop 1.46% (10.2 mV),
DRC and LVS clean. The eco stage's last figures equal sign-off's setup and hold within 0.05 ps. The resized leaf
read 40.6 ps at FF in the stage and 42.1 ps routed and extracted: its new route cost 1.5 ps of the aim's 4.45.

The own checks passed with their failing twins (eight chains shift their full length, no control output unknown
after both resets, SLVT 0.7% of the cells, 45.4% of the core for the scan-inserted netlist), and the hand-off
views were written again from this layout and read back in 11 checks; the SDC views carry 923
``set_driving_cell`` lines each, written with both corners' final parasitics loaded before the SDC. The bench's
figures: a wave takes 3,168 cycles, the turnaround 5 cycles, the pass-through exactly 2.

The clock report missed one goal, so ``make signoff`` exits with an error after the verdict: 1,262 hold cells
against the goal of 1,200 (rel12: 1,184; rel13: 1,165). Its other goals are met: register insertion 314.3 ps mean
and 78.3 ps spread at SS (at most 360 and 95), SRAM leads 62.6 to 97.9 ps at FF (window 50 to 105), no hold cell
on SRAM read data, no register on an upper tree net. Where the 97 hold cells over rel13's come from was not
classed (``make hold_classes`` was not run on this build).

Release bars
------------

``signoff run signoff/ntd.toml --release -j 8`` on rel14b's build, from 02:53 to 03:21::

   FAIL  goals        12 of 14 items passed, 0 s
           fail mutants_percent: 86.667 (at least 90)
           fail control_mutants_percent: 95 (at least 100)
   SIGNOFF FAIL ntd (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

``mutants`` passed the locked bars, and ``record`` passed 18 of 18 against rel14b's ``runs/signoff.csv``. The
survivors are drawn mutants 8, 12, 16 and 29 and control mutant 99, release 1.2's five; drawn mutant 18 was set
aside by the command's rule and redrawn.

Not run
-------

- The eco stage at 2f1cb98, which takes the port-buffer step out of the build. A run of it on a copy of rel14's
  routed database (02:58) wrote the same ``routed``, ``late leaf`` and ``repaired`` lines as rel14b's, less the
  port-buffer line, and stopped at 03:06 in its detailed route's first pass with no message in its log; the
  cause was not found. A second run from 03:48 was stopped at 04:18, still in its detailed route, unfinished.
- A full build of 192f245 from an empty folder. rel14's stages up to detailed route have 192f245's inputs by
  content, so such a build repeats them at eight threads as rel14's synthesis and placement repeated rel13's.
