Run rc1: the first full build of release 1.2's candidate
========================================================

Run rc1 is ``make signoff`` in a clean clone of ``main`` at bc09950, with ``build/`` linked to an empty folder
under /var/cache and eight threads, started at 22:54 UTC on 2026-12-22 and ended at 01:52 on 12-23 (177 min).
Other work shared the machine, at four threads or fewer beside the detailed route; no second detailed route or
sign-off ran beside it. Its tree stage and global route repeat run int2's (record Clock tree of release 1.2): the
tree database and the global route's figures are the same.

Verdict
-------

::

   SIGNOFF FAIL ntd (not signed off): 20 passed; failed: gatesim, equiv, rtl, structure, crossings, power, ir,
   parasitics, goals; not applicable: frozen, antenna, levels, faults, record

One cause lies under every failed check but ``goals``. The ``scan_en`` tree (``flow/scan_enable.tcl``) named each
of its 607 buffers' output nets after the buffer, so the netlist that sign-off writes from the database declares
606 nets and instances of one name (one net had been renamed by the repairs). Yosys refuses it
(``ERROR: Cannot add cell `\scan_enable_1_0' because a signal with the same name was already created``), which
ended ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power``, ``ir`` and one item of ``gatesim`` in error, and
the extraction's names did not meet the netlist's, which left those 606 nets without parasitics (``parasitics``
failed at SS, TT and FF). ``goals`` failed on power, which no run measured. The own check ``scan_shift`` failed
for the same reason (Verilator refused the netlist), and with it ``scan_shift_fails``. The nets now take their
own names (8bd0b60), and ``make flow_checks`` fails on any net named after an instance.

Run rc1n reads rc1's layout again with those 606 nets renamed in a copy of its final database (a ten-line
OpenROAD script, not kept; no cell, wire or via changed) and the GDS, synthesised netlist and bumps of rc1,
through ``signoff run signoff/ntd.toml`` from a clone of bc09950, without ``--record``::

   SIGNOFF FAIL ntd (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Note on the figures below: 37.8 ps is report.json's ``port_skew_ns``, which is the mode ``scan_enable``'s figure, where
all 9,292 scan flops count as port registers against a bar of 500 ps; in the mode ``func``, against 44.45 ps,
rc1n's port registers lie within 27.0 ps of the mean at SS (sign-off's ``clocks`` item). The rows that
name 37.8 ps read the same way.

Every check passed, the 14 goals among them, but ``record``, which compares the figures with
``runs/signoff.csv``, still release 1.1's, and which ``make signoff``'s ``--record`` rewrites. The own checks
``scan_shift`` and ``scan_shift_fails`` passed on rc1n's database (8 chains shifted their full length). So
rc1's layout meets every locked limit and goal once the names are apart, but it was not signed off as built, and
its commit is not release 1.2.

Figures
-------

Sign-off's figures of rc1n (report.json), against the goals of release 1.2:

=================================== ================= ==========================
Figure                              rc1n              goal
=================================== ================= ==========================
setup at SS (func)                  +20.7 ps          at least +10 ps
hold at FF, SS (func)               +5.5, +24.7 ps    at least +5 ps
power, sustained workload           44.80 mW          at most 45.1 mW
placed cells                        66,689            at most 70,743
synthesised cells                   56,357
branches, lines                     100%, 100%        100% of branches
mutants, control mutants            93.3%, 100%       (locked bars 85%, 70%)
router violations                   0                 0 within 10 iterations
clock slew at TT                    53.1 ps           at most 60 ps
port registers from the mean        37.8 ps (note)    at most 44.45 ps
static IR drop                      1.28%             at most 3%
hold cells in the database          2,346             at most 1,200 (missed)
=================================== ================= ==========================

The clock report on rc1's final database (extracted parasitics) meets every goal of that report: register
insertion 300.2 ps mean and 67.1 ps spread at SS, SRAM leads 60.1 to 71.1 ps at FF and 99.3 to 133.0 ps at SS,
no hold cell on SRAM read data, no register on an upper tree net, no single-load cell ahead of a tenth of the
registers. It counted 2,346 hold cells, which its later goal of 1,200 would fail.

Hold cells of the final database by the class of the endpoints they feed (``flow/hold_classes.tcl``, phase
``cells``, with the endpoint classes of run fix12a, whose tree stage equals rc1's byte for byte): input ports
1,663, functional 344, shift steps between leaves 281, and 58 added at global route or the eco stage for
endpoints that were not under the margin at the tree stage; all ``BUFx2_ASAP7_75t_R`` (record Tree stage of
release 1.2, section Hold cells by class, gives the cause and the fix).

By class against release 1.1
----------------------------

Release 1.1 is run rel11c (record Release 1.1, section Release 1.1 against release 1.0); rc1's power and
cells by class are ``make power_classes``'s script on rc1n's sign-off power and final database, its insertion
and leads the clock report on rc1's final database, its timing sign-off's (rc1n, mode ``func``).

============================================== =============================== ===============================
Class                                          release 1.1 (rel11c)            rc1 (rc1n's sign-off)
============================================== =============================== ===============================
Power, sustained workload at TT                45.07 mW                        44.80 mW
Clock network                                  3.67 mW                         3.42 mW
Clock: tree buffers                            1,227 cells, 3.63 mW            1,144 cells, 3.38 mW
Clock: clock gates                             63 cells, 0.04 mW               63 cells, 0.04 mW
Sequential                                     4.84 mW                         4.83 mW
Combinational (synthesised logic)              48,242 cells, 3.93 mW           46,931 cells, 3.92 mW
Repair buffers                                 11,139 cells, 1.23 mW           7,872 cells, 1.23 mW
Of them hold buffers (cells named hold*)       4,987 cells, 0.07 mW            2,346 cells, 0.03 mW
Spare cells                                    none                            715 cells, 0.001 mW
``scan_en`` tree                               none                            606 cells, 0.003 mW
SRAM models, with the 12.4 mW stated           31.40 mW                        31.40 mW
Registers, of them on gated clocks             9,357, 7,494                    9,358, 7,494
Fill, taps and decaps                          107,302                         106,635
Synthesised cells, placed cells                57,668, 70,028                  56,357, 66,689
``core_clk`` insertion at SS: min, mean, max   392.6, 447.6, 486.5 ps          270.9, 300.2, 338.0 ps
``core_clk`` insertion at FF: min, mean, max   226.5, 261.6, 297.1 ps          158.4, 181.0, 204.9 ps
Skew (spread of the registers) at SS, FF       93.9, 70.6 ps                   67.1, 46.5 ps
Port registers from the mean, sign-off         38.9 ps                         37.8 ps
SRAM clock lead over the register mean, SS     232.6 to 253.2 ps               99.3 to 133.0 ps
SRAM clock lead over the register mean, FF     131 to 150 ps                   60.1 to 71.1 ps
Setup at SS, TT, FF                            +18.2, +135.0, +174.6 ps        +20.7, +112.8, +157.4 ps
Hold at SS, TT, FF                             +7.8, +14.0, +7.0 ps            +24.7, +15.7, +5.5 ps
Eco stage: cells changed, nets routed again    151, 330                        61, 126
Detailed route                                 129 min, 14 iterations          78 min, 7 iterations
Eco stage (of it ECO route)                    38 min (31)                     39 min (31)
Wire, vias                                     635.5 mm, 800,580               614.9 mm, 762,612
SLVT share                                     2.9%                            0.9%
Static IR drop                                 1.28%                           1.28%
============================================== =============================== ===============================

The ``scan_en`` tree counts 606 cells here: the class takes the cells named ``scan_enable_*``, and the repairs
had renamed one of the 607. Spare cells and the ``scan_en`` tree fell under the repair and logic classes
before; ``flow/power_classes.py`` now gives them classes of their own.

The eco stage against sign-off
------------------------------

The eco stage now extracts its routed result and reports it (design review V12). Its last line read setup
+20.7 ps and hold +5.5 ps; sign-off read +20.704 ps and +5.475 ps (rc1n; rc1 gave the same two figures). The
goal was within 1 ps: met. Before its repair the routed layout read +2.1 ps of setup and +1.3 ps of hold; the
repair changed, added or moved 61 cells, and the ECO route took 126 nets in 31 minutes to no violation. The
repair aimed at 9 ps of hold and the routed result gave 5.5 ps.

Detailed route
--------------

Seven iterations to no violation (21,822, 3,184, 2,205, 49, 9, 9, 0), 78 min, peak 28.8 GB, 614,821 um of
wire; release 1.1's run rel11c took fourteen iterations and 129 min. The goal of ten iterations is met. The
hold buffers on ``u_tile1``'s read data, where rel11c's route spent its tail, are gone (no hold cell on SRAM read
data).

Hold margin against the route
-----------------------------

``make correlation``'s scripts on rc1 (global route's estimate against the final layout with its SPEF, one
corner a session) gave, at FF, 175 endpoints between 0 and 12 ps at the estimate, read at worst 2.26 ps worse
on the routed layout (99th percentile 2.26, median 0.99 ps better), and none negative after routing; at SS none
in that band. Record Tree stage of release 1.2, section The repair's margin, says what follows for the margin.

Slew against the route
----------------------

In that first comparison the routed list of slew at FF came out empty and its worst routed slew read 0.0 ps.
The cause was the script, not the layout: it dumped only the pins over a 250 ps limit (``report_check_types
-max_slew -violators``), and no routed pin at FF is over 250 ps, so the list was empty and the comparison took
its default of 0 as the worst. It also read rc1's own extraction, which had lost the 606 ``scan_en`` nets (see
Verdict). ``flow/correlation.tcl`` now writes the slew of every pin and fails if it reads none, and
``flow/correlation.py`` gives each side's count over 250 and 320 ps and its ten worst pins with their slew on
the other side. Run again on rc1's global route against rc1n's final database with sign-off's extraction
(``make correlation CORRELATION_ROUTED=... CORRELATION_SPEF=.../CORNER.spef``; the same commands, run by
hand at four threads), hold is unchanged (175 endpoints in the band at FF, worst -2.26 ps, none negative) and:

=========================== ============================ ============================
Slew                        SS: estimated, routed        FF: estimated, routed
=========================== ============================ ============================
pins timed                  245,205, 245,311             245,205, 245,311
pins over 250 ps            1,339, 1,572                 36, 0
pins over 320 ps            0, 0                         0, 0
worst pin                   271.7, 300.0 ps              264.8, 248.9 ps
=========================== ============================ ============================

At FF the estimate's worst pins (``_89703_/A2`` and its neighbours, 264.8 ps) read 231 to 236 ps routed, and
the routed worst (``_65863_/A2``, 248.9 ps) read 208 ps at the estimate; at SS the routed worst (``_97490_/A2``,
300.0 ps) read 270.9 ps at the estimate. No pin is near sign-off's limit at either corner on either side.
