Runs
====

One row for each run that decided something. Times are UTC. A commit marked "working tree" ran on RTL that was
committed later in the named commit's form, so its figures are not reproducible from a commit. WNS and TNS are
setup at SS (0.63 V, 100 C) with 5% derates, the clock's uncertainty, ideal clocks, parasitics estimated from
placement and ``scan_en`` held low as in the sign-off mode ``func``, except for pass1, whose figures are
sign-off's on the extracted layout (worst of all modes and corners), and for the rows from rel11a on, whose
figures are those of the stage reached, with that stage's parasitics (global route's from its route). Hold is
the worst hold slack, DRC the router's violations at the end of detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 6 10 9 11 7 8 6 13

   * - Run
     - Date
     - Commit
     - ROWS
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
   * - synth-1
     - 12-19 23:00
     - working tree, before 5e6f5bd
     - 4
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 72,522 cells, 9,426 um2
   * - rows-1
     - 12-19 23:10
     - working tree, before 5e6f5bd
     - 3, 4, 5
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 65,345 / 72,522 / 80,113 cells
   * - place-1
     - 12-20 00:05
     - working tree, before 5e6f5bd
     - 4
     - detailed placement
     - -331.5
     - -723.6
     - not run
     - not run
     - not run
     - 47.6% utilization
   * - place-2
     - 12-20 00:55
     - working tree, before 5e6f5bd
     - 4
     - detailed placement
     - -578.7
     - -662.1
     - not run
     - not run
     - not run
     - 48.4% utilization
   * - ci-1
     - 12-20 01:53
     - d4d91d6
     - 3
     - detailed placement
     - -428.6
     - -87.0
     - not run
     - not run
     - not run
     - 46.5%, 62,054 cells
   * - timing-base
     - 12-20 02:00
     - working tree, as bf72fd1
     - 3
     - detailed placement
     - -407.8
     - -92.2
     - not run
     - not run
     - not run
     - 70,257 placed cells
   * - timing-r2
     - 12-20 02:10
     - working tree
     - 3
     - detailed placement
     - -31.6
     - -0.3
     - not run
     - not run
     - not run
     - 69,460 placed cells
   * - timing-r3
     - 12-20 02:20
     - working tree
     - 3
     - detailed placement
     - -48.9
     - -2.0
     - not run
     - not run
     - not run
     - 67,802 placed cells
   * - timing-r4
     - 12-20 02:25
     - working tree
     - 3
     - detailed placement
     - -80.7
     - -47.0
     - not run
     - not run
     - not run
     - 67,816 placed cells
   * - timing-r5
     - 12-20 02:40
     - working tree
     - 3
     - detailed placement
     - -11.6
     - -0.2
     - not run
     - not run
     - not run
     - 67,836 placed cells
   * - timing-r6
     - 12-20 02:53
     - 0f9e3d4
     - 3
     - detailed placement
     - -27.1
     - -0.1
     - not run
     - not run
     - not run
     - 46.4%, 62,683 cells, 68,427 placed
   * - ci-2
     - 12-20 03:28
     - 1c15d40
     - 3
     - detailed placement
     - -27.1
     - -0.1
     - not run
     - not run
     - not run
     - 46.4%, 62,683 cells
   * - route-trial
     - 12-20 04:20
     - deb6eb0, flow stages in the working tree
     - 3
     - global route
     - +5.5
     - 0.0
     - +1.3 ps
     - 0
     - not run
     - 73,125 cells, stopped at detailed route
   * - ci-3
     - 12-20 05:10
     - 3089cc1
     - 3
     - detailed placement
     - -5.9
     - -0.01
     - not run
     - not run
     - not run
     - 46.4%, 63,088 cells
   * - pass1
     - 12-20 04:48 to 08:42
     - 41ba9be (RTL f6a9697)
     - 3
     - sign-off
     - -14.6
     - -0.01
     - +2.1 ps
     - 0
     - 0
     - 46.4% frozen, 51% laid out, 72,186 cells
   * - ci-4
     - 12-20 08:44
     - 89f9e5f
     - 3
     - detailed placement
     - -5.9
     - -0.01
     - not run
     - not run
     - not run
     - 48.0% placed, 63,088 cells
   * - pass1-signoff
     - 12-20 09:00
     - f038047
     - 3
     - sign-off
     - -14.6
     - -0.01
     - +2.1 ps
     - 0
     - 0
     - same layout as pass1
   * - base-2
     - 12-20 09:58
     - f251b39
     - 3
     - global route
     - +3.3
     - 0
     - +5.5 ps
     - 0
     - not run
     - 72,186 cells, pass1 repeated on a new machine
   * - trial-1
     - 12-20 10:22
     - working tree, before 8b01a90
     - 3
     - clock tree
     - +4.9
     - 0
     - repaired to 3 ps
     - not run
     - not run
     - placed WNS -144.9 ps, early synthesis variant
   * - trial-2
     - 12-20 10:39
     - working tree, as 6cc4743 with a full second route
     - 3
     - global route
     - +5.0
     - 0
     - -12.0 ps
     - 0
     - not run
     - 71,515 cells, 24.6%
   * - trial-2-incr
     - 12-20 11:25
     - working tree, as 6cc4743
     - 3
     - global route
     - +3.6
     - 0
     - +3.0 ps
     - 0
     - not run
     - 71,515 cells, 24.5%
   * - ci-5
     - 12-20 11:54
     - 6cc4743
     - 3
     - placement (CI)
     - not read
     - not read
     - not run
     - not run
     - not run
     - ci: 3 passed, 0 failed, 15 minutes
   * - closure
     - 12-20 11:54
     - 6cc4743 clean clone, then 4674a0d, 19ef47f
     - 3
     - sign-off
     - +12.5
     - 0
     - -5.3 ps
     - 0
     - 0
     - 71,515 cells, 50.4% laid out; SIGNOFF FAIL (hold, slew)
   * - corr-closure
     - 12-20 16:34
     - dfc4009 scripts on closure's databases
     - 3
     - analysis
     - n/a
     - n/a
     - FF error 99.9th pct -9.8 ps
     - n/a
     - n/a
     - estimate against route by endpoint and pin
   * - eco-nbr
     - 12-20 16:40
     - 09e06ac eco stage, closure's routed database
     - 3
     - ECO route, stopped
     - +20.1 (routed)
     - 0
     - -5.3 ps before repair
     - n/a
     - 2,254 after iteration 1
     - 137 cells, 806 nets routed again; stopped in iteration 2
   * - mut-own
     - 12-20 16:48
     - 09e06ac, access bench left out
     - 3
     - mutants
     - not run
     - not run
     - not run
     - not run
     - not run
     - 25 of 30 (83.3%), 19 of 20 control
   * - release-grt1
     - 12-20 16:43
     - 09e06ac clean clone
     - 3
     - global route, stopped
     - +5.0 (tree)
     - 0
     - +9.7 ps (tree)
     - 0
     - not run
     - GRT-0229 in setup repair after 747 iterations
   * - eco-win1 to 5
     - 12-20 17:40
     - closure's ECO repair in windows
     - 3
     - ECO route of a window
     - not read
     - not read
     - not read
     - n/a
     - 0, 0, open, DRT-1231, DRT-1231
     - the retry routed eco-win4 to 2 boundary shorts
   * - release
     - 12-20 16:43
     - 09e06ac clean clone, then ae3ca63, 31258bc, 2f5e0d4; sign-off at a8a5766
     - 3
     - sign-off
     - +0.19
     - 0
     - +1.2 ps
     - 0
     - 0
     - 74,766 cells, 51.3% laid out; SIGNOFF PASS
   * - release-bars
     - 12-20 21:13
     - a8a5766 clean clone, release's build
     - 3
     - sign-off --release
     - +0.19
     - 0
     - +1.2 ps
     - 0
     - 0
     - SIGNOFF FAIL: 28 passed, mutants 25 of 30 by the own bench
   * - ci-7
     - 12-20 21:37
     - 51d0db2 clean clone, empty HOME
     - 3
     - placement (CI)
     - not read
     - not read
     - not run
     - not run
     - not run
     - ci: 3 passed, 0 failed, 15 minutes
   * - tree-plan
     - 12-21 01:25
     - 111c920, tree settings later in 7c478c6
     - 3
     - clock tree only
     - not read
     - not read
     - not read
     - not run
     - not run
     - clock power 10.3 to 5.9 mW at TT (estimate), tree buffers 1,349 to 891
   * - plan-grt
     - 12-21 01:34
     - 111c920 with 7c478c6's tree (working tree)
     - 3
     - global route
     - +5.2
     - 0
     - +9.9 ps
     - 0
     - not run
     - 73,038 cells; insertion 329 ps at SS (estimate)
   * - eco-rule
     - 12-21 02:10
     - release's routed database, rule on M4 to M7 (working script)
     - 3
     - ECO route, stopped at 60% of its first iteration
     - -24.8 before repair
     - not read
     - -3.6 ps before repair
     - not run
     - 127 at 60%
     - stopped twice by the kernel for memory
   * - gate-tree
     - 12-21 02:21
     - b613c30 clean clone
     - 3
     - global route, stopped
     - -0.9 at the tree
     - not read
     - not read
     - not read
     - not run
     - insertion 429 ps at SS; latent and result groups 45.1 and 61.7 ps from the mean
   * - rel11a
     - 12-21 03:22
     - d36e0b0 clean clone
     - 3
     - global route, stopped
     - -170.4
     - -1.72
     - +7.2 ps
     - 0
     - not run
     - 75,310 cells; hold at the tree left at -25.1 ps; port groups within 23 ps
   * - grt-b
     - 12-21 04:10
     - 8ccfe53, rel11a's build
     - 3
     - global route
     - -170.4
     - -1.72
     - +7.2 ps
     - 0
     - not run
     - the same as rel11a
   * - grt-c
     - 12-21 04:41
     - b8820e5, rel11a's build
     - 3
     - detailed route, stopped after five iterations
     - +5.0
     - 0
     - +7.2 ps
     - 0
     - 103
     - 75,326 cells; 29 slew pins over 320 ps at two drivers; route 21,993 to 103 in 103 minutes
   * - power-cts
     - 12-21 04:30
     - rel11a's tree and release's global route
     - 3
     - power estimate
     - not read
     - not read
     - not read
     - not run
     - not run
     - 45.0 mW gated at the tree, 57.3 mW release 1.0 at global route (TT, workload activity)
   * - order
     - 12-21 07:20
     - 766affd's flow/scan_order.tcl, on grt-c's balanced tree
     - 3
     - tree, repair
     - +5.0
     - 0
     - -12.9 ps
     - not run
     - not run
     - hold endpoints before repair 6,495 to 3,142 (scan-in 3,640 to 285); hold cells 8,907 to 4,525
   * - r11c
     - 12-21, after 07:38
     - 766affd clean clone (placement and earlier from r11's build by content)
     - 3
     - global route, stopped
     - not read
     - not read
     - -12.6 ps at the tree
     - 5 gcells
     - not run
     - the second round's incremental route stopped with GRT-0116, five gcells over by one track among the
       gated stage clocks by the die's middle
   * - r12
     - 12-21 08:37
     - 3631a66 clean clone, global route at ac865be
     - 3
     - global route; detailed route stopped at its start
     - -108.5
     - -12.54
     - -203.9 ps
     - 5 gcells
     - not run
     - the same overflow let stand: a stage clock detoured to 772 ps of insertion at SS; 71,339 cells,
       1,761 hold endpoints and 590 hold buffers in the first round
   * - grt-adj
     - 12-21 09:42
     - c360258's global route (M3 to M7 reserve 18%) on r12's tree
     - 3
     - global route
     - +15.1
     - 0
     - +9.8 ps
     - 0
     - not run
     - first route -58.3 ps and -13.0 ps of hold before repair (r12: -65.8 and -34.8); 436 hold endpoints,
       129 hold buffers; 69,926 cells
   * - grt-freeze
     - 12-21 09:42
     - r12's global route (reserve 25%), clock drivers and registers held during legalisation
     - 3
     - global route, stopped
     - -160.3 after the first round
     - not read
     - not read
     - not read
     - not run
     - DPL-0033: a held register sized up by setup repair overlapped its held neighbour
   * - grt-full
     - 12-21 09:42
     - r12's global route (reserve 25%), a full route in place of the second incremental one
     - 3
     - global route
     - -58.7
     - not read
     - -18.0 ps
     - 0
     - not run
     - after the first round -160.3 ps and -203.3 ps of hold, as r12; the full route undid the clock detours
   * - rel11
     - 12-21 08:37
     - clean clone, c360258's inputs by content; global route of grt-adj
     - 3
     - eco stage, stopped in its route
     - +15.1 at global route
     - 0
     - +9.8 ps at global route
     - 0
     - 0 after detailed route
     - detailed route 23,045, 3,999, 3,448, 564, 295, 163, 110, 89, 41, 29, 4, 3, 3 over iterations 0 to 12
       and 0 at iteration 13 (237 minutes); routed -1.5 ps setup, -1.8 ps hold; eco 65 cells, 140 nets
   * - repro
     - 12-21 14:42
     - 7201595 clean clone, empty build
     - 3
     - global route (make grt)
     - +15.1
     - 0
     - +9.8 ps
     - 0
     - not run
     - tree database byte-identical to rel11's; global route: instances, nets and guides equal to the
       kept ones
   * - rel11b
     - 12-21 14:41
     - 7201595 clean clone on rel11's kept build; eco stage and after at 2380592
     - 3
     - sign-off: SIGNOFF FAIL, 27 passed; failed clocks, goals
     - +6.52 (sign-off, SS)
     - 0
     - +5.2 ps (FF)
     - 0
     - 0
     - ECO route stopped twice with DRT-1231 at 7201595 (gcell line 12 nm inside the tile SRAMs' pins);
       at 2380592 0 violations in 58 minutes; 45.06 mW; 69,972 cells; clock slew 111.6 ps at
       ``u_slab0.ce_q``
   * - rel11b2
     - 12-21 18:39
     - rel11b's clone at 7ea5cad, from rel11's kept detailed route
     - 3
     - sign-off: SIGNOFF FAIL, 28 passed; failed goals only
     - +3.98 (sign-off, SS)
     - 0
     - +4.8 ps (FF)
     - 0
     - 0
     - ``u_slab0.ce_q`` moved to a leaf (6ec4b5b): clock slew 52.6 ps; eco margins 20 and 9 ps (7ea5cad):
       140 cells, 312 nets, setup and hold goals missed; 45.07 mW; 70,024 cells
   * - eco-replay
     - 12-21 20:50
     - rel11's detailed-route database and rel11b2's routed SPEF, the eco stage's repair replayed outside the
       flow at 7ea5cad
     - 3
     - setup and hold repair, no route
     - -1.52 before; +20.4 to +21.7 after, by variant
     - 0
     - -1.77 before; +9.0 after
     - 0
     - not run
     - a pin swap timed without wire read the worst path at +36.4 ps (+4.0 routed); estimates of changed nets
       optimistic (placement +74.3, global route +23.9, routed +7.0 at that path); sizing alone kept the
       readings; a moved clock sink's stale section put a launch clock 6 ps late at FF
   * - rel11b3
     - 12-21 21:18
     - rel11b's clone at 8ebe33b, from rel11's kept detailed route
     - 3
     - sign-off: SIGNOFF FAIL, 28 passed; failed goals only (two pending rows with nothing under them, branches)
     - +18.2 (sign-off, SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0
     - setup repair by sizing and threshold swaps, moved clock nets on a spliced estimate (8ebe33b): 151
       cells, 330 nets, ECO route 33 minutes; setup and hold goals met; 45.07 mW; 70,028 cells
   * - rel11b3-open
     - 12-21 22:29
     - rel11b3's build at 4eeb85a (setup and hold rows out of the pending list)
     - 3
     - sign-off without ``--record``: SIGNOFF FAIL, 28 passed; failed record; open goals (the branch row)
     - +18.2 (sign-off, SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0
     - the record check compares with release 1.0's ``signoff.csv`` unless ``--record`` writes it
   * - drtdiag
     - 12-21 22:55
     - rel11's kept global route, ``flow/drt.tcl`` with ``-drc_report_iter_step 1``
     - 3
     - detailed route, 0 violations in 131 minutes (first attempt killed for memory at 22:31 beside a
       sign-off run)
     - not timed
     - not timed
     - not timed
     - 0
     - see Records
     - counts, instances and every net's routed length equal rel11's; after iteration 5 every violation in
       6 x 10 um at the foot of ``u_tile1``'s pin edge (85% cell area, 195 hold buffers on its read data)
   * - rel11c
     - 12-22 01:52
     - clean clone of 7057783, ``build/`` empty (release 1.1)
     - 3
     - sign-off: SIGNOFF OPEN, 28 passed; open goals (the branch row)
     - +18.2 (sign-off, SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0
     - release 1.1: 45.07 mW, 70,028 cells; detailed route equal to rel11's, final database equal to
       rel11b3's byte for byte; 3 h 31 min
   * - rel11c-release
     - 12-22 05:24
     - rel11c's build at 7057783, ``signoff run --release``
     - 3
     - release bars: SIGNOFF FAIL, 29 passed; failed goals (mutants 86.7% and control 95% by the own bench
       alone against the goals of 90 and 100; the branch row); the locked mutant bars pass
     - +18.2 (sign-off, SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0
     - the release bars of release 1.1, once
   * - pinmap-cmp
     - 12-22 04:55
     - ``make pdn`` in a clean clone of a8a5766; rel11c's detailed-route database
     - 3
     - power grid (release 1.0's pins)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - every pin shape of 1,365 and the die equal to release 1.1's
   * - seq-trial
     - 12-22 06:37
     - working tree of 85a08a6 with the removal of d88a0a8
     - 3
     - global route, stopped
     - -62.5 (tree stage)
     - not read
     - +9.6 ps (FF, tree stage)
     - not run
     - not run
     - the SRAM tap search found only the root buffer: hold -119.9 ps at 3,811 endpoints before repair,
       6,456 hold buffers at the tree; 71,304 cells after the tree; the removal was taken back (ee7c26b)
   * - bench-111
     - 12-22 07:01
     - ee7c26b
     - 3
     - ``signoff run --only lock,design,bench,coverage,mutants``
     - not run
     - not run
     - not run
     - not run
     - not run
     - all pass; lines 862 of 862, branches 363 of 364; mutants 28 of 30 and 20 of 20 with the access bench,
       the own bench alone 83.3% and 95%
   * - rel111
     - 12-22 07:00
     - clean clone of ee7c26b, ``build/`` empty (release 1.1.1)
     - 3
     - sign-off: SIGNOFF PASS, 29 passed; release bars not run
     - +18.2 (sign-off, SS)
     - 0
     - +7.0 ps (FF)
     - 0
     - 0
     - release 1.1.1: layout equal to rel11c's by content, GDS but for 182 date records; branches 363 of 364;
       3 h 30 min
   * - spares-base
     - 12-22 17:38
     - 994611e
     - 3
     - global route
     - +15.1
     - 0
     - +9.8 ps (FF)
     - 0
     - not run
     - 69,920 cells; 355 hold buffers at global route
   * - spares-1
     - 12-22 18:07
     - 65ab02c
     - 3
     - global route
     - +15.0
     - 0
     - +3.4 ps (FF)
     - 0
     - not run
     - 71,469 cells with 715 spares; 1,213 hold buffers at global route, on port budgets read without wires
   * - spares
     - 12-22 19:22
     - 24e2e3d
     - 3
     - global route
     - +14.8
     - 0
     - +8.4 ps (FF)
     - 0
     - not run
     - 70,617 cells with 715 spares; 355 hold buffers at global route
   * - scan-base
     - 12-22 20:20
     - copy of 994611e, the synthesis of scan-en
     - 3
     - global route
     - +15.1
     - 0
     - +9.8 ps
     - 0
     - not run
     - 16,206 um2; ``scan_en`` in chains of 2 to 41 buffers, 259.0 ps at its loads placed
   * - scan-en
     - 12-22 21:00
     - 81e55b4
     - 3
     - global route
     - -28.5
     - -0.05
     - +6.4 ps
     - 0
     - not run
     - 16,189 um2; mode ``scan_enable``; ``scan_en`` on a tree of 7 levels, 135.1 ps at its loads, hold
       +55.9 ps at FF
   * - rtl12-grt
     - 12-22
     - b17ca05
     - 3
     - tree stage
     - not read
     - not read
     - not read
     - not run
     - not run
     - stopped in the tree stage: the SRAM tap search of release 1.1 found no candidate buffer on the new
       netlist (design review V8)
   * - rtl11-tap
     - 12-22
     - ee7c26b, tap search patched outside the repository
     - 3
     - global route
     - +15.0
     - 0
     - not read
     - 0
     - not run
     - the path from launch_slot[0] into u_stage +15.2 ps (design review V4); not reproducible from a commit
   * - rtl12-tap
     - 12-22
     - 52f1f57, tap search patched outside the repository
     - 3
     - global route
     - +10.7
     - 0
     - +3.8 ps
     - 0
     - not run
     - from next_slot into u_stage +15.1 ps, from select_launch_q +91.4 ps; the block's worst path on
       u_gather.u_wave_gate's enable; not reproducible from a commit
   * - base
     - 12-22 17:34
     - 994611e (release 1.1's flow, 1.1.1's RTL)
     - 3
     - global route
     - +15.1
     - 0
     - +9.8 ps
     - 0
     - not run
     - 69,920 cells; tree stage: insertion 460.4 ps mean at SS, 4,525 hold buffers, 339 on SRAM read data
   * - int1
     - 12-22 20:14
     - 165d7b2
     - 3
     - global route
     - +15.2
     - 0
     - +10.0 ps
     - 0
     - not run
     - 65,690 cells with 715 spares; insertion 315.1 ps mean at SS, 2,314 hold buffers
   * - r111a
     - 12-22 21:04
     - 66ca56e with ee7c26b's RTL
     - 3
     - global route
     - +14.5
     - 0
     - +9.7 ps
     - 0
     - not run
     - 67,676 cells; 2,763 hold buffers
   * - int2
     - 12-22 21:52
     - ca1685e
     - 3
     - global route
     - +6.5
     - 0
     - +10.0 ps
     - 0
     - not run
     - 65,921 cells with 715 spares; insertion 315.1 ps mean at SS, SRAM leads 52.1 to 66.3 ps at FF, 2,295
       hold buffers
   * - r111
     - 12-22 21:52
     - ca1685e with ee7c26b's RTL
     - 3
     - tree stage
     - +5.0
     - not read
     - not read
     - not run
     - not run
     - insertion 326.4 ps mean at SS, SRAM leads 56.1 to 70.4 ps at FF, 2,168 hold buffers
   * - fix12a
     - 12-22 23:06
     - bc09950, database before hold repair kept
     - 3
     - tree stage
     - -25.6
     - -0.09
     - not read
     - not run
     - not run
     - tree database equal to int2's; 2,199 hold cells, 1,663 of them on input-port paths
   * - fix12b
     - 12-22 23:49
     - working tree, fb9dd31's gate enables and SRAM rounds
     - 3
     - tree stage
     - -11.7
     - -0.02
     - not read
     - not run
     - not run
     - wave gate's enable -23.5 to -7.2 ps after repair; 2,202 hold cells
   * - fix12c
     - 12-23 00:33
     - working tree, fb9dd31 without its delay cells
     - 3
     - tree stage
     - -11.8
     - -0.02
     - not read
     - not run
     - not run
     - port branches 25 ps ahead; 1,974 hold cells
   * - fix12d
     - 12-23 01:10
     - fb9dd31
     - 3
     - global route
     - +15.4
     - 0
     - +10.0 ps
     - 0
     - not run
     - 64,847 cells, 1,224 hold cells (1,166 at the tree)
   * - fix12e
     - 12-23 01:58
     - fb9dd31 without the port lead
     - 3
     - global route
     - +15.0
     - 0
     - +10.0 ps
     - 0
     - not run
     - 64,774 cells, 1,153 hold cells (1,100 at the tree)
   * - fix12f
     - 12-23 02:45
     - working tree, 8bd0b60's flow
     - 3
     - global route
     - +15.0
     - 0
     - +10.0 ps
     - 0
     - not run
     - the same figures as fix12e; every clock-report goal met at the tree stage
   * - r111b
     - 12-23 01:10
     - fb9dd31 with ee7c26b's RTL, ``build/`` empty
     - 3
     - global route
     - +15.5
     - 0
     - +9.9 ps
     - 0
     - not run
     - 66,272 cells, 1,385 hold cells
   * - r111c
     - 12-23 02:50
     - working tree, 8bd0b60's flow with ee7c26b's RTL, ``build/`` empty
     - 3
     - global route
     - +15.0
     - 0
     - +10.0 ps
     - 0
     - not run
     - 66,281 cells, 1,420 hold cells (1,199 at the tree); every clock-report goal met at the tree stage
   * - rc1
     - 12-23 01:52
     - clean clone of bc09950, ``build/`` empty
     - 3
     - sign-off: SIGNOFF FAIL, 20 passed
     - +20.7 (sign-off, SS)
     - 0
     - +5.5 ps (FF)
     - 0
     - 0
     - netlist names clash (scan_en tree), so sign-off's netlist reads ended in error; 7 route iterations, 78 min; 177 min in all
   * - rc1n
     - 12-23 02:15
     - rc1's layout, scan_en nets renamed; checks of bc09950
     - 3
     - sign-off: SIGNOFF FAIL on record alone, 29 passed
     - +20.7 (sign-off, SS)
     - 0
     - +5.5 ps (FF)
     - 0
     - 0
     - 44.80 mW, 66,689 placed cells, 2,346 hold cells; every goal met
   * - corr12
     - 12-23 04:25
     - be15c0f's correlation scripts (working tree, in 907e01b)
     - 3
     - rc1's global route against rc1n's final layout and sign-off SPEF
     - not run
     - not run
     - -2.26 ps worst error (FF)
     - not run
     - not run
     - slew of every pin: routed FF worst 248.9 ps, none over 250, which had left the old list empty
   * - tree4
     - 12-23 05:50
     - be15c0f and bea80f3's shared procedures, four threads
     - 3
     - tree stage from rel12's placed database, twice
     - -12.2 (tree stage)
     - not run
     - not run
     - not run
     - not run
     - the three databases equal byte for byte before and after the shared procedures; 30 bytes differ from rel12's eight-thread tree
   * - tree8
     - 12-23 08:16
     - be15c0f and 641d3f9, eight threads
     - 3
     - tree stage from rel12's placed database, three times (after, then before and after side by side)
     - -12.2 (tree stage)
     - not run
     - not run
     - not run
     - not run
     - all three databases equal byte for byte; 62 bytes differ from rel12's (make's) tree, every instance, location and net equal
   * - rel12
     - 12-23 07:13
     - clean clone of be15c0f, ``build/`` empty
     - 3
     - sign-off: SIGNOFF PASS, 29 passed
     - +16.0 (sign-off, SS)
     - 0
     - +9.0 ps (FF)
     - 0
     - 0
     - release 1.2; 44.77 mW, 65,523 placed cells, 1,184 hold cells; every goal met; 7 route passes, 78 min; 193 min in all
   * - rel12-release
     - 12-23 07:36
     - rel12's build, ``signoff run --release``
     - 3
     - SIGNOFF FAIL on goals alone, 29 passed
     - +16.0 (sign-off, SS)
     - 0
     - +9.0 ps (FF)
     - 0
     - 0
     - the release bars, once: mutants 86.7% and control 95% by the design's own bench alone (goals 90, 100)
   * - rel13
     - 12-23 19:48
     - clean clone of a023546, ``build/`` empty; sign-off at ef02e25
     - 3
     - sign-off: SIGNOFF FAIL, 27 passed
     - +9.6 (sign-off, SS)
     - 0
     - +9.25 ps (FF)
     - 0
     - 0
     - the empty-mask repair and the views' reading order; failed on clock slew at TT (73.6 ps, ``first_word_slab``) and the setup goal (9.57 against 10 ps); 7 route passes, 76 min
   * - rel13b
     - 12-23 21:34
     - rel13's build at 949fcc8, from the eco stage
     - 3
     - sign-off: SIGNOFF FAIL, 28 passed
     - +18.6 (sign-off, SS)
     - 0
     - +9.2 ps (FF)
     - 0
     - 0
     - the eco stage sizes a port buffer and moves two far registers; failed on data slew at SS (377.7 ps against 320) at the moved registers' D pins; not signed off
   * - rel14
     - 12-24 01:38
     - clean clone of a983e53, ``build/`` empty; sign-off at 547ac84
     - 3
     - sign-off: SIGNOFF FAIL, 28 passed
     - +20.2 (sign-off, SS)
     - 0
     - +6.4 ps (FF)
     - 0
     - 0
     - far registers on leaf buffers of their own in the tree stage; failed on the port registers' clock at TT and FF (45.2 and 45.7 ps against 44.45, ``clkbuf_leaf_11_core_clk_regs``); 7 route passes, 67 min
   * - rel14b
     - 12-24 02:49
     - rel14's build at 192f245, from the eco stage
     - 3
     - sign-off: SIGNOFF PASS, 29 passed
     - +19.8 (sign-off, SS)
     - 0
     - +6.2 ps (FF)
     - 0
     - 0
     - release 1.3; the eco stage sizes the late leaf to BUFx16f (port registers 42.9 ps at SS, 42.1 at FF); 44.68 mW, 65,424 placed cells; clock report misses its hold-cell goal (1,262 against 1,200)
   * - rel15
     - 12-25 05:42
     - clean clone of 6aaf6a4, ``build/`` empty
     - 3
     - global route (stopped in detailed route)
     - +15.1
     - 0
     - +10.1 ps (FF)
     - 0
     - not routed
     - the tip's tree: 1,173 hold cells at the tree stage, 1,214 at global route, 99 of them into ``u_array.weight_word_q``
   * - rel15b
     - 12-25 09:44
     - rel15's placement; tree stage and global route at 1a5c4aa, detailed route, and sign-off at c63f356
     - 3
     - sign-off: SIGNOFF PASS, 29 passed
     - +24.4 (sign-off, SS)
     - 0
     - +9.2 ps (FF)
     - 0
     - 0
     - far-register buffers beside the old leaf's driver: 1,108 hold cells at the tree stage, 1,149 at global route, 1,168 final; eco-stage clock repeaters on three leaves; 44.67 mW, 65,339 placed cells; clock report misses two goals from the repeaters (insertion spread 106.8 ps against 95, 20 registers on an upper net)

Records
-------

=================== ==========================================================================================
Run                 Record
=================== ==========================================================================================
synth-1             ``synth_cells.rst``, cells and area by module of the first synthesis
rows-1              ``rows.rst``, the ``ROWS`` study and choice
place-1, place-2    ``floorplan.rst``, ``place.rst`` and ``ir_trial.rst``, floorplan, first placements, trial IR
ci-1, ci-2          ``ci.rst``, the CI target from a clean clone
timing-base to r6   ``timing.rst``, placed timing closure; ``place.rst`` holds the final placement
ci-3, ci-4          ``ci.rst``, the CI target with coverage on the frozen RTL
route-trial, pass1  ``pass1.rst``, the first full pass to GDS and sign-off; ``layout.png``, ``signoff.csv``
pass1-signoff       ``pass1.rst``, ``make signoff`` on the same layout after the pending list was completed
base-2 to closure   ``closure.rst``, each open class to its cause, the trial runs, the detailed-route study and
                    the closing run from a clean clone; ``closure_reports.txt``, excerpts of its reports
ci-5                ``closure.rst``, mutants with the access bench
corr-closure        ``correlation.rst``, the estimate's error against the routed layout, and the margins set from it
eco-nbr to ci-7     ``release.rst``, the margins at global route, the ECO route's two causes, the run of record,
                    its sign-off and release bars;
                    ``release_reports.txt``, excerpts of its reports
tree-plan to order  ``power.rst``, release 1.0's power by class (``power_release.txt``), the planned tree, the
                    clock gates, the gated tree and its balancing, the rule at the pin accesses, the power of
                    the gated netlist
r11c to rel11b3     ``release11.rst``, the global route of the gated tree: the clock detours at a reserve of
                    25% and the stage at 18%; the release candidate's runs, their sign-off, power by class
                    (``power_rel11b.txt``) and the comparison with release 1.0; ``release11_reports.txt``,
                    excerpts of their reports; ``signoff_rel11b.csv``, ``signoff_rel11b2.csv``,
                    ``signoff_rel11b3.csv``, ``layout_rel11b.png``, ``layout_rel11b3.png`` (``make picture``
                    in rel11b3); the eco stage's repair replayed (eco-replay);
                    where detailed route spends its tail (drtdiag)
rel11c to           ``release11.rst``, sections Run rel11c and Release 1.1 against release 1.0: the release run,
pinmap-cmp          its release bars, the pin map compared with release 1.0's; ``power_release11.txt``;
                    ``signoff_release11.csv`` (release 1.1's record; release 1.0's is ``signoff_release10.csv``);
                    ``layout_release11.png`` (``make picture`` in rel11c; release 1.0's is ``layout_release10.png``);
                    ``release11_reports.txt``, excerpts of its reports
seq-trial to        ``release111.rst``: the bench of release 1.1.1, the removal of the unreachable branch and
rel111              its trial, the run of record (its picture and report excerpts are rel11c's, which it repeats)
spares-base to      ``spares.rst``: the spare cells, their placement, the hold repair at global route on port
spares              budgets read without wires, and the checks run before routing
scan-base, scan-en  ``scan_enable.rst``: the mode ``scan_enable``, the tree of ``scan_en`` and the runs to global
                    route with and without it
rtl12-grt to        design review V4 and V8 (no record of their own: the RTL's trials of the tree stage)
rtl12-tap
base to r111        ``tree12.rst``: the causes in release 1.1's tree stage, the planned top of the tree, the SRAM
                    taps and the clock report on both netlists; ``tree12_reports.txt``, excerpts of their reports
fix12a to r111c     ``fix12.rst``: hold cells by class and the delay cells, clock-gate enables, SRAM leads and their
                    window, ``scan_en`` into chain 7, global route on both netlists; ``placed12.rst`` and
                    ``placed12_paths.txt``, the 1.2 netlist's placed timing; ``fix12_reports.txt``
rc1, rc1n, corr12   ``rc1.rst``: the first full build of release 1.2's candidate, its verdict and its cause, the
                    eco stage against sign-off, by class against release 1.1 (``power_rc1.txt``), and the slew
                    against the route (corr12); its picture ``layout_rc1.png`` (``make picture`` in rc1);
                    ``rc1_reports.txt``
tree4, tree8,       ``rel12.rst``: the release build of release 1.2, its verdict, route, eco stage against sign-off,
rel12,              clock report, hold cells by class and by stage, by class against rc1n
rel12-release       (``power_release12.txt``); ``signoff.csv`` (release 1.2's record; 1.1's is
                    ``signoff_release11.csv``); ``layout.png`` (``make picture`` in rel12; release 1.1's is
                    ``layout_release11.png``); ``rel12_reports.txt``; the release bars in the release notes;
                    tree4 and tree8 in the README's section Open, release 1.2 and in commit bea80f3
rel13, rel13b       ``rel13.rst``: the build with the empty-mask repair, the causes of rel13's two misses, the
                    eco stage's port buffers and far registers and rel13b's miss, the views' reference pins
                    against sign-off's; ``rel13_reports.txt``; rel13b's ``signoff.csv`` and ``layout.png`` are in
                    the history at 994241e (release 1.2's are ``signoff_release12.csv`` and ``layout_release12.png``)
rel14, rel14b       ``rel14.rst``: the build with far registers on leaf buffers of their own, rel14's port-register
                    miss and its cause, the eco stage's late-leaf sizing and rel14b's verdict (release 1.3);
                    ``rel14_reports.txt``; ``signoff_release13.csv`` and ``layout_release13.png`` (rel14b)
rel15, rel15b       ``rel15.rst``: the tip's hold cells by the registers they feed, the far-register buffer beside
                    the old leaf's driver, the eco stage's clock repeaters and rel15b's verdict;
                    ``rel15_reports.txt``; ``signoff.csv`` and ``layout.png`` (rel15b)
=================== ==========================================================================================
