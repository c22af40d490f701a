Release 1.2 run
===============

Run rel12, the release build of release 1.2, is ``make signoff`` in a clean clone of ``main`` at be15c0f, with
``build/`` linked to an empty folder under /var/cache and eight threads, started at 04:00 UTC on 2026-12-23 and
ended at 07:13 (193 min). Beside it ran only scripts outside the flow at four threads or fewer (the correlation on
rc1, the hold classes, and two runs of the tree stage at four threads from its placed database, which compared the
shared procedures of ``flow/clock_tree.tcl`` before and after and wrote nothing into its build). No second detailed
route or sign-off ran beside it. be15c0f changed no flow stage's inputs against f3bd393 (only the locked limits,
the pending list and the removal of ``make chain7_report``), so this is the first full build of f3bd393's flow.
Its tree database and global-route database equal run fix12f's byte for byte.

Verdict
-------

::

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff/pending`` was empty. ``record`` is not applicable because ``--record`` wrote the figures to
``runs/signoff.csv``, which is now this run's (release 1.1's is kept as ``signoff_release11.csv``). Every own
check passed with its failing twin (scan shift of eight chains, four-state outputs, SLVT share 0.9%,
utilization 45.4%, the views' read-back in 11 checks), the clock report met all its goals, and the hand-off
read the verdict back. ``sdc`` passed 30 of 30 items, the mode ``scan_enable`` with its 10 ns bound on
``scan_en``'s cross references among them, now that the limits file holds no bar on a ``set_max_delay``.

Figures
-------

Sign-off's figures (report.json), against the goals of release 1.2:

=================================== ================= ==========================
Figure                              rel12             goal
=================================== ================= ==========================
setup at SS (func)                  +16.0 ps          at least +10 ps
hold at FF, SS (func)               +9.0, +17.0 ps    at least +5 ps
power, sustained workload           44.77 mW          at most 45.1 mW
placed cells                        65,523            at most 70,743
synthesised cells                   56,357
branches, lines                     100%, 100%        100% of branches
mutants, control mutants            90.0%, 100%       at least 90%, 100%
router violations                   0                 0 within 10 iterations
clock slew at TT                    50.4 ps           at most 60 ps
port registers from the mean        26.5 ps (func)    at most 44.45 ps
static IR drop                      1.28% (8.97 mV)   at most 3%
hold cells in the database          1,184             at most 1,200
=================================== ================= ==========================

All 14 goals of ``signoff/ntd.toml`` passed. The hold-cell goal is the clock report's, not sign-off's. The
port registers' figure is sign-off's ``clocks`` item in the mode ``func`` at SS (``res_data[13]``, 2,065 port
registers); the figure ``port_skew_ns`` of report.json, 33.2 ps, is the mode ``scan_enable``'s, where every one
of the 9,292 scan flops takes ``scan_en`` and counts as a port register, against that mode's bar of 500 ps.

Detailed route
--------------

Seven passes to no violation (22,030, 3,191, 2,278, 34, 9, 9, 0), 78 min from the global route's database
(04:36) to the routed one (05:54), peak 29.1 GB; rc1 took seven passes and 78 min, rel11c fourteen and 129 min.
The goal of ten iterations is met. Sign-off's wire: 611,812 um and 755,211 vias.

The eco stage against sign-off
------------------------------

``build/ntd/eco/eco.rpt``::

   routed   setup -22.3 ps (scan_en low), tns -226.9 ps, hold -1.4 ps, slew, capacitance and fanout violators 26
   repaired setup 16.1 ps (scan_en low), tns 0.0 ps, hold 9.1 ps, slew, capacitance and fanout violators 2
   cells changed, added or moved 42, nets routed again 94
   final    setup 16.0 ps (scan_en low), tns 0.0 ps, hold 9.0 ps, slew, capacitance and fanout violators 2

Sign-off read setup +15.951 ps at SS and hold +8.994 ps at FF: the eco stage's last line is within 0.05 ps of
both (goal within 1 ps, met). The stage took 45 min (05:55 to 06:40), 36 of them in the ECO route, peak 31.9 GB.
Its repair resized 9 cells for setup (6 by Vt), buffered 5 nets for slew and fanout and added 31 hold cells.

The routed layout before repair read -22.3 ps of setup, against +15.0 ps at global route and +2.1 ps on rc1's
routed layout; its worst endpoint was ``u_array.weight_word_q[104]``, and 77 endpoints were under the stage's
20 ps aim. Nine resizes mended them all, so the loss lies in a few paths, but which wires cost the 37 ps was
not read (the stage keeps no routed path report). The two "violators" left after repair are the eco stage's
own count against its 5% slew and capacitance margins; sign-off's ``electrical`` passed 19 of 19.

Worst paths (sign-off, mode ``func``): setup at SS +16.0 ps from ``cfg_abort`` to ``u_gather.u_wave_gate``'s
enable (the OR5 path of record Placed timing of the 1.2 netlist), then +20.1 ps; hold at FF +9.0 ps from
``u_regs.errors_q[14]`` to ``core_rdata[14]`` across two gated branches. Excerpts are in
``rel12_reports.txt``.

Clock report on the final database
----------------------------------

Extracted parasitics, mode ``func`` (``build/ntd/final/reports/clock.rpt``): register insertion 299.7 ps mean
and 61.0 ps spread at SS (156.6 to 205.5 ps at FF), SRAM leads 55.7 to 89.6 ps at FF (window 50 to 105) and
95.4 to 146.9 ps at SS, 1,184 hold cells (at most 1,200), none on SRAM read data, no register on an upper tree
net, no single-load cell ahead of a tenth of the registers. Every goal met.

Hold cells by class
-------------------

``flow/hold_classes.tcl`` on this run's databases: phase ``classes`` on the tree stage's database before its
hold repair, then phase ``cells`` on the tree, global-route, eco and final databases. The tree stage had 1,579
endpoints under its 10 ps margin at FF (input ports 1,168, shift steps between leaves 230, functional 181).

============================== ======= ============ ===== =====
Hold cells                     tree    global route eco   final
============================== ======= ============ ===== =====
input ports                    593     593          593   593
functional                     267     273          274   274
shift steps between leaves     230     230          230   230
shift steps within a leaf      0       0            0     0
not under the margin at the    10      57           87    87
tree stage (SI, D)             (1, 9)  (32, 25)     (45,  (45,
                                                    42)   42)
total                          1,100   1,153        1,184 1,184
============================== ======= ============ ===== =====

The eco stage added 31 (one functional, 30 for endpoints that only the routed layout put under its 9 ps aim).
Every hold cell is ``HB4xp67_ASAP7_75t_R``, an RVT delay cell (sign-off's power instance list).

By class against rc1n
---------------------

rc1n is rc1's layout with the ``scan_en`` nets renamed (``rc1.rst``). Power and cells by class are ``make
power_classes`` (``power_release12.txt``; rc1n's ``power_rc1.txt``), insertion and leads the clock report on
each final database, timing sign-off's (mode ``func``).

============================================== =============================== ===============================
Class                                          rc1 (rc1n's sign-off)           rel12
============================================== =============================== ===============================
Power, sustained workload at TT                44.80 mW                        44.77 mW
Clock: tree buffers                            1,144 cells, 3.38 mW            1,142 cells, 3.36 mW
Clock: clock gates                             63 cells, 0.04 mW               63 cells, 0.04 mW
Sequential                                     4.83 mW                         4.83 mW
Combinational (synthesised logic)              46,931 cells, 3.92 mW           46,930 cells, 3.92 mW
Repair buffers                                 7,872 cells, 1.23 mW            6,709 cells, 1.22 mW
Of them hold cells                             2,346 cells, 0.025 mW           1,184 cells, 0.014 mW
Spare cells, ``scan_en`` tree                  715, 606 cells                  715, 606 cells
SRAM models, with the 12.4 mW stated           31.40 mW                        31.40 mW
Registers, of them on gated clocks             9,358, 7,494                    9,358, 7,494
Synthesised cells, placed cells                56,357, 66,689                  56,357, 65,523
``core_clk`` insertion at SS: min, mean, max   270.9, 300.2, 338.0 ps          271.8, 299.7, 332.8 ps
``core_clk`` insertion at FF: min, mean, max   158.4, 181.0, 204.9 ps          156.6, 180.0, 205.5 ps
Skew (spread of the registers) at SS, FF       67.1, 46.5 ps                   61.0, 48.9 ps
Port registers from the mean, sign-off, func   27.0 ps                         26.5 ps
SRAM clock lead over the register mean, SS     99.3 to 133.0 ps                95.4 to 146.9 ps
SRAM clock lead over the register mean, FF     60.1 to 71.1 ps                 55.7 to 89.6 ps
Setup at SS, TT, FF                            +20.7, +112.8, +157.4 ps        +16.0, +128.5, +173.5 ps
Hold at SS, TT, FF                             +24.7, +15.7, +5.5 ps           +17.0, +14.5, +9.0 ps
Eco stage: cells changed, nets routed again    61, 126                         42, 94
Detailed route                                 78 min, 7 iterations            78 min, 7 iterations
Eco stage (of it ECO route)                    39 min (31)                     45 min (36)
Wire, vias                                     614.9 mm, 762,612               611.8 mm, 755,211
SLVT share                                     0.9%                            0.9%
Static IR drop                                 1.28%                           1.28%
============================================== =============================== ===============================

Hold cells halved with the RVT delay cells (record Tree stage of release 1.2, section Hold cells by class);
their power is a few microwatts either way. The SRAM leads at FF spread wider than rc1's (u_act0 89.6 ps, the
most), inside the window that rc1's routed SRAM paths allow; the SRAM hook-ups read 73.2 ps for u_act0 after
legalisation at the tree stage. Setup at SS is 4.7 ps below rc1's, on the wave gate's enable, and hold at FF
3.5 ps above it.

Release bars
------------

``signoff run signoff/ntd.toml --release`` on this build, once; its verdict and failed items are in the release
notes (section Release 1.2).
