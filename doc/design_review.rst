NTD design review
=================

The table keeps the result of the design review of the NTD architecture. Each row gives a fault shown with a concrete
case, its severity, the fix taken into the NTD specification or the reason for none, and the testbench run or
implementation run that covers it. Testbench runs are named as in the bench, and implementation runs by their
records in the runs table.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the array idle at ``ROWS = 4``, texels 0 to 31 arrive back to back with texel 31 last. The
       single-port tile bank is written at every edge from -28 to 3, so group 0 can be read into the staging
       only at edges 4 to 7, and the first products land at edge 10 against the bound of 8.
     - serious
     - Every group 0 word is copied into the free staging buffer from the select register in the same edge as
       its tile write. Texels written before the buffer frees are read back, with ``lat_ready`` held low for up
       to ``ROWS`` cycles before the last beat. The first products land at edge 5.
     - ``turnaround``, with group 0 sent first and last, back to back, and written while the previous wave
       computes with the last beat arriving after it ends
   * - R2
     - Wave A's read of its last texel in ``u_tile0`` and wave B's first write to ``u_tile1`` fall in the same
       cycle. A single address bus carries only one of them, so either B's beat is lost or A's first multiply
       slips by about 32 cycles, and the wave time is broken.
     - serious
     - Each tile bank has its own address, chip enable and write enable registers. Only the write data
       register is common to both.
     - ``overlap``, and ``workload`` with ``wave_cycles`` at ``G x 288``
   * - R3
     - Lanes 0 to 2 of texel 12 are presented one cycle before lane 3. With one common ready and a rule that
       waits for all four valids, lanes 0 to 2 transfer but the block takes nothing, and the gather never
       completes. The first weight word after the last latent beat was also lost, because the weight phase
       began a cycle late.
     - serious
     - Each lane has a two-entry skid buffer with a registered ready. Beats are assembled and classified at the
       four buffer heads according to the sequencer's phase.
     - ``lanes``, with the lanes of a beat in different cycles, weights directly after the last latent beat and
       latents directly after the 162nd weight
   * - R4
     - Waves A (material 0), E (material 1, empty mask) and F (material 2) follow each other. If E skips its
       weight phase, F takes material 1's words and the port then hangs on material 2's. If no weights are sent
       for E, a later wave of material 1 uses a slab that was never loaded.
     - serious
     - A wave with an empty mask takes its weight phase like any other, then retires at once and frees its tile
       bank.
     - ``masks``, with an empty-mask wave of a new material followed by a wave of the same material and one of
       another
   * - R5
     - At ``ROWS = 4`` with a FIFO of 8 and ``res_ready`` low from the start of layer 3, the result credit left
       out the pass still in the accumulators. The third pass started with four free entries, the second pass
       then filled the FIFO, and the third pass's results were lost.
     - serious
     - The credit counts every result not yet in the FIFO, including the pass that ends in the accumulators.
     - ``backpressure``, with ``res_ready`` low through layer 3 and then released, and ``random``, with no
       result lost, repeated or reordered
   * - R6
     - The command and latent ports accepted a transfer in the cycle in which the synchronous reset cleared the
       logic behind them. An APB access raised just after a core reset began waited for the whole reset, and
       one whose acknowledge the reset cleared had an undefined outcome.
     - serious
     - ``cmd_ready``, ``lat_ready`` and ``res_valid`` are gated by the synchronized reset at the port. The
       core side of the APB crossing is reset by the APB reset synchronized into ``core_clk``, and answers every
       request during a core reset with an error and zero data.
     - ``reset``, with each reset alone in mid-traffic, a transfer in its first cycle and in the first cycle
       after it, and ``registers``, with an access during a core reset
   * - R7
     - Wave A has the mask 0x0000000F and wave B a new material. A repeated beat for texel 3 after A completes
       puts its lane 0 entry into B's weight phase as a weight at word 24 to 31 and leaves lanes 1 to 3
       pending. Lane 0 then runs one beat ahead of the other lanes, and B never completes.
     - serious
     - The weight phase ends after exactly 162 lane 0 entries, entries on lanes 1 to 3 during it are dropped, a
       beat whose lanes name different texels is written at lane 0's texel, every error sets a sticky status
       bit, and software recovers with a gather abort (R12). A surplus lane 0 entry without entries on the
       other lanes still leaves lane 0 one entry ahead, so that case is made visible and recoverable by the
       abort, not harmless.
     - ``stray``, with a repeated beat after completion followed by a weight phase and a beat for an inactive
       texel, and ``errors``, with a corrupted lane tag and an abort followed by normal traffic
   * - R8
     - A quick mapping of the staging, processing elements, requantizer and result FIFO at ``ROWS = 4`` gave
       5,197 um2 for an array band of 4,800 um2 (108%), before the clock tree, hold buffers and repair. The
       crossbar band came to 51% against a planned 40%.
     - serious
     - Each band is sized from the trial synthesis' area of its own modules at no more than about 60%, and the
       crossbar at about 40%. The bands were redrawn with the array at y 0 to 45 between the slabs, the tile
       pair at y 47 to 94 and the crossbar at y 94 to 112.
     - trial synthesis, floorplan and placement runs, with each band's density
   * - R9
     - About 53 mW in 33,800 um2 averages 1.6 W/mm2, where one feed point for each bump at a 50 um pitch drops
       about 2.7% (estimate). The array band draws two to three times the average, which scales to 5.4% to
       8.1% there, against 3%.
     - serious
     - The array is spread over the wider band, each bump feeds the M9 straps under its 16 um pad, the straps
       over the array are widened, and a trial IR analysis with the trial power sets a budget for each band
       before the outline is frozen.
     - trial IR run, then the static IR check of sign-off
   * - R10
     - ``core_rst_n`` alone is pulsed after 10 of a wave's 32 beats have transferred. L1 still owes 22 beats on
       each lane, and the skid buffers take them once ``lat_ready`` rises. The next command's weight phase
       counts lane 0's 22 old entries among its 162, and lane 0 stays misaligned from then on.
     - serious
     - From the end of a core reset until the first command transfers, every lane entry is taken and discarded
       without being counted. The texture unit sends its first command after a core reset only once L1 has
       delivered or cancelled every beat owed from before it.
     - ``reset``, with the rest of a wave's beats offered between the end of the reset and the first command,
       ``reset_post`` then exact and ``ERRORS`` unchanged by the discarded entries
   * - R11
     - Wave A has texels 0 to 30 active and the texture unit also sends texel 31. A completes at texel 30, so
       the surplus beat reaches wave B's weight phase. Its lane 0 entry is counted as one of the 162 and its
       lane 1 to 3 entries are dropped, so the phase ends one word early and lane 0 stays one entry behind.
     - serious
     - The weight phase takes 162 lane 0 entries plus one for each complete stray beat, one dropped entry on
       each of lanes 1, 2 and 3. The length is decided at the port, and the last weight entry is marked as it
       enters lane 0's buffer. The true word that follows a stray entry overwrites any slab word it wrote.
     - ``stray``, with a surplus texel 31 beat on all four lanes directly behind A, then B with a new material
       and C, both exact, and ``ERRORS`` up by the dropped entries
   * - R12
     - Idle lanes mark no wave boundary. An abort that flushes until all lanes are idle either discards the next
       wave's entries that follow without a gap, and that wave then waits for its weights forever, or stops at
       a short L1 miss gap and passes the rest of the aborted wave to the next one.
     - serious
     - ``CTRL.ABORT`` is a level. While it is 1 the command port is closed and every lane entry is discarded
       without being counted. When it is set, every accepted wave whose gather has not completed is dropped,
       and waves whose gather has completed deliver their results. Software clears it once L1 owes no beat, and
       the texture unit reissues the dropped waves.
     - ``stray``, with a stuck wave and a waiting wave of another material whose weights follow without a gap,
       and with an abort in a gap of a wave's beats followed by the rest of them, each then exact, and
       ``CTRL`` read back
   * - R13
     - After a wave of material 0, a command for material 1 is accepted and 50 of its 162 slab words are
       written when software aborts. The next command is again for material 1, so it skips its weight phase and
       uses the partly loaded slab.
     - serious
     - The first command accepted after an abort takes a weight phase whatever its material, as after a core
       reset, and the texture unit keeps the same rule. It loads the slab that the last wave to complete its
       gather does not use.
     - ``stray``, with that sequence, the reissued material 1 wave exact and a later material 1 wave without
       weights exact
   * - m1
     - At ``ROWS`` of 3 or 5, texel slots past 31 address activation words past 127 and unwritten tile words.
     - minor
     - Slots past 31 take zero operands, and their results are never written or sent.
     - not reached at ``ROWS = 4``, where no slot lies past 31. ``workload`` and ``random`` cover it if
       ``ROWS`` is set to 3 or 5.
   * - m2
     - Shift amounts read live could change between the rows of one drain.
     - minor
     - The shifts are copied for each wave slot when the command transfers, like the select entry.
     - ``registers``, with a shift write during traffic
   * - m3
     - The switch of select entry between two waves with no weight phase between them had no stated edge.
     - minor
     - Each beat carries its wave slot through the rotation and select stages.
     - ``overlap`` and ``registers``, with a layout write between two waves of one material
   * - m4
     - The lockup latch of chain 7 needs an allowed-latch entry, and must not follow a synchronizer's first
       stage.
     - minor
     - The latch is listed in the sign-off configuration, and chain 7 is ordered to avoid the first stages.
     - placement run, the scan shift simulation through every chain, and the crossing check of sign-off
   * - m5
     - ``scan_out`` is a live output in ``func`` but was constrained only in ``shift``.
     - minor
     - ``scan_out`` is constrained in ``func`` as well.
     - placement run, with the early sign-off check of its constraints
   * - m6
     - Holding ``scan_en`` at 1 in the flow leaves the registers behind clock gates without hold repair.
     - minor
     - The flow's constraints leave ``scan_en`` free. The sign-off modes ``func`` and ``shift`` hold it by case
       analysis, and the mode ``scan_enable`` times its change.
     - placement run, and the hold check of the ``shift`` mode at sign-off
   * - m7
     - A core reset shorter than one ``apb_clk`` period could go unseen by software.
     - minor
     - A sticky ``STATUS.CORE_RESET`` bit records every core reset.
     - ``reset``
   * - m8
     - The level of ``apb_pready`` during an APB reset was not stated.
     - minor
     - ``apb_pready`` is low while the APB domain is in reset.
     - ``reset``
   * - m9
     - The cell count at ``ROWS = 4`` comes to about 60,000 to 70,000, above the planned 50,000.
     - minor
     - ``ROWS`` is set from the count of the trial synthesis, and the requantizer may be narrower than eight
       lanes.
     - trial synthesis run
   * - m10
     - The first macro coordinates left no room for halos.
     - minor
     - Each macro has a halo of 2 um, and the coordinates were redrawn.
     - floorplan run

