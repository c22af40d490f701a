# Paduasoy-NTD

The neural texture decoder of a desktop GPU shader core, hardened flat on ASAP7 at 1.125 GHz. A wave of 32
texels arrives as filtered INT8 latents on four 128-bit lanes from the texture L1. A gather crossbar rotates and
selects 16-bit feature pairs into one 256-bit texel word a cycle, and a `ROWS` x 8 output-stationary INT8
multiply-accumulate array evaluates a 32-32-32-8 network for every texel. Eight UNORM8 channels a texel leave on
the result port. Tile, activation and weight buffers are ping-ponged in six SRAM macros, so the next wave's
gather and weights are hidden behind the current wave's compute. The block also carries the load/store unit's
272-bit shared-memory return bus from its west edge to its east edge through two register ranks.

![Routed block of run rel15b (main after release 1.3, the flow of commit c63f356), cell density in 2 um squares without fill, macros in blue, halos in pink, pins in red](runs/layout.png)

Release 1.3's picture is `runs/layout_release13.png`, release 1.2's `runs/layout_release12.png`.

**main after release 1.3: run rel15b.** The layout of `main` is run rel15b (`runs/rel15.rst`): the tip's
synthesis, floorplan, power grid, scan swap and placement from a `make drt` in a clean clone with `build/` linked
to an empty folder under /var/cache (run rel15, 6aaf6a4), then the tree stage and global route at 1a5c4aa,
detailed route, and `make signoff` at c63f356, eight threads. The later commits change documents, records, a new
report script and comments in `flow/clock_plan.tcl`, an input of the tree stage, whose code is unchanged; so a
`make signoff` at the tip rebuilds from the tree stage, and that rebuild has not run. rel15b ended

    SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

with an empty pending list and every goal of `signoff/ntd.toml` met: setup +24.4 ps at SS, hold +9.2 ps at FF
and +15.2 ps at SS, 44.67 mW, 65,339 placed cells, lines and branches 100%, mutants 93.3% and control mutants
100% with the access bench, clock slew 44.2 ps at TT, port registers within 39.1 ps of the mean (bar 44.45),
static IR drop 1.47% (10.3 mV), detailed route clean in eight passes. The clock report's hold-cell goal is met,
1,168 against 1,200 (release 1.3: 1,262), but the report misses two other goals, both from the eco stage's new
clock repeaters, so **`make signoff` still exits with an error after the verdict**: the register insertion
spread at SS is 106.8 ps against 95 (284.5 to 391.3 ps; release 1.3: 78.3), and `clknet_leaf_9_u_gather.slot_clk`
drives 20 registers beside a tree cell, the repeater that took four of its registers (goal 0). Section Open,
main after release 1.3, says what is left.

Changes to the flow after release 1.3, with what they gave:

