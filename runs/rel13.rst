Runs rel13 and rel13b
=====================

Runs rel13 and rel13b take the gather's repair for empty-mask waves into the layout and write the SDC views
with the constraints that sign-off times. Both change the inputs of every stage from synthesis on, so the
layout is a new run, rel13. Its two sign-off misses were mended in the eco stage by run rel13b on the same
build, whose register moves broke Liberty's slew limit on four data pins, so neither layout is signed off.

Run rel13
---------

``make signoff`` in a clean clone of ``main`` at a023546, ``build/`` linked to an empty folder under /var/cache,
eight threads, started at 16:49 UTC on 2026-12-23. a023546 holds the RTL repair and the views' order of reading.
At 19:25, when the command had started, the build was stopped, the clone was moved to ef02e25 (the bench's case
``early_beats``, the model's test, the documents and the views' read-back with the driving cell's library) and
``make signoff`` ran again. No stage was built again, since none of their inputs had changed, so the sign-off
command, the clock report, the own checks and the hand-off ran on a023546's layout with ef02e25's bench.

Synthesis gave 56,337 cells (rel12: 56,357) and 9,357 scan flops (9,358). Placement read -173.5 ps, the tree
stage +4.9 ps and global route +15.3 ps with no overflow (rel12: +15.0). Detailed route took seven passes
(20,345, 3,091, 2,239, 64, 10, 10, 0) and 76 min, peak 28.4 GB. The eco stage (``build/ntd/eco/eco.rpt``)::

   routed   setup 2.8 ps (scan_en low), tns 0.0 ps, hold 0.1 ps, slew, capacitance and fanout violators 2
   repaired setup 11.5 ps (scan_en low), tns 0.0 ps, hold 9.2 ps, slew, capacitance and fanout violators 2
   cells changed, added or moved 32, nets routed again 67
   final    setup 10.8 ps (scan_en low), tns 0.0 ps, hold 9.2 ps, slew, capacitance and fanout violators 2

Its repair stopped with six endpoints under its aim of 20 ps (``RSZ-0062``), the worst
``u_lat_in.owed_q[7]``, after seven threshold swaps.

Verdict::

   FAIL  clocks       21 of 24 items passed, 1263 s
           fail slew/func/TT: 73.571 ps (at most 60), first_word_slab$_DFF_P_/CLK; 1 of 9358 pins over
           fail slew/shift/TT: 73.571 ps (at most 60), first_word_slab$_DFF_P_/CLK; 1 of 9358 pins over
           fail slew/scan_enable/TT: 73.571 ps (at most 60), first_word_slab$_DFF_P_/CLK; 1 of 9358 pins over
   FAIL  goals        13 of 14 items passed, 0 s
           fail setup_slack_ns: 0.009569 (at least 0.01)
   SIGNOFF FAIL ntd (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, antenna, levels, faults, record

Every other item passed, ``bench`` with the new case among them, ``sdc`` 30 of 30, and ``mutants`` at 93.3% and
100%. The own checks passed with their twins, the views' read-back in 11 checks with ``ntd_func.sdc``'s driving
cell, and the clock report met every goal (1,165 hold cells, SRAM leads 62.3 to 95.3 ps at FF).

Causes
^^^^^^

Setup. Sign-off's worst path runs from ``lat_valid[0]`` through its port buffer ``input11988``, a BUFx4 (SLVT)
that drives 29.6 fF at 72 ps of slew, into the ``owed_q`` count of ``u_lat_in``; its NAND2 takes 89 ps behind
that slew. The eco stage's repair sizes and swaps thresholds, but it left the port buffer at its size. On
rel13's final database, with both corners' parasitics, a BUFx6f in its place reads the path at +28.7 ps and the
design's worst at +20.6 ps (``res_ready`` to ``res_data[57]``). The eco stage's last figure, +10.8 ps, was 1.3
ps above sign-off's.

Clock slew. ``first_word_slab``, a register of ``ntd_gather`` on the gated ``first_word_clk``, lay at (126.8, 10.5) um, 97.6 um from the driver of its leaf (82.7, 64.0), whose
other nine sinks lie within 4 um of it. The tree stage moves registers off upper tree nets, but this one sat on
a leaf. ``u_gather.weight_slab`` lay 84.0 um from its leaf on the weight gate's clock, under the bar. Both have
more than 200 ps of setup on every path through them.

Fix
^^^

The eco stage (949fcc8) now sizes each input port buffer on a path under its aim to the smallest larger BUF of
its threshold that meets the aim, or else the best, and after its hold repair moves each register more than 60
um from its clock driver beside that driver when every path through it keeps 100 ps of setup. Both edits are
listed in ``eco.rpt``. Replayed on rel13's final database without routing, they sized ``input11988`` to BUFx6f
(+10.8 to +28.7 ps) and moved ``first_word_slab`` and ``u_gather.weight_slab``.

Run rel13b
----------

``make signoff`` in rel13's build at 949fcc8, which changes the eco stage's script, so the build restarted at
the eco stage at 20:24 and the sign-off command ran from 21:12 to 21:34. The eco stage (``eco.rpt``)::

   routed   setup 2.8 ps (scan_en low), tns 0.0 ps, hold 0.1 ps, slew, capacitance and fanout violators 2
   port buffer input11988 (lat_valid[0]): BUFx4_ASAP7_75t_SL 11.5 ps, BUFx6f_ASAP7_75t_SL 29.3 ps
   far register u_gather.weight_slab$_DFF_P_: 84.0 um from clkbuf_4_6__f_u_gather.u_weight_gate.gated_clk, 219.9 ps of setup through it, moved beside it
   far register first_word_slab$_DFF_P_: 97.6 um from clkbuf_4_5_0_u_gather.first_word_clk, 261.0 ps of setup through it, moved beside it
   repaired setup 20.7 ps (scan_en low), tns 0.0 ps, hold 9.2 ps, slew, capacitance and fanout violators 2
   cells changed, added or moved 35, nets routed again 78
   gcell x step 0.570 um: 521 macro pins within 12 nm of a vertical line
   gcell x step now 0.571 um, 462 lines: no macro pin within 12 nm of a vertical line
   final    setup 20.6 ps (scan_en low), tns 0.0 ps, hold 9.2 ps, slew, capacitance and fanout violators 6

The port buffer took the worst path from +11.5 to +29.3 ps on the routed parasitics, and the stage ended at
+20.6 ps, its aim, against +10.8 ps in rel13. Sign-off read +18.6 ps at SS (``res_ready`` to ``res_data[57]``) and hold +9.2 ps at FF, so the setup goal of 10 ps is met; the 2.0 ps between the stage and sign-off were not traced (rel13: 1.3 ps).

Verdict::

   FAIL  electrical   16 of 19 items passed, 425 s
           fail slew/func/SS: 4 pins over; worst u_gather.weight_slab$_DFF_P_/D 0.3777 ns (at most 0.32), first_word_slab$_DFF_P_/D 0.3774 ns (at most 0.32)
           fail slew/shift/SS: 4 pins over; worst u_gather.weight_slab$_DFF_P_/D 0.3777 ns (at most 0.32), first_word_slab$_DFF_P_/D 0.3774 ns (at most 0.32)
           fail slew/scan_enable/SS: 4 pins over; worst u_gather.weight_slab$_DFF_P_/D 0.3777 ns (at most 0.32), first_word_slab$_DFF_P_/D 0.3774 ns (at most 0.32)
   PASS  clocks       24 of 24 items passed, 1280 s
   PASS  goals        14 of 14 items passed, 0 s
   SIGNOFF FAIL ntd (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Every other item passed. The clock report met every goal (1,165 hold cells, SRAM leads at FF as in rel13), and
the own checks and the views' read-back passed with their twins. The three items stand in ``signoff/pending``
with their figures

Cause of the new miss. The two registers moved after the stage's slew repair, and the stage does not repair
again after a move, since the moved nets have no routed parasitics in its session. Each moved register's data
nets now run the 84 and 98 um that the register moved, and four data pins read more slew than Liberty's limit
at SS (0.3777 ns at ``u_gather.weight_slab``'s D, 0.3774 ns at ``first_word_slab``'s D, against 0.32). The
clock slew at TT that rel13 failed passes: the worst register clock pin reads 50.98 ps.

Not fixed in this build. Moving a register in the eco stage trades its clock wire for data wires that nothing
repairs. The register belongs next to its leaf from the tree stage on, where global route and its repair see
the wires, or else it keeps its place and takes a leaf buffer of its own; either changes the tree stage or
the eco stage and needs another build.

The views' reference pins
-------------------------

``flow/views.tcl`` now reads both corners' final SPEF before the SDC for the SDC views and keeps the driving
cell (923 ``set_driving_cell`` lines in each of ``ntd_func.sdc``, ``ntd_shift.sdc`` and ``ntd_scan_enable.sdc``).
Sign-off times one corner a session, so it picks a reference register for each corner, while the views' SDC
picks the register nearest the mean at both corners together. The names therefore differ; what counts is the
arrival. ``flow/reference_pins.tcl`` read each pin's offset from its clock's mean register arrival on rel13b's
final database, one corner a session, with the final SPEF and the SDC of the mode ``func``:

====== ============ ============================================= ========== =========================
Corner Clock        Sign-off's reference register                 Its offset Offset of the views' pick
====== ============ ============================================= ========== =========================
SS     ``core_clk`` ``u_array.g_row[0].g_col[0].u_mac.acc_q[18]`` 0.00 ps    -0.29 ps
TT     ``core_clk`` ``u_lat_in.g_lane[3].entry1_data_q[62]``      0.00 ps    +0.41 ps
FF     ``core_clk`` ``u_regs.waves_q[28]``                        0.00 ps    +0.35 ps
SS     ``apb_clk``  ``apb_prdata[18]``                            -0.02 ps   -0.03 ps
TT     ``apb_clk``  ``apb_prdata[14]``                            0.00 ps    +0.01 ps
FF     ``apb_clk``  ``apb_prdata[8]``                             +0.01 ps   +0.03 ps
====== ============ ============================================= ========== =========================

The views name ``u_slab1.wdata_q[92]`` on ``core_clk`` and ``apb_prdata[17]`` on ``apb_clk`` in the modes
``func`` and ``scan_enable``; ``ntd_shift.sdc`` names ``u_array.weight_word_q[35]`` on ``core_clk``, whose offset
was not read. So the budgets of ``ntd_func.sdc`` count from an arrival within 0.41 ps of sign-off's at every
corner. On rel13's final database, the same script read the register that the views' SDC picked without
wires, as the flow wrote it before a023546 (``u_regs.layout_q[106][2]`` and ``apb_addr[4]``), at +3.08 ps
(SS), +2.74 ps (TT) and +2.19 ps (FF) on ``core_clk`` and up to +0.49 ps on ``apb_clk``, where the views' new
pick read -0.28, +0.41 and +0.35 ps. ``check/views_check.py`` reads ``ntd_func.sdc`` at a top with the
platform's INVBUF library, which the driving cell needs, and passed its 11 checks in both runs.

Not run
-------

- ``signoff run --release`` on either build.
- A clean-checkout build of 949fcc8. Its stages up to detailed route have a023546's inputs by content, so such a
  build would repeat rel13's databases there at eight threads, as earlier builds repeated theirs; that was not
  checked here.
- The mode ``shift``'s reference register offset, and the reference pins on rel13b's Liberty views.

Figures
-------

Sign-off's figures (report.json) of rel12 (release 1.2), rel13 and rel13b:

=================================== ================= ================= ================= ==================
Figure                              rel12             rel13             rel13b            goal or bar
=================================== ================= ================= ================= ==================
verdict                             PASS, 29 passed   FAIL, 27 passed   FAIL, 28 passed
setup at SS (func)                  +16.0 ps          +9.6 ps           +18.6 ps          at least +10 ps
hold at FF, SS (func)               +9.0, +17.0 ps    +9.25, +23.0 ps   +9.2, +22.9 ps    at least +5 ps
clock slew at TT                    50.4 ps           73.6 ps           51.0 ps           at most 60 ps
data slew at SS                     301.6 ps          under 320 ps      377.7 ps          at most 320 ps
port registers from the mean, func  26.5 ps           41.8 ps           41.8 ps           at most 44.45 ps
power, sustained workload           44.77 mW          44.67 mW          44.67 mW          at most 45.1 mW
placed cells                        65,523            65,332            65,332            at most 70,743
synthesised cells                   56,357            56,337            56,337
mutants, control (access bench)     90.0%, 100%       93.3%, 100%       93.3%, 100%       90%, 100%
static IR drop                      1.28% (8.97 mV)   1.49% (10.4 mV)   1.49% (10.4 mV)   at most 3%
hold cells (clock report)           1,184             1,165             1,165             at most 1,200
detailed route                      7 passes, 78 min  7 passes, 76 min  rel13's
=================================== ================= ================= ================= ==================

The port registers' figure is sign-off's in the mode ``func`` (``u_lat_in.g_lane[1].tail_tag_q[6]`` at SS in
rel13b), 2.6 ps inside its bar, against 26.5 ps in rel12; the cause of the rise was not read. Excerpts of the
reports are in ``rel13_reports.txt``. ``runs/signoff.csv`` is rel13b's record (``--record``); release 1.2's is
``signoff_release12.csv``.