Closure findings
----------------

The closing pass (run closure) was reviewed from its records, scripts and layout picture, with no flow run.
Each row gives a finding, its severity, the change that answers it and the run or test that shows the answer.
The runs are those of the runs table; Estimate against route and Release run record them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - Item
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - Hold was repaired to 3 ps at the tree and at global route, on estimated parasitics, and the extracted
       routed layout read up to 10.6 ps worse on the same endpoints (-5.3 ps at FF): the margin lay below the
       error of the estimate that it guards.
     - serious
     - The error was measured by endpoint on closure's databases (99.9th percentile 9.8 ps at FF between global
       route and the routed layout), and both margins are now 10 ps.
     - run corr-closure; run release, hold at SS and FF after routing and at sign-off
   * - C2
     - Placement loaded the SS corner only, and every slew miss was at FF, which is unusual.
     - serious
     - The misses were the far loads of one 160-load net, where the wire's resistance against the loads' pin
       capacitance, about a quarter higher at FF, set the slew. Placement loads both corners, and the flow's
       repair limits fanout to 40.
     - run corr-closure (the net estimated and routed); run release, slew at sign-off
   * - C3
     - The ECO stage had to repair 137 cells and route 273 nets, where a production flow leaves it the last few
       endpoints.
     - major
     - The pre-route margins follow the measured error (C1, C2). The eco stage stays for what is left.
     - run release: 14 cells and 26 nets, for setup on fanout trees
   * - C4
     - The ECO route stopped with ``DRT-1231`` on an SRAM pin, cause unknown, and each of its iterations took
       about 18 minutes.
     - serious
     - On windows the error came on pins of nets that the ECO had not touched, once the router ripped them up
       in a later iteration; the stage now routes again in the same session with that pin's net and its
       neighbours' nets unrouted. The full-die route could not converge for a second cause: 338 violations
       between the clock nets' non-default rule and the rails, which the stage removes by dropping the rule
       before the route.
     - runs eco-win4 and eco-win5 (the error and the retry); run release (the eco stage ends with 0
       violations in three iterations, 27 minutes of routing)
   * - C5
     - At a release the command counts the design's own bench alone: 24 of 30 by the closure record.
     - major
     - Each survivor was read against the interface. Those left change nothing that a legal stimulus at the
       ports can show; they are written down as a release miss.
     - run mut-own; the release bars of run release
   * - V1
     - The release notes named 2f5e0d4 as release 1.0, but a clean-checkout ``make signoff`` of that commit
       ends SIGNOFF FAIL, since its pending list still held the closure's hold and slew rows with nothing
       failing under them.
     - major
     - A release is a commit from which a clean-checkout ``make signoff`` passes: release 1.0 is a8a5766,
       whose layout is that of 2f5e0d4 by content. Release 1.1 is named the same way.
     - run release (a8a5766, SIGNOFF PASS); run rel11c: release 1.1 is 7057783, whose
       clean-checkout ``make signoff`` from an empty ``build/`` ended SIGNOFF OPEN, open on the branch-coverage
       goal alone
   * - V2
     - The clock network took 10.3 mW of the 26.0 mW outside the SRAM models, with 1,349 tree buffers and 790
       dummy loads from the tree builder's stock clustering of about ten sinks a leaf.
     - serious
     - A planned tree: leaves of up to 24 sinks within 40 um, gates clustered by eight within 60 um, no dummy
       loads, and the gated branches balanced after the tree (``flow/clock_balance.tcl``).
     - runs tree-plan, plan-grt, gate-tree, order, grt-adj; run rel11b at sign-off: clock network 3.66 mW
       (release 1.0: 10.31), 1,227 tree buffers, no dummy loads; but one register left on an upper tree net
       read 111.6 ps of clock slew at TT (limit 60), answered in the eco stage by 6ec4b5b (run rel11b2:
       52.6 ps, the clocks check passes); run rel11c (release 1.1): clock network 3.67 mW, 1,227 tree
       buffers, no dummy loads, clock slew 52.6 ps at TT
   * - V3
     - 5,858 registers ran on the free-running clock, among them the latent entries, the register file's
       configuration and the result storage, which load only now and then.
     - serious
     - Clock gates from the design's own load conditions on 4,057 of them (NTD specification, section Scan and
       clock gating), every output unchanged at every edge.
     - bench on the RTL and both netlists; ``make outputs_equal``; run rel11b at sign-off: 7,494 of 9,357
       registers on gated clocks, sequential power 4.84 mW (release 1.0: 10.09), total 45.06 mW; run rel11c
       (release 1.1): the same 7,494 registers, sequential 4.84 mW, total 45.07 mW
   * - V4
     - Setup was met by 0.19 ps. After routing, seven endpoints from ``ctrl_step[0]`` to the array's
       activation registers failed through four BUFx2 fanout buffers in a row, and the eco stage took up the
       difference.
     - major
     - The repair margins now aim at the top level's margins: setup 15 ps at global route, 20 ps setup and
       9 ps hold in the eco stage, whose setup repair keeps to sizing and threshold swaps so that it times
       every net on its routed parasitics. The source register was not replicated in release 1.1. In 1.2
       the slot compare moved ahead of the register instead (52f1f57), since ``launch_slot[0]`` drove only
       three loads and the delay lay in the compare and the fanout after the decode. ``ntd_gather`` decides
       the select stage's match with the launched wave a cycle ahead, against ``next_slot``, and holds it in
       ``select_launch_q``, so the launch term of the copy enable is one gate from two registers and
       ``launch_slot`` is gone. The other term, the select stage's match with ``next_slot`` in the same
       cycle, now limits these paths and is not changed (open).
     - run grt-adj, +15.1 ps of setup at global route; run rel11b at sign-off: +6.52 ps at SS, missing the goal
       of 10 ps on the same kind of path (a decode and fanout buffers of 29 to 40 loads into ``u_stage``);
       run rel11b2 with an eco margin of 20 ps: +3.98 ps, since the eco stage's repair timed the nets that it
       changed without their wires; run rel11b3 with setup repaired by sizing and threshold swaps on the
       routed parasitics (8ebe33b): +18.2 ps at SS, and this path +24.1 ps; run rel11c (release 1.1, from an
       empty ``build/``): the same, +18.2 ps at SS and +24.1 ps on this path; at global route with the tap
       search of item V7 patched outside the repository, run rtl11-tap (ee7c26b): from ``launch_slot[0]``
       into ``u_stage`` +15.2 ps, from ``next_slot`` +20.0 ps; run rtl12-tap (52f1f57): from ``launch_valid``
       +17.5 ps, from ``select_launch_q`` +91.4 ps, from ``next_slot`` +15.1 ps, the block +10.7 ps; run rel12
       (release 1.2, be15c0f): setup +16.0 ps at SS at sign-off, no path into ``u_stage`` among the five worst
       (the fifth +24.2 ps)
   * - V5
     - The eco stage dropped the clock trees' non-default rule from 87 nets before testing whether anything
       had changed, so the final database carried no rule on any clock net.
     - major
     - The rule covered M1 to M3, where the clock nets have only their pin accesses beside the rails. It now
       doubles the spacing on M4 to M7 only, where the clock wires run, and the eco stage keeps it.
     - run eco-rule; run rel11b: the ECO route of 140 nets ended with 0 violations and all 148 clock nets that
       carry the rule after the tree still carry it in the final database; run rel11c (release 1.1): the ECO
       route of 330 nets ended with 0 violations, and the same 148 nets carry the rule in the tree's and the
       final database
   * - V6
     - 13,713 cells came between synthesis and layout, and the release bars' mutant count (25 of 30 by the
       design's own bench) stood.
     - minor
     - The gating removed 3,248 enable multiplexers at synthesis, and the planned tree about 450 tree buffers
       and every dummy load. The bench is locked, so the mutant count stands.
     - run grt-adj, 69,926 cells at global route (release 1.0 at the same stage: 74,762); run rel11b: 57,668
       synthesised and 69,972 placed cells; run rel11c (release 1.1): 57,668 synthesised and 70,028 placed
       cells, 239 hold buffers by the repair's log (release 1.0: 2,096); the release bars of 1.1: SIGNOFF
       FAIL on goals only, the own bench alone catching 26 of 30 mutants (86.7%, the locked bar of 85% met;
       the goal of 90% missed)
   * - V7
     - Release 1.1's SRAM clock pins lead the register mean by 131 to 150 ps at FF, against the tree stage's
       target of 72 ps, and the read data of ``u_tile1`` takes hold buffers by its pin edge, where detailed
       route spends its tail.
     - major
     - The tap search takes only buffers that ``core_clk`` reaches through ``clkbuf*`` buffers alone, and the
       register tree hung below five of the tree builder's delay buffers, so only two early buffers were
       candidates. In release 1.2 the search takes every trunk buffer of the ungated tree, whatever its name,
       and prints its candidates. Each SRAM takes one or two buffers from the tap towards its pin, chosen by
       a wire model corrected from each measured try, for a lead of 60 to 72 ps at FF. Trimming the leads by
       sizing those buffers afterwards was tried and taken out: each trim moved the leads of the SRAMs that
       share its tap.
     - run base (release 1.1's flow on release 1.1.1's netlist): leads 124.5 to 155.7 ps at FF, 339 hold
       buffers on SRAM read data at the tree stage; runs r111, int1 and int2 (``runs/tree12.rst``): 57 to 68
       candidates, no hold buffer on SRAM read data, leads 52.1 to 70.4 ps, ``u_act0`` and the
       slabs up to 8 ps under the window (open); runs fix12b to fix12d with the leads read again after
       legalisation: 55.2 to 71.2 ps, the slabs under the window, which no hook-up of the search reaches from
       the die's corners (``runs/fix12.rst``); run rc1 on the routed layout: 60.1 to 71.1 ps, every SRAM path
       within the flow's margins, the paths allowing 45.1 to 112.9 ps; the window is derived again from them as
       50 to 105 ps (NTD specification, section Clock tree) and the pending row closed; run rel12 (release 1.2):
       SRAM leads 55.7 to 89.6 ps at FF on the final database, no hold cell on SRAM read data, detailed route
       clean in seven passes and 78 min
   * - V8
     - Three branches were never reached by the design's own bench, so branch coverage read 99.18% (361 of
       364): an entry that moves from the second lane entry to the head with its age already saturated, one
       that waits at the head with its age saturated (``ntd_lat_in``), and a gather start that finds a second
       queued wave to pick as the next candidate (``ntd_seq``).
     - minor
     - The NTD interface now states that ``TURNAROUND`` saturates at 65,535 (section Registers). The turnaround
       run holds the single beats of two waves 66,000 cycles in the lane buffers before their commands, one
       at the heads and one behind them, and checks each wave's result and its saturated ``TURNAROUND``. The
       third branch is unreachable, proved by k-induction (section A second queued wave at a gather start),
       and its condition is removed from ``ntd_seq`` (935c1fa). Release 1.1.1 had kept it, since the
       changed layout met the SRAM clock tap search of item V7 (run seq-trial). It meets it again: on the
       new netlist the search finds no candidate buffer and the tree stage stops (run rtl12-grt), so item V7
       must be fixed before this RTL is laid out.
     - ``turnaround`` (it fails on a copy of the RTL whose age wraps at the head, and on one whose age wraps
       when it moves to the head); ``make prove_seq`` and ``make prove_seq_fails``; at b17ca05, branches
       362 of 362 and lines 862 of 862 by the design's own bench, and ``make outputs_equal`` against
       ee7c26b with all 11 outputs equal at 1,059,041 edges; run seq-trial (the removal, stopped after the
       tree stage); run rtl12-grt (the tree stage stopped); runs int1 and int2 (``runs/tree12.rst``), the
       new RTL through the tree of release 1.2 to global route; run rel12 (release 1.2): lines and branches 100%
       by the design's own bench
   * - V9
     - At a release the command counts the design's own bench alone, which leaves four drawn mutants and one
       control mutant alive: ``u_act0.we_q`` stuck at 1, ``u_gather.tile1_we`` stuck at 1 at the tile bank's
       ``we_in``, ``~req`` stuck at 1 in ``u_apb.start``, the reset value of ``u_seq.abort_seen_q`` inverted,
       and ``~request_slab_q`` stuck at 1 in ``u_seq.slab0_ce``.
     - minor
     - None of them can be shown at a port or in a register under the NTD interface, for the reasons given in
       the release notes (release 1.1.1, section Mutants that the bench cannot catch). No test was added for
       them. The design and the draw stay as they are.
     - a scratch copy of the bench outside the repository, on release 1.1's mutated RTL, hashed every output
       at every ``core_clk`` and ``apb_clk`` edge of all twelve runs: equal with and without each of the five
       (not a project check); the access bench catches the three that touch SRAM pins; run rel12's release bars
       (release 1.2): the same five survive, 26 of 30 and 19 of 20; the reasons were not read again on 1.2's RTL
   * - V10
     - Release 1.1's registers arrived between 392.6 and 486.5 ps at SS, mean 447.6 ps, behind the builder's
       delay buffers at the register tree's root, which balanced it against the gated branches.
     - major
     - The builder's delay buffers and every single-load tree buffer are taken out, and each clock gate and the
       register tree's root is hung on the trunk net that brings its registers nearest a common target
       (``flow/clock_plan.tcl``). The balancing raises only the leaves more than 45 ps under the latest.
     - run base: 460.4 ps mean at SS, 111.0 ps spread, 16 single-load cells ahead of a tenth of the registers;
       runs r111, int1 and int2: 315 to 326 ps mean, 81 to 82 ps spread, none ahead of a tenth of the registers
       (``runs/tree12.rst``); not yet judged on a routed layout; run rel12 (release 1.2): 299.7 ps mean and 61.0
       ps spread at SS on the final database, none ahead of a tenth of the registers
   * - V11
     - The tree builder hangs registers on nets that also drive tree cells, and the eco stage moved the one that
       broke the clock slew limit as a special case.
     - minor
     - The tree stage moves every such register to the nearest leaf net of its clock, and the eco stage's
       special case is removed with its SPEF splicing.
     - runs r111, int1 and int2: 1 to 3 registers moved, none left (clock report); run rel12 (release 1.2): no
       register on an upper tree net in the final database, clock slew 50.4 ps at TT
   * - V12
     - The eco stage timed its hold buffers without wire and read the SDC before the routed parasitics, so its
       last figures were not those of the database that it handed on (+7.0 ps at FF signed off against its aim
       of 9 ps).
     - minor
     - The SDC is read again once the parasitics are loaded, in the eco and final stages as in the tree and
       global route stages, and the eco stage extracts its routed result again and reports it.
     - run rc1: the eco stage's last line read setup +20.7 ps and hold +5.5 ps, sign-off (run rc1n) +20.704 and
       +5.475 ps; run rel12 (release 1.2): the eco stage's last line +16.0 ps and +9.0 ps, sign-off +15.951 and
       +8.994 ps
   * - V13
     - The repair's log counts hold insertion steps, not cells, so release 1.1's 239 hold buffers stood for
       4,880 cells named ``hold*`` at global route.
     - minor
     - The clock report counts the cells in the database.
     - run base: 4,525 at the tree stage, 4,880 at global route; release 1.2's tree: about 2,200 and 2,300 to
       2,800 (``runs/tree12.rst``); the goal of 120 is replaced by at most 1,200 cells in the final database;
       run fix12d-grt: 1,224 cells at global route (``runs/fix12.rst``); run rel12 (release 1.2): 1,184 hold
       cells in the final database (clock report), goal met
   * - V14
     - The tree stage's hold repair took 2,199 ``BUFx2`` cells on release 1.2's netlist (run int2), three
       quarters of them on the paths from the data input ports.
     - major
     - A port's hold counts from the budgets' reference register with the early derate on its clock and the
       late one on the capturing register's, and no common path is credited between them, so each input port
       lacked about 24 ps at FF. The repair uses one cell type, the best hold delay per area at the least
       leaky threshold voltage; the tree stage had barred every delay cell since 09e06ac, and the other
       stages freed only the LVT ones, which that rule never takes. The RVT delay cells are now free at every
       stage that repairs hold. Clocking the port branches ahead of the target was tried and taken out: with
       the delay cells it added more functional hold cells than it saved on the ports.
     - runs fix12a to fix12e (``runs/fix12.rst``): 2,199 hold cells at the tree stage before, 1,100 in fix12e;
       1,153 at global route (fix12e-grt, and fix12f with the final flow); run rc1, before the fix: 2,346 in
       the final database; run rel12 (release 1.2):
       1,100 at the tree stage, 1,153 at global route, 1,184 final, every one ``HB4xp67_ASAP7_75t_R``
   * - V15
     - The planned tree clocked ``u_gather.u_wave_gate`` 184 ps before the register that launches its enable,
       the worst path of run int2 at global route (+6.5 ps).
     - major
     - After the tree stage's setup repair, a clock gate whose enable has under 30 ps moves to a later trunk
       tap, as far as the paths out of its branch keep 30 ps and within the plan's tolerance of the mean.
       Half of the path is one OR5 of ABC's that joins terms from opposite die edges (record Placed timing
       of the 1.2 netlist), which the clock cannot mend.
     - runs fix12b to fix12d: the enable -23.5 ps to -7.0 ps after the tree stage's repair; run fix12d-grt:
       +19.4 ps at global route, the block +15.4 ps, no gate enable among the worst 20 paths; run rel12 (release
       1.2): the enable is sign-off's worst path at SS, +16.0 ps, above the goal of 10
   * - V16
     - In the mode ``scan_enable`` the ``SE`` pins of chain 7's 65 ``apb_clk`` flops were held by case analysis,
       so the change of ``scan_en`` into them was not timed.
     - minor
     - ``scan_en`` also counts from ``apb_clk`` in that mode, with the same budget, and its change into those
       flops is timed on ``apb_clk`` at 10 ns; the cross references keep a bound of one 10 ns period (5adfc1d).
       The limits file held every ``set_max_delay`` of every mode to the functional 0.889 ns, so sign-off's
       ``sdc`` check failed there. That bar was the limits file's, not a fault of the command; the limits file
       has dropped it, and sign-off times the 65 paths itself (the pending rows and ``make chain7_report``,
       which stood in, are gone).
     - on run int2's global route with estimated parasitics: setup +8,900.8 ps at SS, hold +139.6 ps at FF over
       the 65 paths; on run rc1's routed layout (``make chain7_report``): setup +8,947.6 ps at SS, hold +175.7 ps
       at SS and +110.6 ps at FF; sign-off with false paths: ``constrained`` failed, with the 10 ns bound:
       ``sdc`` failed (``runs/fix12.rst``); the limits file, not the command, held the 10 ns bound to 0.889 ns,
       and has dropped that bar; run rel12 (release 1.2): ``sdc`` 30 of 30 and ``constrained`` 26 of 26 with the
       10 ns bound, sign-off timing the 65 paths itself (``make chain7_report`` is gone)
   * - V17
     - The ``scan_en`` tree named each buffer's output net after the buffer, so the netlist written from the
       database declared 606 nets and instances of one name.
     - serious
     - Sign-off's and the own checks' netlist reads refused it and its extraction lost those nets (run rc1,
       SIGNOFF FAIL). The nets take their own names (8bd0b60), and ``make flow_checks`` fails on any net named
       after an instance, which CI runs on every placement.
     - run rc1n, rc1's layout with the nets renamed: every check passed but ``record``; ``make
       flow_checks_fails`` fails on a copy with one net renamed after its driver; run rel12 (release 1.2):
       SIGNOFF PASS, with ``parasitics`` 3 of 3 and every check that reads the netlist passing