- Tree stage (1a5c4aa): the BUFx4 that takes a register more than 60 um from its leaf's driver stands beside
  that driver and drives the long wire itself, so the net feeding the old leaf carries no long wire into the
  balancing. Hold cells at global route fell from 1,214 (rel15, the tip's tree) to 1,149, those into
  `u_array.weight_word_q` from 99 to 34; the final count is 1,168 (release 1.3: 1,262).
- Eco stage (c63f356): a register clock pin over 60 ps of slew at SS on the routed parasitics that lies more than
  40 um from its net's driver hangs on a BUFx4 repeater beside it, before the repairs. The far registers' pins
  read 82.0 and 62.1 ps at SS without it; in rel15b it also caught four registers of a `slot_clk` leaf (63.7 ps).
- Eco stage (2f1cb98): the input port-buffer step is out of the build, kept as `flow/eco_port_buffers.tcl`.
- Make: each tool run prints one line, `run: COMMAND > LOG`, and only a failing run prints `failed, see LOG`;
  the clock report is printed and kept when a goal is missed, and its step fails on every make until the goals
  are met; the checks' twins end on a line saying that the check rejected its broken copy.

**Release 1.3 is made, at commit 192f245.** It carries the gather repair so that a wave whose mask is zero
takes no latent beat: in release 1.2 such a wave without a weight phase popped a beat that stood at the lane
heads, counted it as an error and left the next wave unable to complete (NTD interface, Latent phase). The
bench's case `early_beats` fails on release 1.2's RTL and passes on 1.3's. The SDC views are written with the
final parasitics of both corners loaded before the SDC and keep the inputs' driving cell. Its layout is run
rel14, a `make signoff` at eight threads in a clean clone with `build/` linked to an empty folder under
/var/cache (a983e53, moved to 547ac84 before sign-off, which changes no stage's input), restarted at the eco
stage as run rel14b at 192f245 (`runs/rel14.rst`). rel14b ended

    SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

with an empty pending list and every goal of `signoff/ntd.toml` met: setup +19.8 ps at SS, hold +6.2 ps at FF
and +13.0 ps at SS, 44.68 mW, 65,424 placed cells, lines and branches 100%, detailed route clean in seven
passes (67 min). The own checks passed with their failing twins, and the hand-off views were written again from
this layout and read back. One goal of the flow's own clock report is missed: 1,262 hold cells against 1,200,
so `make signoff` exits with an error after the verdict (section Open, release 1.3). The release bars,
`signoff run --release`, once, on rel14b's build, ended SIGNOFF FAIL, 29 passed, failed on two goals alone, as release 1.2's did: at a release the command counts
the design's own bench alone, which catches 26 of 30 drawn mutants (86.7%, goal 90%) and 19 of 20 control
mutants (95%, goal 100%); the locked bars of 85% and 70% pass, and `record` passed 18 of 18.

Two flow changes took the layout from rel13b's miss, and then rel14's, to sign-off:

- The tree stage hangs each register more than 60 um from its leaf's driver on a BUFx4 of its own beside it,
  fed from the net that feeds that leaf (`flow/clock_plan.tcl`). In rel13 `first_word_slab` lay 97.6 um from
  its leaf and read 73.6 ps of clock slew at TT (bar 60). The eco stage's move of such registers beside their
  drivers, which ran at 949fcc8 (run rel13b) and broke the data slew limit there, is no longer in the build;
  its script stays in the tree as `flow/eco_far_registers.tcl`, sourced by no stage.
- The eco stage sizes a clock leaf whose registers arrive more than 40 ps after the mean on the routed
  parasitics, before its repairs. In rel14 the leaf `clkbuf_leaf_11_core_clk_regs` put its 24 registers, tail
  and head tags of the latent lanes, up to 45.7 ps after the mean at FF, over sign-off's 44.45 for port
  registers; with a BUFx16f they read 42.1 ps.

The eco stage's sizing of input port buffers, which rel13's setup miss asked for (949fcc8), changed nothing in
rel14 and rel14b: the only buffer under its aim was already the largest of its list. 2f1cb98, after the
release, takes it out of the build and keeps it as `flow/eco_port_buffers.tcl`, sourced by no stage. No eco stage has
run at 2f1cb98 to the end (section Open, release 1.3).

| Figure (sign-off) | main (rel15b, flow of c63f356) | Release 1.3 (rel14b, 192f245) | Release 1.2 (rel12, be15c0f) |
|---|---|---|---|
| Verdict | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed | SIGNOFF PASS, 29 passed |
| Setup at SS, hold at FF and SS | +24.4, +9.2, +15.2 ps | +19.8, +6.2, +13.0 ps | +16.0, +9.0, +17.0 ps |
| Clock slew at TT, data slew at SS | 44.2 ps, 293.8 ps | 50.3 ps, 291.7 ps | 50.4 ps, 301.6 ps |
| Port registers from the mean, `func`, worst corner | 39.1 ps at FF (bar 44.45) | 42.9 ps at SS (bar 44.45) | 26.5 ps |
| Power, placed cells, synthesised cells | 44.67 mW, 65,339, 56,337 | 44.68 mW, 65,424, 56,337 | 44.77 mW, 65,523, 56,357 |
| Mutants with the access bench, lines, branches | 93.3%, 100%, 100% | 93.3%, 100%, 100% | 90.0%, 100%, 100% |
| Static IR drop, hold cells (goal 1,200) | 1.47% (10.3 mV), 1,168 | 1.46% (10.2 mV), 1,262 | 1.28%, 1,184 |
| Clock report goals missed | 2 of 8: spread 106.8 ps (95), 20 registers on an upper net (0) | 1 of 8: hold cells | none |

**Release 1.2 was made at commit be15c0f.** Run rel12, a `make signoff` at eight threads in a clean clone of
that commit with `build/` linked to an empty folder under /var/cache (193 min), ended

    SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

with an empty pending list, every own check passing with its failing twin, every goal of `signoff/ntd.toml` met
and every goal of the clock report met on the final database: setup +16.0 ps at SS, hold +9.0 ps at FF and +17.0
ps at SS, 44.77 mW, 65,523 placed cells, 100% of branches and lines, detailed route clean in seven passes (78
min), the eco stage's last figures within 0.05 ps of sign-off's, 1,184 hold cells against the goal of 1,200
(`runs/rel12.rst`). The commits after be15c0f change records, documents and scripts outside the flow, and one
moves shared procedures into `flow/clock_tree.tcl` (merged in 641d3f9), which changes the tree stage's inputs but,
run by hand at four and at eight threads, not its databases (section Open, release 1.2). The release bars
(`signoff run --release`, once, on rel12's build) ended SIGNOFF FAIL, 29 passed, failed only on two goals: at a
release the command counts the design's own bench alone, which catches 26 of 30 drawn mutants (86.7%, goal 90%;
the locked bar of 85% passes) and 19 of 20 control mutants (95%, goal 100%), the same counts as release 1.1's
(`doc/release.rst`, section Release 1.2).

Release 1.2's RTL removes the unreachable branch of `ntd_seq` under a k-induction proof (`make prove_seq`) and
moves the `launch_slot` compare ahead of its register, with every output equal to release 1.1.1's at every
edge (`make outputs_equal`). The flow adds 715 spare cells, a planned `scan_en` tree with the sign-off mode
`scan_enable`, a planned top of the clock tree (`flow/clock_plan.tcl`) with an SRAM tap search over every trunk
buffer, hold repair with the RVT delay cells, and clock gates moved for their enables. Its first full build
(run rc1, bc09950) failed on netlist names; the fixes and their runs are in `runs/rc1.rst` and
`runs/fix12.rst`.

**Release 1.1.1 is made, at commit ee7c26b**. Run rel111, a `make signoff` at eight
threads in a clean clone of that commit with `build/` linked to an empty folder, ended

    SIGNOFF PASS ntd: 29 passed; not applicable: frozen, antenna, levels, faults, record

with an empty pending list and every goal met. Its RTL, flow and layout are release 1.1's (the GDS differs from
rel11c's only in date records); the bench now reaches 363 of 364 branches (99.73%) and every line. The last
branch is unreachable (design review V8). The release bars were not run on rel111's build (time ran out);
section Release 1.1.1 of `doc/release.rst` and `runs/release111.rst` give the details. Build it with
`git checkout ee7c26b`; the table below is release 1.1's run rel11c, whose layout rel111 repeated.

**Release 1.1 is made, at commit 7057783**. Run rel11c, a `make signoff` at eight threads in a
clean clone of that commit with `build/` linked to an empty folder under /var/cache, ended

    SIGNOFF OPEN ntd (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every locked limit and every own check passed. The goals of release 1.1 in `signoff/ntd.toml` were met but one:
power 45.07 mW (goal at most 52.0; release 1.0 57.35), setup +18.2 ps at SS (at least 10), hold +7.0 ps at FF
and +7.8 ps at SS (at least 5), 70,028 placed cells (at most 74,766) and 239 hold buffers by the repair's log
(at most 2,096, release 1.0's by the same count; the project's own goal, not one of sign-off's). Branch coverage
reads 99.18% against the goal of 99.2%, release 1.0's figure; the bench is locked in this release, so the goal
stays open in `signoff/pending` (section Closed and open). The function, RTL ports, pin map, outline, macros,
clock and locked limits are release 1.0's; the RTL gates 4,057 more registers, with every output equal to
release 1.0's at every edge (`make outputs_equal`). The release bars (`signoff run --release`, once, on the same
build) gave SIGNOFF FAIL, 29 passed, failed only on goals: at a release the command counts the design's own
bench alone, which catches 26 of 30 drawn mutants (86.7%; the locked bar of 85% passes, where release 1.0's
83.3% failed) and 19 of 20 control mutants, below the goals of 90% and 100% that were set from release 1.0's
figures with the access bench; and the open branch goal fails there too. The release notes are in
`doc/release.rst`, the run in `runs/release11.rst` (section Run rel11c), and the work that led to it in
`runs/power.rst` and `runs/release11.rst`.

**Release 1.0 is commit a8a5766**: `signoff run signoff/ntd.toml` gave SIGNOFF PASS, with an
empty pending list, on the layout of run `release`, a `make signoff` from a clean clone. Every flow stage of
that run used 2f5e0d4's inputs by content, and a8a5766 changed only the pending list, which at 2f5e0d4 still
held two rows under which nothing failed. Its release bars gave SIGNOFF FAIL on one item: at a release the
command counts the design's own bench alone, which caught 25 of 30 drawn mutants (83.3%, bar 85%).

A release is a commit from which a clean-checkout `make signoff` ends SIGNOFF PASS, or SIGNOFF OPEN with
every open item in `signoff/pending` and in this README. To build a release, check out its commit, link
`build/` to an empty folder and run `make signoff`:

    git checkout 192f245        # release 1.3; be15c0f for release 1.2, ee7c26b for release 1.1.1,
                                # 7057783 for release 1.1, a8a5766 for release 1.0; 949fcc8 is not a release
    ln -s /var/cache/ntd-build build
    make signoff

Release 1.3's full build, run rel14, took 2 hours 59 minutes at eight threads (detailed route 70 minutes, the
eco stage 37, sign-off 26), and its restart from the eco stage, rel14b, 71 minutes; release 1.2's took 3 hours
13 minutes and release 1.1's 3 hours 31 minutes. A detailed route (29 GB) or the eco stage (32 GB) and a
sign-off run together exceed this machine's 47 GB, so run one build at a time.

## Targets and results

Figures are release 1.3's, from run rel14b at 192f245, and release 1.2's from run rel12 at be15c0f, unless
another run is named. Release 1.1's and 1.0's figures are in `doc/release.rst`.

| Target | Specification | Release 1.3 (rel14b) | Release 1.2 (rel12) |
|---|---|---|---|
| Wave time, cycles | `G x 288`, 3,168 at `ROWS = 3` | 3,168 | 3,168 |
| Turnaround, cycles | at most 8 | 5 | 5 |
| Pass-through latency, cycles | exactly 2 | 2 | 2 |
| Bench runs, RTL and both netlists | all pass | 12 of 12 on RTL with the case `early_beats`, 24 of 24 on the netlists | 12 of 12 on RTL, 24 of 24 on the netlists |
| Coverage | 90% of lines and branches; 1.2's goal 100% of branches | 100% of lines, 100% of branches | 100% of lines, 100% of branches (362 of 362) |
| Mutants | 85% of 30, 70% of 20 control; 1.2's goals 90% and 100% | 93.3%, 100% (with the access bench) | 90.0%, 100% (with the access bench) |
| Cells | about 50,000 (limit 150,000 synthesised); 1.2's goal at most 70,743 placed | 56,337 synthesised, 65,424 placed | 56,357 synthesised, 65,523 placed |
| Outline | die 263.52 x 131.76 um, 2:1 | 263.52 x 131.76 um (34,721.4 um2) | 263.52 x 131.76 um (34,721.4 um2) |
| Utilization of the core | 46% | 45.4% (scan-inserted netlist), 49.2% laid out | 45.4% (scan-inserted netlist), 49.2% laid out |
| Setup at SS, extracted, every mode | at least 0; 1.2's goal 10 ps | +19.8 ps | +16.0 ps |
| Hold at SS and FF, every mode | at least 0; 1.2's goal 5 ps | +13.0 ps at SS, +6.2 ps at FF | +17.0 ps at SS, +9.0 ps at FF |
| Slew, capacitance | Liberty's limits | worst slew 291.7 ps at SS, 301.7 ps at FF (limit 320); 15.2 fF (limit 23.0) | worst slew 301.6 ps at SS, 253.8 ps at FF (limit 320); 16.7 fF (limit 23.0) |
| Clock slew at the register pins | at most 60 ps | 50.3 ps | 50.4 ps |
| Port buffers | every switching port | all | all |
| SLVT share | at most 28% of cells | 0.7% | 0.9% |
| Port registers against mean clock arrival | within 44.45 ps in `func` | 42.9 ps in `func` at SS (`shm_out_data[124]`, early), 38.4 ps at TT, 42.1 ps at FF (`u_lat_in` tail tags, late); 45.2 ps in `scan_enable`, bar 500 ps | 26.5 ps in `func` at SS (`res_data[13]`); 33.2 ps in `scan_enable`, where all 9,292 scan flops count and the bar is 500 ps |
| Static IR drop, bumps at 50 um | at most 3% per rail | 1.46% (10.2 mV) | 1.28% (8.97 mV) |
| Power, sustained workload | estimate; 1.2's goal at most 45.1 mW | 44.68 mW (31.4 mW in the SRAM models) | 44.77 mW (31.4 mW in the SRAM models) |
| Hold cells in the final database | the clock report's goal of at most 1,200 | 1,262, goal missed (1,214 before the eco stage, 48 added there) | 1,184 (1,100 at the tree stage, 53 at global route, 31 in the eco stage) |
| SRAM clock lead over the register mean, FF | the clock report's window of 50 to 105 ps | 62.6 to 97.9 ps | 55.7 to 89.6 ps |
| Routing, DRC, LVS | clean; 1.2's goal within 10 iterations | router 0 violations in 7 passes; DRC and LVS pass | router 0 violations in 7 passes; DRC and LVS pass |
| Scan shift through eight chains | every chain | 8 chains shift their full length | 8 chains shift their full length |
| Four-state outputs after reset | no X | none | none |
| Hand-off views read back | LEF, netlist, Liberty, GDS | 11 checks pass | 11 checks pass |

Release 1.2 against release 1.1, in short (by class in `runs/rel12.rst` against rc1n, and in
`runs/rc1.rst` against release 1.1):

| Class | Release 1.1 (rel11c) | Release 1.2 (rel12) |
|---|---|---|
| Power: clock, sequential, combinational, repair, SRAM models | 3.67, 4.84, 3.93, 1.23, 31.40 mW | 3.39, 4.83, 3.92, 1.22, 31.40 mW |
| Tree buffers, clock gates, spare cells, `scan_en` tree | 1,227, 63, none, none | 1,142, 63, 715, 606 |
| `core_clk` insertion at SS, minimum, mean, maximum | 392.6, 447.6, 486.5 ps | 271.8, 299.7, 332.8 ps |
| Eco stage: cells, nets routed again | 151, 330 | 42, 94 |
| Detailed route, eco stage | 129 min, 38 min | 78 min, 45 min |

## Closed and open

Closed: the specification, interface, design review table and integration notes (`doc/`); the reference model
and its cases; the RTL with its outline; the testbench of twelve runs and the access bench that counts every
SRAM access; constraints for the modes `func` and `shift`; synthesis that keeps the RTL's register names;
floorplan at the locked 2:1 die, power grid, scan swap and eight stitched chains with a lockup latch, ordered
against the built tree; port buffers; placement at both corners with a fanout limit; a planned clock tree
(leaves of up to 24 sinks within 40 um, no dummy loads, gated branches balanced) with the SRAM clock pins on
buffers of their own fed from a tap of the tree, and its non-default rule on M4 to M7; hold margins set from the
measured estimate-to-route error; global route with incremental repair and 18% of M3 to M7 in reserve; detailed
routing; the eco stage that repairs the routed layout on its routed parasitics and routes the change to zero
violations; the final database, GDS by KLayout; the hand-off views with their read-back check, the pin map and
the hand-off reports; the project's own checks; CI with coverage and mutants; sign-off; release 1.0 (a8a5766),
release 1.1 (7057783), release 1.1.1 (ee7c26b), release 1.2 (be15c0f) and release 1.3 (192f245).

Closed by release 1.1 (run rel11c; `runs/release11.rst`, `runs/power.rst`): release 1.0's power by class (`make
power_classes`, `runs/power_release.txt`) and 1.1's (`runs/power_release11.txt`); clock gates on 4,057 more
registers, with the locked bench passing on the RTL and both netlists and every output equal to release 1.0's at
every edge (`make outputs_equal`, with its twin); power 45.07 mW against the goal of 52.0; setup +18.2 ps and
hold +7.0 ps against the goals of 10 and 5; 70,028 placed cells and 239 hold buffers against 74,766 and 2,096;
the tree's rule kept through the ECO route (148 clock nets carry it in the final database); the pin map equal to
release 1.0's, pin by pin (section Run rel11c of `runs/release11.rst`); the release named by a commit from which
a clean-checkout `make signoff` gives its verdict.

Closed by release 1.2 (run rel12 at be15c0f; `runs/rel12.rst`, `runs/rc1.rst`, `runs/fix12.rst`,
`runs/tree12.rst`): SIGNOFF PASS with an empty pending list and every goal met, from a clean checkout; every
branch reached (362 of 362) with the unreachable one removed under a proof (design review V8); the planned top
of the tree, which took the insertion at SS from 447.6 to 299.7 ps mean (V10) and the SRAM leads at FF from
131-150 to 55.7-89.6 ps, inside a window derived from routed SRAM paths, with no hold cell on SRAM read data and
detailed route in seven passes and 78 min against fourteen and 129 (V7); no register on an upper tree net (V11);
hold cells counted in the database and down from 4,987 to 1,184 with the RVT delay cells (V13, V14); the eco
stage's last figures equal to sign-off's within 0.05 ps (V12); `scan_en`'s change timed at every scan flop and
clock gate and into chain 7 on `apb_clk` (V16; the bar on longer bounds lay in the limits file, which has
dropped it); the `scan_en` tree's nets named apart from its buffers, with `make flow_checks` failing on any net
named after an instance (V17); 715 spare cells; setup +16.0 ps at SS with V4's `u_stage` paths out of
sign-off's five worst (the fifth is +24.2 ps) and the wave gate's enable the worst path (V15).

Closed by release 1.3 (runs rel13, rel13b, rel14 and rel14b; `runs/rel13.rst`, `runs/rel14.rst`): SIGNOFF PASS
with an empty pending list and every goal of `signoff/ntd.toml` met; an empty-mask wave takes no latent beat,
with the bench's case `early_beats` (it fails on release 1.2's RTL at `ROWS` = 3 and 5) and the model's test of
the same input; the SDC views state the constraints that sign-off times, with both corners' parasitics and the
driving cell, and the views' read-back reads them at a top; the interface documents the readies after a core
reset, APB latency, the edges of a beat's take, a gather's completion and the turnaround, register writes
against a command, `CTRL.ENABLE` and surplus beats, and states the absorbed surplus beat before its exception;
rel13's clock slew at TT, mended in the tree stage by a leaf buffer for every register more than 60 um from its
leaf's driver, with no data net stretched after a repair (rel13b's data slew miss); rel13's setup goal, met with
the eco stage's port-buffer sizing; rel14's port-register miss, mended by the eco stage's sizing of a late leaf.

Closed after release 1.3 (runs rel15 and rel15b; `runs/rel15.rst`): the clock report's hold-cell goal, 1,168
against 1,200, with the far-register leaf buffers beside their old leaf's driver and the far registers' clock
slew kept under sign-off's bar by the eco stage's repeaters; the clock report kept and printed when a goal is
missed, with a step that fails on every make until the goals are met; make's output without the failure branch
of passing runs, and twins that end on what their check rejected; the eco stage without the port-buffer step
run to the end.

Open, main after release 1.3 (run rel15b):

- The clock report misses two goals, so `make signoff` exits with an error after the SIGNOFF PASS verdict. Both
  come from the eco stage's clock repeaters (c63f356). The register insertion spread at SS is 106.8 ps against
  95 (284.5 to 391.3 ps); which register arrives at 391.3 ps was not read, and the repeaters' six registers lie
  49 to 52.5 ps after the mean at their worse corner. `clknet_leaf_9_u_gather.slot_clk` drives 20 registers and
  the repeater that took its four registers more than 40 um from its driver (goal: no register on a net above
  the leaves); the step should take a whole leaf or none, or the tree stage should keep its clusters within 40
  um. Mending either needs the eco stage and sign-off run again (about 1.5 hours), which did not fit here.
- No release is made of it: the release bars (`signoff run --release`) were not run on rel15b, and the
  integration notes and hand-off tables still describe release 1.3.
- A `make signoff` at the tip rebuilds from the tree stage (comments of `flow/clock_plan.tcl` changed after
  the run); that rebuild, and a full build of any commit after 6aaf6a4 from an empty folder, have not run.
- The far registers' clock slew is mended in the eco stage, by repeaters on the routed layout, not where the
  tree is built. The tree stage leaves their pins at the end of an 80 to 110 um wire (82.0 and 62.1 ps at SS
  routed, 93.7 and 75.5 ps on global route's estimate); giving each far group a second buffer beside its
  registers in the tree stage is the more general fix, and was not tried. The repeaters' six registers arrive 49
  to 52.5 ps after the mean (none is a port register), and the late-leaf step reports them and leaves them.
- Hold cells: 1,168 against the goal of 1,200. The largest groups after the latent entry registers' 512 (input
  ports) are 163 into `u_gather.rotate_selects_q` from `slot_selects_q`, whose `rotate_clk` leaves arrive about
  18 ps after the `slot_clk` ones at FF (the output of `clkbuf_leaf_23_u_gather.rotate_clk` comes 86.8 ps after
  that of the buffer above it, whose net carries 41 fF; the tree stage's estimate), and 101 on shift steps into
  `u_stage` quarter registers. Neither was mended.
  Which of the tree differences moved the `weight_word_q` paths (first_word's root net load, its gate's tap, the
  scan order) was not separated.
- The eco stage's late-leaf sizing made `clkbuf_leaf_11_core_clk_regs` a BUFx12 (39.6 ps after the mean at its
  worse corner); the port registers' distance from the mean at sign-off is 35.1, 37.6 and 39.1 ps at SS, TT and FF (`u_lat_in.g_lane[1].tail_tag_q[6]`, late).

Open, release 1.3 (run rel14b at 192f245):

- Hold cells: 1,262 against the clock report's goal of 1,200 (rel12 1,184, rel13 1,165), 1,214 of them before
  the eco stage. The clock report fails on it, so `make signoff` exits with an error after the verdict; every
  other goal of the report is met. The cells were not classed (`make hold_classes` was not run on this build);
  the tree differs from rel13's in its balancing buffers, since the two new leaf buffers moved the arrivals
  that the balancing reads.
- Release bars (`signoff run --release`, once, on rel14b's build): SIGNOFF FAIL, 29 passed, failed on goals
  alone. By the design's own bench alone 26 of 30 drawn mutants (86.7%) and 19 of 20 control mutants (95%) are
  caught, against the goals of 90% and 100%; the locked bars of 85% and 70% pass. The survivors are release
  1.2's five: drawn mutants 8 (`u_act0.we_q` stuck at 1), 12 (`~req` stuck at 1 in `u_apb.start`), 16
  (`u_gather.tile1_we` stuck at 1) and 29 (the reset value of `u_seq.abort_seen_q` inverted), and control
  mutant 99 (`~request_slab_q` stuck at 1 in `u_seq.slab0_ce`). The command set drawn mutant 18 (the reset value
  of `u_gather.tile_we_q[1]` inverted, which CI's count, without that rule, lists as a survivor) aside by its
  rule and redrew it. The survivors' reasons are design review V9's, read on release 1.1's RTL and not repeated
  on 1.3's. The design, the draw and the goals stay as they are.
- Port registers: 42.9 ps from the mean at SS (`shm_out_data[124]`, early) and 42.1 ps at FF (`u_lat_in`'s
  tail tags, late), 1.55 and 2.35 ps under sign-off's bar of 44.45 (rel12: 26.5 ps). The tree stage does not aim
  at the port registers' arrival; the eco stage mends only leaves that are late, by sizing, on the routed
  parasitics. The latent tail tags' leaf is late behind a long upper wire from `max_length12843`; an early leaf
  has no such mend.
- The far registers' leaf buffers hang on the net that feeds their old leaf and lengthen it: at the tree stage
  the weight gate's branch read about 15 ps later than in rel13.
- Setup and hold margins: +19.8 ps and +6.2 ps at FF (goals 10 and 5). The eco stage's repair stopped at +11.8
  ps on `lat_valid[0]` to `u_lat_in.owed_q[7]`, with the port buffer already at the largest size of its list;
  the path came out above the aim once the changed nets were routed again.
- Input port buffers are sized by the repairs only when their paths ask for it: rel13's eco-stage repair left
  `input11988` (`lat_valid[0]`) a BUFx4, while rel14's sized the same buffer (BUFx4f after global route) to a
  BUFx12f. The eco stage's own step for them is out of the build after 2f1cb98 (`flow/eco_port_buffers.tcl`);
  sizing them where placement makes them was not tried.
- The eco stage at 2f1cb98, without the port-buffer step, never ran to the end on rel14's routed database: its
  run on a copy stopped in its detailed route with no message in its log (cause not found), and a second was
  stopped unfinished. The stage without that step ran to the end in rel15b, on another tree.
- No full build of 192f245 from an empty folder ran: rel14's stages up to detailed route, built at a983e53,
  have its inputs by content.

Open, release 1.2 (run rel12 at be15c0f):

- Release bars (`signoff run --release`, once, on rel12's build, 07:36): SIGNOFF FAIL, 29 passed, failed on
  goals alone. By the design's own bench alone 26 of 30 drawn mutants (86.7%) and 19 of 20 control mutants (95%)
  are caught, against the goals of 90% and 100% that were set from figures with the access bench; the locked
  bars of 85% and 70% pass. The survivors are `u_act0.we_q` and `u_gather.tile1_we` stuck at 1, `~req` stuck at
  1 in `u_apb.start`, the inverted reset value of `u_seq.abort_seen_q`, and the control mutant `~request_slab_q`
  stuck at 1 in `u_seq.slab0_ce`: the five of design review V9, which no legal stimulus at the ports shows by
  the reading of release 1.1's RTL; that reading was not repeated on release 1.2's. The design, the draw and
  the goals stay as they are.
- Hold cells: 1,184 against the goal of 1,200, 16 to spare. 593 of them are on input-port paths, whose hold
  counts from the port budgets' reference register with full derates on both clocks and no common-path credit
  (`runs/fix12.rst`, section Hold cells by class); on release 1.1.1's netlist the same flow gave 1,420 at global
  route (run r111c), so the goal holds for this netlist, not for any.
- Setup: +15.0 ps at global route, the flow's aim with no margin, and -22.3 ps on the routed layout before the
  eco stage (77 endpoints under its 20 ps aim, the worst `u_array.weight_word_q[104]`), which nine resizes
  mended; which wires cost those 37 ps was not read. Sign-off's worst path is `u_gather.u_wave_gate`'s enable
  at +16.0 ps, half of it one OR5 of ABC's joining terms from opposite die edges (`runs/placed12.rst`), which
  no clock change mends.
- SRAM leads at FF span 55.7 to 89.6 ps, inside the window of 50 to 105 ps but wider than the tap search's aim
  of 60 to 72 ps: `u_act0`'s hook-up reads 73.2 ps after legalisation at the tree stage and 89.6 ps routed.
- The SRAM timing views are typical only, so paths that touch the macros are estimates at SS and FF, and the
  power is an estimate (as in every release).
- After be15c0f, the procedures of `flow/hold_classes.tcl` moved into `flow/clock_tree.tcl` (bea80f3), which
  `flow/clock_balance.tcl` also uses; that changes the tree stage's inputs, so a `make signoff` at a later commit
  rebuilds from the tree stage, and no full build of such a commit has run. Run by hand on rel12's placed
  database, the tree stage wrote the same three databases, byte for byte, before and after the change, at four
  threads and at eight (runs tree4, tree8). Those hand runs' databases differ from rel12's own, made by `make`,
  in 30 (four threads) and 62 bytes (eight), with every instance, master, location and net's terminals equal
  and every report equal; the cause of those bytes was not found.
- Left alone: `flow/sram_clock.tcl` ends with a `detailed_placement` after its rounds' own, likely a no-op.

Open, release 1.1.1 (run rel111 at ee7c26b):

- The release bars (`signoff run --release`) were not run on rel111's build. They are expected to fail on the
  mutant goals as in 1.1 (the own bench alone catches 26 of 30 and 19 of 20); the five survivors' reasons are in
  `doc/release.rst`, section Release 1.1.1.
- Branch `ntd_seq.sv:375` is unreachable (design review V8) and stays in the RTL and the count (363 of 364,
  goal 99.2 met); removing it changed the layout and, through V7, gave 6,456 hold buffers (run seq-trial).
- The items below for release 1.1, except branch coverage, which 1.1.1 closes.

Open, release 1.1:

- Branch coverage reads 99.18% (361 of 364) against the goal of 99.2%, release 1.0's 99.21% (379 of 382): the
  same three branches stay uncovered, and the enable conditions removed under the clock gates took 18 covered
  branches out of the count. The bench is locked in this release, so this stays a pending row in
  `signoff/pending` and makes the verdict SIGNOFF OPEN rather than PASS.
- Release bars (`signoff run --release`, once, on rel11c's build): SIGNOFF FAIL, 29 passed, failed only on
  goals. The design's own bench alone catches 26 of 30 drawn mutants (86.7%) and 19 of 20 control mutants
  (95%): the locked bars of 85% and 70% pass (release 1.0: 83.3%, failed), but the goals of 90% and 100%,
  set from release 1.0's figures with the access bench, fail on that count, and the open branch goal fails
  too, since a release allows nothing open.
- V4: the source of the `launch_slot` fanout into `u_stage` is not replicated. Its paths, through a decode and
  three fanout buffers of 29 to 40 loads, are +24.1 ps at SS after the eco stage; an estimate from the global
  route reads them about 17 ps better than the extracted routed layout (+23.9 against +7.0 before the eco
  stage), so the eco stage's repair carries the last 20 ps.
- The eco stage's hold repair times its new buffers without wire, and the moved clock nets on a placement
  estimate that read one launch clock 2.3 ps later than routed: the worst hold path at FF signed off 2.0 ps
  under the repair's margin of 9 ps (+7.0 ps against 9).
- The tree builder can hang a register on an upper tree net (`u_slab0.ce_q`, 109.5 um from its driver). The eco
  stage moves it to a leaf (clock slew 52.6 ps at TT against 60), but the tree stage does not prevent it, and
  the flow's own reports do not check clock slew at TT. `first_word_slab`, 83.9 um from its driver on a gated
  clock with no nearer leaf, stays where it is.
- Insertion grew: the registers of `core_clk` arrive between 392.6 and 486.5 ps at SS, mean 447.6 ps (release
  1.0: 271.3 to 386.8, mean 311.9), and the latent port group lies 38.9 ps from the mean against the bar of
  44.45 ps.
- The SRAM clock pins lead the register mean by 131 to 150 ps at FF and 233 to 253 ps at SS (release 1.0: 45
  to 65 and 68 to 127 ps), against the tree stage's target of 72 ps at FF, and the read data of `u_tile1`
  takes hold buffers by its pin edge. Cause: the tap search (`flow/sram_clock.tcl`) takes only buffers that
  `core_clk` reaches through `clkbuf*` buffers alone, and the tree builder put five delay buffers
  (`delaybuf_29` to `delaybuf_33`) at the root of the register tree, so only the two top buffers of the other
  branch, both early, were candidates (NTD integration, section Clock tree). Not fixed: the fix changes every
  stage from the tree on.
- Detailed routing converges slowly: fourteen iterations and 129 minutes in rel11c (126 by the router's own count;
  release 1.0: seven and 107). From iteration 5 on every violation lies within 6 x 10 um at the foot of
  `u_tile1`'s pin edge, where 582 cells cover 85% of the area, 195 of them hold buffers on the SRAM's read data
  (run drtdiag). A density screen along the SRAM pin edges, or a smaller SRAM clock lead, is not in the flow.
  Every ECO route passes over every tile before it reaches the changed nets (31 minutes in rel11c for 330 nets).
- When it moves a clock sink, the eco stage reads the routed SPEF twice for each corner and leaves two spliced
  SPEFs of 128 MB in `build/ntd/eco`; the far-sink move is a special case of the eco stage on top of the tree
  builder.
- The ECO route's gcell grid is widened to 571 nm so that no gcell line cuts a tile SRAM pin; detailed route
  itself runs on the 570 nm grid, on which it did not stop.
- Two fanout violators of the flow's own limit of 40 (`place10856`, 67 loads, and `place10857`, 61) are left
  by the eco stage's repair; sign-off's limits pass.
- A detailed route and a sign-off run together exceed this machine's 47 GB.

Open, release 1.0 (and still so in 1.1 where named):

- Release bars: 25 of 30 mutants by the design's own bench alone (83.3%, bar 85%). The survivors are
  `u_act0.we_q` stuck at 1 and `u_gather.tile1_we` stuck at 1 (each turns the SRAM's reads into writes that
  return the old word and overwrite it with a word that is never read again, since every tile and activation
  word is read once per wave and inactive texels' results are never sent), `~req` stuck at 1 in `u_apb.start`
  (the APB side captures address and data again while APB holds them stable), `u_seq.step_q[2]` held at 0 when
  the pass engine is idle (the counter is 0 there), and the inverted reset value of `u_seq.abort_seen_q` (it acts
  only in the first cycle after a core reset, when no wave is queued and the fetch registers it would clear are
  already clear). These are reasoned, not proved: the command's own proof left them undecided. The access bench
  catches the first two, but a release does not count it.
- Setup and hold were met with little slack in release 1.0 (+0.19 ps at SS, +1.2 ps at FF); release 1.1 gives
  +18.2 and +7.0 ps.
- `scan_en` is timed for hold only; neither sign-off mode times a change of it (NTD integration, section Known
  limits and open items). Still so in 1.1; after 1.1.1 the mode `scan_enable` times it at every scan flop and
  clock gate, chain 7's 65 `apb_clk` flops on `apb_clk`, and sign-off read it on rc1's routed layout (runs rc1,
  rc1n); the chain 7 crossing bound, first barred by the limits file, is read by sign-off since the limits
  dropped that bar (`runs/scan_enable.rst`, `runs/fix12.rst`).
- The SRAM timing views are typical only, so paths that touch the macros are estimates at SS and FF, and the
  power is an estimate. Still so in 1.1.

Flat timing across a hierarchy does not apply, since the block has one level. `runs/runs.rst` lists every run.

## Building and testing

The test command, run by CI, is

    make ci

It runs the reference model's tests, `signoff run signoff/ntd.toml --only lock,design,bench,mutants,coverage`
(the bench, the access bench and their mutants), and, side by side, the flow through placement with its checks
(`flow_checks`, `check_floorplan`, each also run once on a deliberately broken copy that must fail) and
`signoff run --early` on the placed database. It ends with a line `ci: N passed, N failed`. The goals are judged
by the full run only, since the die-area goal needs the layout.

`make` builds the routed GDS from a clean checkout. `make signoff` builds the GDS, the hand-off views and the
layout pictures, runs the command with `--record` (which rewrites `runs/signoff.csv`), then the clock report, the
own checks and the hand-off reports, each whatever the others gave, and exits with an error when any of the four
failed. Each tool run prints one line, `run: COMMAND > LOG`; only a run that fails prints the end of its log and
`failed, see LOG`. The clock report (`build/ntd/final/reports/clock.rpt`) is printed and kept whether or not its
goals are met; a missed goal reads `MISSED` there, and the step then fails, on every make until it is met. Each
own check's twin ends on a line saying that the check rejected its broken copy. Other targets: `make synth floorplan pdn swap place cts grt drt eco final
gds`, `make views` (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, in `build/ntd/views`),
`make views_check` (the views read back by the tools that consume them), `make power_classes` (the sign-off's
power by class: tree buffers, dummy loads, clock gates, registers by unit and gated or not, logic, repair
buffers, SRAMs), `make pinmap`, `make handoff` (the
views with the sign-off report and the bench's figures), `make clock_report`, `make own_checks` (scan shift,
four-state simulation, SLVT share, utilization and the views' read-back, each with a twin that must fail on a
broken copy), `make bumps`, `make picture`, `make bench`. `ECO=0` on any of these takes the routed database to
final without the eco stage, as run `closure` had to. `make correlation` compares the global route's estimate
with the extracted final layout, endpoint by endpoint. `make hold_classes` classes the tree stage's hold
endpoints and the cells its repair took (ports, functional, shift within and between leaves, gates, SRAMs), and
`flow/hold_endpoints.tcl` (`POST=<database>`, no make target) counts any database's hold cells by the registers
that they feed;
`make sram_paths` gives each SRAM's worst paths on the final layout and the clock lead that they allow. `make outputs_equal` simulates release 1.1's RTL (commit
7057783, whose outputs equal release 1.0's) beside the current RTL under the bench's twelve runs and compares every output at every edge of both
clocks, resets included, and `make outputs_equal_fails` shows it failing on a copy with one `res_data` bit
inverted while `res_valid` is low. Stages rerun only when the content of their inputs changes. `build/` holds
every result and is never committed.

## Tools

The project needs the `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS is signed off.
It also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read where it lies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, transfer rules), design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the project's own SRAM models |
| `tb/` | the testbench and the access bench |
| `model/` | the reference model, its tests and the case generator |
| `tests/cases/` | bench input and expected files, generated by `model/gen_cases.py` |
| `flow/` | synthesis, constraints, floorplan, power grid, scan, placement, clock tree, routing, views and checks |
| `check/` | the project's own checks on the final layout and the RTL |
| `signoff/` | sign-off configuration, the locked limits, the bump feed points and the pending list |
| `runs/` | the runs table, a record of each run that decided something, the layout pictures, `signoff.csv` |
