NTD releases
============

A release is a commit from which a clean-checkout ``make signoff``, with ``build/`` linked to an empty folder
and eight threads, ends SIGNOFF PASS, or SIGNOFF OPEN with every open item in the pending list and in its
section below. Release 1.3 (commit 192f245) is the current one; release 1.2 (be15c0f), release 1.1.1 (ee7c26b),
release 1.1 (7057783) and release 1.0 (a8a5766) are kept, and commit 949fcc8 after release 1.2 is not signed off
(section After release 1.2).
To build one, check out its commit, link ``build/`` and run ``make signoff``::

   git checkout 192f245        # release 1.3; be15c0f for 1.2, ee7c26b for 1.1.1, 7057783 for 1.1, a8a5766 for 1.0
   ln -s /var/cache/ntd-build build
   make signoff

Release 1.0
-----------

Release 1.0 of the NTD block is commit a8a5766. Its layout is that of run release, a ``make
signoff`` from a clean clone: synthesis to the clock tree ran at 09e06ac, global and detailed route at ae3ca63,
and the eco stage and every stage after it at 2f5e0d4. The later commits of that run changed only the
global-route and eco-stage scripts, and each stage reran only because the content of its own inputs had changed,
so every stage used 2f5e0d4's inputs. 2f5e0d4 builds the same layout, but its pending list still held two rows
under which nothing failed, so its own ``make signoff`` ends SIGNOFF FAIL; a8a5766 emptied that list and
changed nothing else. Earlier records named 2f5e0d4 as the release. Run release is recorded in Release run, and
the margins it was built with in Estimate against route.

Sign-off
~~~~~~~~

``signoff run signoff/ntd.toml`` (version 1.6d) on run release's build, at a8a5766 with the pending list empty::

   SIGNOFF PASS ntd: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The lock check is not applicable in the clean clone, which has no lock folder beside it; ``signoff lock`` from