A second queued wave at a gather start
--------------------------------------

Up to release 1.1.1 the candidate register of ``ntd_seq`` held a pick for the case that a gather start leaves a
second queued wave behind. The case cannot arise from any stimulus at the ports. The argument runs as follows,
and ``make prove_seq`` proves it.

#. A wave takes a free tile bank when its command transfers. ``cmd_ready`` is high only while one of the two
   banks is free (NTD interface, section Wave command port). A bank is returned only when an empty wave
   completes, when an abort drops the waves that hold it, or when layer 1 has read the last texel group of a
   wave whose gather completed. The queued and gathering waves therefore hold different banks, and at most two
   waves are queued or gathering at any edge.
#. A gathering wave keeps its bank until after the edge at which its gather completes, so while one wave
   gathers, at most one waits.
#. Let waves A and B both be queued at a start edge e, A accepted at edge a and B at edge b, with a < b < e.
   At edge b no wave gathers, by the first two steps, since A is queued and B takes the other bank. The abort
   is low, because B transfers, and the discard window after a reset has closed, because A transferred
   earlier. The candidate register was loaded at edge b-1 with A, either as the wave accepted at that edge or
   as the only queued wave. A start at b-1 is ruled out, since its wave would be gathering at b. So the
   gather starts A at edge b, and A is no longer queued at e.