the working checkout gave LOCK PASS. The figures, from the same build:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Limit
     - Run release
   * - Setup at SS, extracted, func and shift
     - at least 0
     - +0.19 ps (func), +683 ps (shift)
   * - Hold at SS, func and shift
     - at least 0
     - +11.9 ps
   * - Hold at TT
     - at least 0
     - +9.9 ps
   * - Hold at FF, func and shift
     - at least 0
     - +1.2 ps
   * - Slew, every corner and mode
     - at most 320 ps
     - 293.7 ps at SS, 259.6 ps at TT, 265.7 ps at FF
   * - Capacitance
     - at most 23.04 fF
     - 19.3 fF
   * - Port registers against the mean clock arrival, ``core_clk``
     - at most 44.45 ps
     - 28.4 ps at SS, 21.4 at TT, 19.0 at FF
   * - Static IR drop, bumps at 50 um
     - at most 3% per rail
     - VDD 1.29% (9.01 mV), VSS 1.35% (9.45 mV)
   * - Power, sustained workload at TT
     - estimate
     - 57.4 mW, of which 31.4 mW in the SRAM models
   * - Cells
     - at most 150,000 synthesised
     - 61,053 synthesised (sign-off's count); 74,766 placed
   * - Die
     - 34,721 to 34,722 um2, 2:1
     - 263.52 x 131.76 um, 34,721.4 um2
   * - Core utilization
     - 46% (the project's check)
     - 46.5% for the scan-inserted netlist; 51.3% laid out with macros
   * - Router violations, DRC, LVS
     - none
     - 0; DRC and LVS pass (ASAP7 has no LVS deck: the GDS was traced to the cells' pins)
   * - Bench on RTL, synthesised and final netlists
     - all pass
     - 12 of 12 runs on the RTL, 24 of 24 on the netlists
   * - Coverage
     - 90% of lines and branches
     - 100% of lines, 99.2% of branches
   * - Mutants, the design's and the access bench
     - 85% of 30, 70% of 20 control
     - 90% (27 of 30), 100% (20 of 20)

The bench's figures, from the same run: a wave takes 3,168 cycles (``G x 288`` at ``ROWS = 3``), the
turnaround is 5 cycles against a bound of 8, and the pass-through latency is exactly 2 cycles.

The project's own checks, ``make own_checks`` on the same build, each with a twin that failed on a broken copy:
the eight scan chains of 1,170 flops shift their full length; no control output is unknown after both resets;
SLVT is 12.2% of the cells (at most 28%); the scan-inserted netlist fills 46.5% of the core; and the hand-off
views read back in 11 checks.

Release bars
~~~~~~~~~~~~

``signoff run signoff/ntd.toml --release`` on the same build, once::

   SIGNOFF FAIL ntd (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, antenna, levels, faults

At a release the mutants count the design's own bench alone. By that count 25 of 30 drawn mutants are caught
(83.3%, bar 85%), with one set aside by the command's rule and redrawn, and 19 of 20 control mutants (95%, bar
70%). The mutant figure is a release miss; every other release bar passed.
Each survivor was read against the interface and the specification; none changes anything that a legal
stimulus at the ports can show:

- ``u_act0.we_q`` stuck at 1 (``rtl/ntd_sram_128x64.sv``). Every access of the activation buffer becomes a
  write. The project's SRAM model returns the old word on a write, so each read still returns the right word,
  and then overwrites it with the write-data register. Each activation word is written once and read once per
  wave (NTD specification, Accesses), so no overwritten word is read again.
- ``u_gather.tile1_we`` stuck at 1 at the tile bank's ``we_in``. The same as above for tile bank 1: every
  group 0 word is read at most once (read back), every other word once (layer 1 load), and slots outside the
  active mask are computed but their results are never sent.
- ``~req`` stuck at 1 in ``u_apb.start``. While a request waits for its acknowledge, the APB side captures the
  address, data and direction again in each cycle; APB holds them stable until ``apb_pready``, so the captured
  values do not change.
- ``u_seq.step_q[2]`` held at 0 while the pass engine is idle. The counter wraps to 0 at the end of every pass,
  is cleared by reset and by every start, and is therefore already 0 whenever the engine is idle.
- The reset value of ``u_seq.abort_seen_q`` inverted. The register then reads 1 in the first cycle after a core
  reset, which masks an abort in that cycle from clearing the fetch registers; those are cleared by the same
  reset, and no wave can be queued in that cycle, so there is nothing for the abort to clear.

These are reasoned, not proved. The command's own proof left each undecided, and none was set aside by its
rules. The access bench (``ntd_access_tb``), which counts every SRAM access through probes bound into the macro
models, catches the first two; it counts for sign-off but not at a release. The one control survivor, mutant
100 (``~request_slab_q`` stuck at 1 in ``u_seq.slab0_ce``), adds slab reads whose data no output uses; the
access bench catches it, and the control bar passes without it.

Open
~~~~

- The release bars' mutant figure, above.
- Setup at SS is met by 0.19 ps and hold at FF by 1.2 ps. The eco stage repaired seven setup misses of up to
  24.8 ps on the routed layout, on fanout trees of weak buffers that routed slower than their estimate.
  Release 1.1 gives +18.2 ps and +7.0 ps.
- The eco stage drops the clock nets' non-default rule before its route (Release run, section The eco stage).
  Release 1.1 keeps the rule (design review item V5).
- ``scan_en`` is timed for hold only; neither sign-off mode times a change of it (NTD integration).
- The SRAM timing views are typical only, so paths that touch the macros are estimates at SS and FF, and the
  power is an estimate.

Release 1.1
-----------

Release 1.1 of the NTD block is commit 7057783: less power, and setup and hold margin for the
top level, at release 1.0's function, RTL ports, pin map, outline, macros, clock and locked limits. Its layout
is that of run rel11c, a ``make signoff`` at eight threads in a clean clone of 7057783 with ``build/`` linked to
an empty folder, in which every stage ran from empty (Release 1.1 run, section Run rel11c). Later commits change
records and documents only.

What changed against release 1.0:

- RTL: clock gates on 4,057 more registers (the latent entries, the register file's configuration, the gather's
  and the requantizer's staging, the result storage), each enable taken from the design's own valid, write or
  phase signals, in the design's own gate cell (NTD specification, section Scan and clock gating). Every output
  equals release 1.0's at every edge of both clocks under the bench's twelve runs (``make outputs_equal``), and
  the locked bench passes on the RTL and both netlists.
- Clock tree: planned leaves of up to 24 sinks within 40 um, clock gates clustered by eight within 60 um, no
  dummy loads, the gated branches balanced after the tree; the SRAM clock pins on taps of the register tree; the
  tree's non-default rule of double spacing on M4 to M7 only, kept through the ECO route; scan chains ordered
  against the built tree.
- Global route holds 18% of M3 to M7 in reserve (M2 45%).
- Eco stage: setup repaired by sizing and threshold swaps only, so that every net is timed on its routed
  parasitics; a register that the tree builder hung on an upper tree net is moved to the nearest leaf, and the
  two clock nets it changes are timed on a placement estimate spliced into the routed SPEF; margins of 20 ps
  of setup and 9 ps of hold; the ECO route's gcell grid widened so that no gcell line cuts a tile SRAM pin.

Sign-off
~~~~~~~~

``make signoff`` of run rel11c ran ``signoff run signoff/ntd.toml --record`` (version 1.6d)::

   SIGNOFF OPEN ntd (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The lock check passed. The goals are open on the pending list's one row, branch coverage (99.18%, goal 99.2);
the other thirteen goals passed. ``make own_checks`` and the hand-off reports passed on the same build.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Limit or goal
     - Release 1.1 (rel11c)
     - Release 1.0 (release)
   * - Setup at SS, extracted, func and shift
     - at least 0; goal 10 ps
     - +18.2 ps (func), +713.3 ps (shift)
     - +0.19 ps, +683 ps
   * - Setup at TT and FF, func
     - at least 0
     - +135.0 ps, +174.6 ps
     - not recorded
   * - Hold at SS, TT and FF, func and shift
     - at least 0; goal 5 ps at SS and FF
     - +7.8, +14.0, +7.0 ps
     - +11.9, +9.9, +1.2 ps
   * - Slew, every corner and mode
     - at most 320 ps
     - 303.8 ps at SS, 268.2 ps at TT, 274.6 ps at FF
     - 293.7, 259.6, 265.7 ps
   * - Clock slew at the register pins, TT
     - at most 60 ps
     - 52.6 ps
     - within 60 ps
   * - Capacitance
     - at most 23.04 fF
     - 16.9 fF
     - 19.3 fF
   * - Port registers against the mean clock arrival, ``core_clk``, SS
     - at most 44.45 ps
     - 38.9 ps
     - 28.4 ps
   * - Static IR drop, bumps at 50 um
     - at most 3% per rail
     - 1.28% (8.94 mV)
     - 1.35% (9.45 mV)
   * - Power, sustained workload at TT
     - goal at most 52.0 mW
     - 45.07 mW, of which 31.4 mW in the SRAM models
     - 57.35 mW, 31.4 mW
   * - Cells
     - at most 150,000 synthesised; goal at most 74,766 placed
     - 57,668 synthesised; 70,028 placed
     - 61,053; 74,766
   * - Hold buffers, by the repair's log
     - at most 2,096 (the project's own count)
     - 239: 3 at the tree, 129 at global route, 107 in the eco stage
     - 2,096: 1,624 and 472
   * - Die
     - 34,721 to 34,722 um2, 2:1
     - 263.52 x 131.76 um
     - the same
   * - Core utilization
     - 46% (the project's check)
     - 45.5% for the scan-inserted netlist; 49.9% laid out with macros
     - 46.5%; 51.3%
   * - Router violations, DRC, LVS
     - none
     - 0; DRC and LVS pass
     - the same
   * - Bench on RTL, synthesised and final netlists
     - all pass
     - 12 of 12 runs on the RTL, 24 of 24 on the netlists
     - the same
   * - Coverage
     - 90% of lines and branches; goals 100% and 99.2%
     - 100% of lines, 99.18% of branches (goal open)
     - 100%, 99.2%
   * - Mutants, the design's and the access bench
     - 85% of 30, 70% of 20 control; goals 90% and 100%
     - 93.3% (28 of 30), 100% (20 of 20)
     - 90%, 100%

The bench's figures, from the same run: a wave takes 3,168 cycles, the turnaround is 5 cycles against a bound
of 8, and the pass-through latency is exactly 2 cycles. The project's own checks, ``make own_checks`` on the
same build, each with a twin that failed on a broken copy: the eight scan chains of 1,169 or 1,170 flops shift
their full length; no control output is unknown after both resets; SLVT is 2.9% of the cells (at most 28%);
the scan-inserted netlist fills 45.5% of the core; and the hand-off views read back in 11 checks. The pin map
is release 1.0's (NTD integration, section Pin map; the pins are placed by the same script from the same
table).

Release bars
~~~~~~~~~~~~

``signoff run signoff/ntd.toml --release`` on the same build, once::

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
so the reasoning of section Release 1.0, Release bars, applies unchanged; it is reasoned, not proved. Release
1.0's fifth survivor, ``u_seq.step_q[2]`` held at 0, did not survive in this draw.

Open
~~~~

- Branch coverage: 99.18% (361 of 364) against the goal of 99.2%, release 1.0's 99.21% (379 of 382). The same
  three branches stay uncovered, and the enable conditions removed under the clock gates took 18 covered
  branches out of the count. The bench is locked in this release, so the goal stays open (the pending list's
  one row), and the verdict is SIGNOFF OPEN rather than PASS.
- Release bars (``signoff run --release``, once, on rel11c's build): SIGNOFF FAIL, 29 passed, failed only on
  goals. The design's own bench alone catches 26 of 30 drawn mutants (86.7%) and 19 of 20 control mutants
  (95%): the locked bars of 85% and 70% pass (release 1.0: 83.3%, failed), but the goals of 90% and 100%,
  set from release 1.0's figures with the access bench, fail on that count, and the open branch goal fails
  too, since a release allows nothing open.
- Design review item V4: the source register of the ``launch_slot`` fanout into ``u_stage`` is not replicated;
  those paths sign off at +24.1 ps at SS, and the eco stage's repair carries their last 20 ps.
- The eco stage's hold buffers are timed without wire: the worst hold path at FF signed off 2.0 ps under the
  repair's margin of 9 ps.
- The tree stage can hang a register on an upper tree net; the eco stage moves it to a leaf.
- The SRAM clock pins lead the register mean by 131 to 150 ps at FF, against the tree stage's target of 72 ps,
  since the tap search missed the register tree behind the tree builder's delay buffers (NTD integration,
  section Clock tree), and the read data of ``u_tile1`` takes hold buffers by its pin edge, where detailed
  route spends its last nine iterations (Release 1.1 run, section Run drtdiag).
- ``scan_en`` is timed for hold only; neither sign-off mode times a change of it (NTD integration).
- The SRAM timing views are typical only, so paths that touch the macros are estimates at SS and FF, and the
  power is an estimate.

Release 1.1.1
-------------

Release 1.1.1 of the NTD block is commit ee7c26b: release 1.1's layout, signed off with a
bench that reaches every branch that a stimulus at the ports can reach. Its RTL, flow, constraints, limits and
goals are release 1.1's, byte for byte. Its layout is that of run rel111, a ``make signoff`` at eight threads in
a clean clone of ee7c26b with ``build/`` linked to an empty folder (Release 1.1.1 run, section Run rel111).
Later commits change records and documents only.

What changed against release 1.1:

- Interface: ``TURNAROUND`` saturates at 65,535 (NTD interface, section Registers), and a core reset clears the
  abort bit as well as the enable (section Resets), as the register table's reset values already said.
- Bench: the turnaround run ends with the generated case ``held``, in which the beats of two one-texel waves
  wait 66,000 cycles in the lane buffers, one at the heads and one behind them, before their commands; each
  wave must give its result and read ``TURNAROUND`` as 65,535. No check was removed or loosened.
- Design review items V8 (the three uncovered branches) and V9 (the mutants that the bench cannot catch).
- ``make outputs_equal`` compares with release 1.1's RTL (7057783).

Sign-off
~~~~~~~~

Run rel111 (07:00:54 to 10:30:52, exit 0) ended::

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

The pending list is empty and every goal is met: power 45.07 mW, setup +18.2 ps at SS, hold +7.0 ps at FF,
70,028 placed cells, lines 100% and branches 99.73% (363 of 364, goal 99.2), mutants 93.3% and 100% with the
access bench. The own checks and the hand-off reports passed. Detailed route repeated rel11c's violation counts
in all fourteen iterations, the eco stage's report equals rel11c's byte for byte, and the final database
equals rel11c's in every instance (177,336), every net's terminals and routed length (71,849 nets) and every pin
shape, read by a script outside the repository; its file differs from rel11c's in 878 bytes of one table. The
GDS differs from rel11c's only in 182 date records of 11,622,673.

Mutants that the bench cannot catch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At a release the command counts the design's own bench alone. Five mutants of release 1.1's draw survive it, and
none can be shown at a port or in a register under the NTD interface. A scratch copy of the bench outside the
repository hashed every output at every edge of both clocks in all twelve runs, on release 1.1's mutated RTL, and
found each of the five equal to the unmutated design. That reading is not a project check.

- ``u_act0.we_q`` stuck at 1. Every access of the activation buffer becomes a write of its write-data register
  to the word addressed. The SRAM model returns the old word, so a read still gives the right data, and the word
  is then overwritten. Each wave writes all 128 words of the buffer after its layer 1 passes and reads each
  once, whatever its mask (NTD specification, section Accesses), so no overwritten word is read before the next
  wave has written it again. An abort leaves the array and the computing wave untouched, and after a core reset
  the first wave writes every word before any is read. The read order is the sequencer's alone, so no stimulus
  at the ports, legal or not, reads a word twice. The access bench catches it.
- ``u_gather.tile1_we`` stuck at 1 at the tile bank's ``we_in``. Every read of tile bank 1 also writes the
  gather's write-data word to the word read, after the old word has been read. Each group 0 texel is read back
  at most once and only after it is written, each texel of the other groups is read once by layer 1, the bank
  is then returned, and the next wave writes every active texel again before its gather completes. The only
  word read twice without a write between is that of a texel inactive in two waves on the same bank, whose row
  is computed and never sent (NTD interface, sections Result port and Timing of a wave). The access bench
  catches it.
- ``~req`` stuck at 1 in ``u_apb.start``. While a request waits for its acknowledge, the APB side captures the
  direction, address and write data again at each ``apb_clk`` edge. The request falls only with its own access's
  completion or an APB reset, so every capture belongs to the same access, and APB holds those signals until
  ``apb_pready`` (NTD interface, section APB transfers). Only a master that changes the write data in the
  access phase, with a core clock slower than ``apb_clk``, would show it: a scratch test at a 40 ns core clock
  read ``SHIFT`` as 0x00101F1F against 0x00000101.
- The reset value of ``u_seq.abort_seen_q`` inverted. The register only marks the first cycle of an abort, which
  restarts the read-ahead of word 0 for the next wave. Its reset value can matter only in the first cycle after
  a core reset, and the abort is low in that cycle in both designs, since the same reset clears ``CTRL.ABORT``
  and no register write completes while the core is in reset. From the second cycle on both hold the same
  value, so no stimulus at all shows it. The command's proof did not decide it in its time.
- ``~request_slab_q`` stuck at 1 in ``u_seq.slab0_ce`` (a control mutant). Every read of slab 1 also enables
  slab 0, as a read, since its write enable is unchanged, so slab 0's contents never change. The extra read
  data arrive only in cycles in which the weight and bias loads take slab 1's data or none. The access bench
  catches it.

Release 1.0's notes reasoned about the fourth survivor with a weaker argument (that no wave can be queued in
that cycle); the one above replaces it. The design and the draw stay as they are, and so do the goals of 90% and
100%, which the own bench alone cannot reach while these survive: 26 of 30 is 86.7%, and 19 of 20 is 95%.

Open
~~~~

- The release bars (``signoff run --release``) were not run on rel111's build: the session ran out of time.
  They are expected to fail on the mutant goals as in release 1.1 (26 of 30 and 19 of 20 by the own bench).
- Branch ``ntd_seq.sv:375`` is unreachable and stays in the count (design review V8); its removal waits for
  the fix of V7.
- Release 1.1's other open items stand unchanged (section Release 1.1, Open).

Release 1.2
-----------

Release 1.2 of the NTD block is commit be15c0f. Its build is run rel12 (``runs/rel12.rst``): ``make signoff`` in
a clean clone of that commit, ``build/`` linked to an empty folder under /var/cache, eight threads, 193 minutes.
It takes a netlist change through the tree stage, carries spare cells for metal-only fixes, times
``scan_en``'s change, and closes design review items V4, V7, V8 and V10 to V17. The first full build of its
candidate (run rc1, bc09950) ended SIGNOFF FAIL on one cause, the ``scan_en`` tree's nets named after their
buffers (design review V17); the fixes after it are in ``runs/fix12.rst``. be15c0f differs from f3bd393, the
last commit of those fixes, only in the locked limits, the pending list and the removal of ``make
chain7_report``, so rel12 is the first full build of that flow.

Sign-off
~~~~~~~~

``make signoff`` of rel12, with ``signoff/pending`` empty::

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff lock`` from the working checkout gave LOCK PASS. Every goal of ``signoff/ntd.toml`` passed: setup
+16.0 ps at SS (goal 10), hold +9.0 ps at FF and +17.0 ps at SS (goal 5), power 44.77 mW (at most 45.1), 65,523
placed cells (at most 70,743), lines and branches 100%, mutants 90.0% and control mutants 100% with the access
bench. Detailed route ended with no violation after seven passes (goal ten), and the eco stage's last line was
within 0.05 ps of sign-off's setup and hold. The clock report on the final database met every goal: register
insertion 299.7 ps mean and 61.0 ps spread at SS, SRAM leads 55.7 to 89.6 ps at FF (window 50 to 105), 1,184
hold cells (at most 1,200), none on SRAM read data. The own checks passed, each with its failing twin: eight
chains shift their full length, no control output is unknown after both resets, SLVT is 0.9% of the cells, the
scan-inserted netlist fills 45.4% of the core, and the hand-off views read back in 11 checks. The bench's
figures: a wave takes 3,168 cycles, the turnaround 5 cycles, the pass-through exactly 2.

Release bars
~~~~~~~~~~~~

``signoff run signoff/ntd.toml --release`` on rel12's build, once::

   SIGNOFF FAIL ntd (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The two failed items are goals, both counted at a release by the design's own bench alone::

   fail mutants_percent: 86.667 (at least 90)
   fail control_mutants_percent: 95 (at least 100)

Every other check passed, ``mutants`` among them (the locked bars of 85% and 70%), and ``record`` passed 18 of
18 against ``runs/signoff.csv`` as written by the release build. The command set 18 drawn mutants aside by its
rule and redrew them. The survivors are drawn mutant 8 (``u_act0.we_q`` stuck at 1), 12 (``~req`` stuck at 1
in ``u_apb.start``), 16 (``u_gather.tile1_we`` stuck at 1 at ``u_tile1``'s ``we_in``) and 29 (the reset value
of ``u_seq.abort_seen_q`` inverted), and control mutant 99 (``~request_slab_q`` stuck at 1 in
``u_seq.slab0_ce``). They are the survivors of release 1.1.1 whose reasons stand in section Release 1.1.1,
Mutants that the bench cannot catch, and design review V9. Those reasons, and the scratch hashing of every
output behind them, were made on release 1.1's RTL; release 1.2's RTL changes ``ntd_seq`` and ``ntd_gather``
elsewhere, and neither was repeated on it, so for release 1.2 they are reasoned from 1.1's reading, not
checked. The access bench, which a release does not count, catches the SRAM ones. The design, the draw and the
goals of 90% and 100% stay as they are; the release bars stay failed on them.

Contents
~~~~~~~~

- RTL: the unreachable gather-start branch of ``ntd_seq`` is removed under a k-induction proof (``make
  prove_seq``, which fails on a broken copy with ``make prove_seq_fails``), and the ``launch_slot`` compare moves
  ahead of its register in ``ntd_gather``. ``make outputs_equal`` finds all 11 outputs equal to ee7c26b's at all
  1,059,041 edges of the twelve runs; lines 862 of 862 and branches 362 of 362 by the design's own bench; 56,357
  synthesized cells.
- Clock tree: ``flow/clock_plan.tcl`` replaces the tree builder's delay buffers by a planned top of the tree,
  the tree stage moves registers off upper tree nets, and the SRAM clock taps are searched over every trunk
  buffer (``runs/tree12.rst``). The clock report gives the flow's clock goals and fails on a miss.
- Spare cells: 715 in 55 groups (integration notes, section Spare cells; ``runs/spares.rst``).
- ``scan_en``: a planned buffer tree and the sign-off mode ``scan_enable`` (``runs/scan_enable.rst``).
- After run rc1: hold repair with the RVT delay cells, clock gates moved for their enables after the tree
  stage's repair, SRAM leads read again after legalisation and judged in a window of 50 to 105 ps derived from
  rc1's routed SRAM paths, ``scan_en`` timed into chain 7 on ``apb_clk`` (sign-off reads it since the limits
  file dropped its bar on bounds longer than one ``core_clk`` period, which had held the 10 ns bound to 0.889
  ns), the ``scan_en`` tree's nets named apart, and the clock report's goal of at most 1,200 hold cells.
- Goals in ``signoff/ntd.toml``: power at most 45.1 mW, at most 70,743 placed cells (70,028 and the 715
  spares), branches 100%, the others as in release 1.1.1.

Open
~~~~

The items of the README's section Open, release 1.2.

After release 1.2
-----------------

Commit 949fcc8 is not a release: its layout does not pass sign-off. A wave whose mask is zero no longer takes a latent beat, so
the beats at the lane heads stay for the wave after it (NTD interface, Latent phase), and the SDC views state
the constraints that sign-off times, with the final parasitics of both corners read before the SDC and the
inputs' driving cell kept (NTD integration, section Reference of the port budgets). Its layout is run rel13's
build to detailed route, and run rel13b's eco stage and sign-off on it (``runs/rel13.rst``).

Sign-off
~~~~~~~~

Run rel13b, ``make signoff`` at 949fcc8 in run rel13's build from the eco stage::

   SIGNOFF FAIL ntd (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Four data pins read more slew than Liberty's limit at SS, the D pins of ``u_gather.weight_slab`` (377.7 ps)
and ``first_word_slab`` (377.4 ps) worst, against 320 ps, in every mode. The eco stage had moved both registers
beside their clock drivers after its slew repair. Every goal passed: setup +18.6 ps at SS, hold +9.2 ps at FF
and +22.9 ps at SS, 44.67 mW, 65,332 placed cells, lines and branches 100%, mutants 93.3% and 100% with the
access bench, clock slew 51.0 ps at TT. The three electrical items stand in ``signoff/pending``.

Release bars
~~~~~~~~~~~~

``signoff run --release`` was not run on this build, since the build and its repair run took the time
that it needed. By the figures of the full run, it would fail as release 1.2's did, and on one locked bar more. With the access bench
the draw of 30 mutants on 949fcc8's RTL loses two (93.3%), the known survivors 12 (``~req`` stuck at 1 in
``u_apb.start``) and 29 (the reset value of ``u_seq.abort_seen_q`` inverted), and mutant 28 is proved
equivalent. The design's own bench alone, which a release counts, also misses mutants 8 (``u_act0.we_q`` stuck
at 1), 16 (``u_gather.tile1_we`` stuck at 1) and 18 (the reset value of ``u_gather.tile_we_q[1]`` inverted),
25 of 30 (83.3%) against the locked bar of 85% and the goal of 90%. Mutant 18 is new to the draw. It holds
``tile1_we`` high from the first edge of a core reset to the first edge after it, while the tile bank's ``ce`` is low, and
the bank's model ignores ``we`` without ``ce``, so no port or register sees it (reasoned from the RTL and the
model, not proved). The design, the draw and the goals stay as they are.

Contents
~~~~~~~~

- RTL: ``ntd_gather`` qualifies the latent take by a non-empty mask. The edge at which an empty-mask wave's
  gather completes is unchanged. 56,337 synthesised cells.
- Bench: the case ``early_beats`` and its check in the run ``masks``, which fails on release 1.2's RTL (the
  beat of texel 21 taken into the empty-mask wave, ``ERRORS`` at 1, the next wave never complete) and passes on
  949fcc8's, at ``ROWS`` = 3 and 5; the model's test of the same input.
- Views: ``flow/views.tcl`` reads both corners' final SPEF before the SDC for the SDC views and keeps the driving
  cell; the Liberty views read their corner's SPEF first and go without it. ``check/views_check.py`` reads the
  platform's INVBUF library at the top for that driving cell.
- Eco stage: input port buffers on paths under the aim are sized up, and registers more than 60 um from their
  clock driver move beside it (``runs/rel13.rst``).
- Documents: the interface's readies after a core reset, APB latency, beat and gather-completion edges,
  turnaround edges, register writes against a command, ``CTRL.ENABLE`` and surplus beats.

Open
~~~~

The items of the README's section Open, after release 1.2.

Release 1.3
-----------

Release 1.3 of the NTD block is commit 192f245. It carries the empty-mask repair and the SDC views of section
After release 1.2 in a signed-off layout. Its build is run rel14, ``make signoff`` in a clean clone of a983e53,
``build/`` linked to an empty folder under /var/cache, eight threads, 179 minutes, moved to 547ac84 before its
sign-off (that commit empties the pending list and changes no stage's input), and run rel14b, the same build
restarted at the eco stage at 192f245, 71 minutes (``runs/rel14.rst``). Every stage's inputs in rel14b are
192f245's by content.

Sign-off
~~~~~~~~

Run rel14 ended SIGNOFF FAIL on the port registers' clock arrival alone: 45.2 ps at TT and 45.7 ps at FF from the
mean, against 44.45, at the 24 registers of the leaf ``clkbuf_leaf_11_core_clk_regs``. ``make signoff`` of
rel14b, with ``signoff/pending`` empty::

   SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff lock`` from the working checkout gave LOCK PASS. Every goal of ``signoff/ntd.toml`` passed: setup +19.8
ps at SS (goal 10), hold +6.2 ps at FF and +13.0 ps at SS (goal 5), 44.68 mW (at most 45.1), 65,424 placed cells
(at most 70,743), lines and branches 100%, mutants 93.3% and control mutants 100% with the access bench. The port
registers lie 42.9, 38.4 and 42.1 ps from the mean at SS, TT and FF; the clock slew at TT is 50.3 ps and the worst
data slew at SS 291.7 ps. Detailed route ended with no violation after seven passes (67 min), and the eco
stage's last line equals sign-off's setup and hold within 0.05 ps. The clock report on the final database met
every goal but one: 1,262 hold cells against 1,200; register insertion 314.3 ps mean and 78.3 ps spread at SS,
SRAM leads 62.6 to 97.9 ps at FF, none on SRAM read data. The own checks passed, each with its failing twin:
eight chains shift their full length, no control output is unknown after both resets, SLVT is 0.7% of the cells,
the scan-inserted netlist fills 45.4% of the core, and the hand-off views read back in 11 checks. The bench's
figures: a wave takes 3,168 cycles, the turnaround 5 cycles, the pass-through exactly 2.

Release bars
~~~~~~~~~~~~

``signoff run signoff/ntd.toml --release`` on rel14b's build, once::

   SIGNOFF FAIL ntd (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

The two failed items are goals, both counted at a release by the design's own bench alone::

   fail mutants_percent: 86.667 (at least 90)
   fail control_mutants_percent: 95 (at least 100)

Every other check passed, ``mutants`` among them (the locked bars of 85% and 70%), and ``record`` passed 18 of
18 against ``runs/signoff.csv`` as written by rel14b. The command set drawn mutant 18 aside by its rule (it
changes only a RAM's idle pins) and redrew it. The survivors are release 1.2's: drawn mutants 8
(``u_act0.we_q`` stuck at 1), 12 (``~req`` stuck at 1 in ``u_apb.start``), 16 (``u_gather.tile1_we`` stuck at
1 at ``u_tile1``'s ``we_in``) and 29 (the reset value of ``u_seq.abort_seen_q`` inverted), and control mutant
99 (``~request_slab_q`` stuck at 1 in ``u_seq.slab0_ce``). Their reasons stand in section Release 1.1.1,
Mutants that the bench cannot catch, and design review V9, read on release 1.1's RTL and not repeated on 1.3's.
The design, the draw and the goals of 90% and 100% stay as they are; the release bars stay failed on them.

Contents
~~~~~~~~

- Against release 1.2, everything in section After release 1.2, Contents, except the eco stage's far-register
  move.
- Tree stage: each register more than 60 um from its leaf's driver is fed by a BUFx4 of its own beside it, a
  sibling of that driver (``flow/clock_plan.tcl``); in rel14, ``u_gather.weight_slab`` (82.6 um) and
  ``first_word_slab`` (97.5 um).
- Eco stage: the far-register move of 949fcc8 is out of the build and kept as ``flow/eco_far_registers.tcl``; a
  clock leaf whose registers arrive more than 40 ps after the mean at SS or FF on the routed parasitics is sized
  up before the repairs (``clkbuf_leaf_11_core_clk_regs``, BUFx8 to BUFx16f); input port buffers on paths under
  the aim are sized up, as at 949fcc8 (no change in rel14 and rel14b). After the release, 2f1cb98 takes that
  sizing out of the build and keeps it as ``flow/eco_port_buffers.tcl``.
- Documents: the interface's sentence on an absorbed surplus beat stands before its exception; the integration
  notes' clock tree names the far registers' leaf buffers.

Open
~~~~

The items of the README's section Open, release 1.3.