A start therefore always finds its own wave as the only queued one, and the next candidate is the wave whose
command transfers at the same edge, if any.

``make prove_seq`` runs SymbiYosys on ``check/formal/seq.sby``. The cone holds ``ntd_seq`` and ``ntd_gather``
as written, at ``ROWS = 3``, and every other input of the two modules is free in every cycle: the command port,
the lane heads, the abort and enable, the scan enable, the SRAM read data and the result path. No assumption is
made. The assertions are checked from the first core reset on, since the registers hold any value before it.
The clock gates of ``ntd_gather`` are open in the proof. The registers behind them whose own load condition
covers the gate's enable (the gathering wave's slot, bank, mask and gathered set) are then exact, and the
others (the rotation and select stages, the weight and word 0 registers, the slot selects) are cut to a free
value in every cycle. The SRAMs lie outside the cone.

The property is that at a start no more than one slot is queued in the states that the candidate pick reads.
It is proved together with these invariants, which make it inductive:

- At most one wave is queued.
- Every queued, gathering or ready wave holds a tile bank that is marked busy and that no other such wave holds.
- The candidate register names the queued wave, if there is one.
- The gather is active exactly for the gathering wave, allowing for the completion event a cycle later.
- The computing wave holds its bank through layer 0 until the staging load that frees it, and that load ends
  within the first cycles of its pass.
- A wave's last pass frees its own slot and no other.

The 57 assertions pass by k-induction at depth 8 with Yices in about 5 s. They pass on release 1.1.1's RTL
too, where the removed condition itself was also asserted. ``make prove_seq_fails`` runs the proof on a copy
whose gather start waits while a command is accepted. Its base case fails at step 4, and a bounded run lists the
start assertion among the failed ones.

The condition is removed from ``ntd_seq`` (935c1fa). ``make outputs_equal`` against release 1.1.1 shows all 11
outputs equal at every edge of every run of the bench, and the design's own bench reaches 362 of 362
branches.
