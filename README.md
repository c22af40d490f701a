# Paduasoy-NTD

The neural texture decoder of a desktop GPU shader core, hardened flat on ASAP7 at 1.125 GHz. A wave of 32
texels arrives as filtered INT8 latents on four 128-bit lanes from the texture L1. A gather crossbar rotates and
selects 16-bit feature pairs into one 256-bit texel word a cycle, and a `ROWS` x 8 output-stationary INT8
multiply-accumulate array evaluates a 32-32-32-8 network for every texel. Eight UNORM8 channels a texel leave on
the result port. Tile, activation and weight buffers are ping-ponged in six SRAM macros, so the next wave's
gather and weights are hidden behind the current wave's compute. The block also carries the load/store unit's
272-bit shared-memory return bus from its west edge to its east edge through two register ranks.

![Routed block, cell density in 2 um squares without fill, macros in blue](runs/layout.png)

The block is **not signed off**. The first full pass took the frozen RTL to a routed GDS and ran the whole
sign-off on it (run pass1, commit 41ba9be, RTL of f6a9697). `make signoff` then ran the command again on the
same layout with the pending list of commit f038047 and ended SIGNOFF OPEN: 24 checks passed, and slack,
electrical, rtl, mutants and goals are open, each with its figure in `signoff/pending`. The RTL and the outline
are frozen.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Wave time, cycles | `G x 288` (3,168 at `ROWS = 3`); locked goal 2,304 | 3,168 | pass1, 41ba9be |
| Turnaround, cycles | at most 8 | 5 | pass1, 41ba9be |
| Pass-through latency, cycles | exactly 2 | 2 | pass1, 41ba9be |
| Bench runs, RTL and both netlists | all pass | 12 of 12 on RTL, 24 of 24 on the netlists | pass1, 41ba9be |
| Coverage | 90% of lines and branches | passed (3 of 3) | pass1, 41ba9be |
| Mutants | 85% of 30, 70% of 20 control | 83.3% (25 of 30), 95% (19 of 20) | pass1, 41ba9be |
| Cells | about 50,000 (limit 150,000 synthesised) | 60,609 synthesised (sign-off's count), 72,186 laid out | pass1, 41ba9be |
| Setup at SS, extracted, both modes | slack at least 0 | -14.6 ps at `res_data[0]` alone | pass1, 41ba9be |
| Hold at SS and FF | slack at least 0 | +2.1 ps | pass1, 41ba9be |
| Utilization at RTL freeze | 46% | 46.4% of 254.88 x 127.44 um | pass1, 41ba9be |
| SLVT share | at most 28% of cells | 10.6% | pass1, `make own_checks` |
| Port registers against mean clock arrival | within 30 ps | 25 ps at most | pass1, `make clock_report` |
| Static IR drop, bumps at 50 um | at most 3% per rail | 1.28% (VDD) | pass1, 41ba9be |
| Slew, capacitance, fanout | Liberty's limits | 62 to 95 pins over 320 ps slew | pass1, 41ba9be |
| Routing, DRC, LVS | clean | router 0 violations; DRC and LVS pass | pass1, 41ba9be |
| Scan shift through eight chains | every chain | 8 chains of 1,170 flops shift | pass1, `make own_checks` |
| Four-state outputs after reset | no X | none | pass1, `make own_checks` |

## Closed and open

Closed: the specification, interface and design review table (`doc/`), including the port-recovery rules for
a core reset, a stray beat ahead of a weight phase and the gather abort; the reference model and its cases; the
RTL, frozen at f6a9697 with its outline (core 254.88 x 127.44 um, die 259.20 x 131.76 um); the testbench of
twelve runs; constraints for the modes `func` and `shift`; synthesis, floorplan, power grid, scan swap and
eight stitched chains with a lockup latch; placement, clock trees with the SRAM clock pins on taps that lead
the registers, global and detailed routing, fill, the final database, GDS by KLayout and the hand-off views;
the project's own checks; and CI with coverage.

Open, each with its figure in `signoff/pending`:

- One output, `res_data[0]`, misses setup by 14.6 ps at SS, behind a read select of 76 loads.
- 62 to 95 pins exceed the 320 ps slew limit, since no repair runs after detailed routing, and 85 ports have no
  buffer, since the flow inserts none.
- The `rtl` check finds 97 registers that differ, all in `u_requant.stage1_value_q`, which synthesis renamed
  into two wide words. Equivalence of the final and synthesised netlists passes, and so does the bench on both.
- 25 of 30 mutants are caught, one short of the bar. The five survivors change nothing at the ports by
  reasoning (`runs/ci.rst`), which is not a proof.
- The wave-time goal of 2,304 cycles is locked for four texel rows, and `ROWS` is 3.
- `make signoff` ran as one command only in the pass's own checkout, after its stages were built, and not from
  a clean checkout.

The next pass is an ECO stage on the routed database for the slew and the one output path, port buffers at
placement, and register names kept through synthesis. Flat timing across a hierarchy does not apply, since the
block has one level. `runs/pass1.rst` records the pass, `runs/runs.rst` every run.

## Building and testing

The test command, run by CI, is

    make ci

It runs the reference model's tests, `signoff run signoff/ntd.toml --only lock,design,bench,goals,mutants,coverage`,
and, side by side, the flow through placement with its checks (`flow_checks`, `check_floorplan`, each also
run once on a deliberately broken copy that must fail) and `signoff run --early` on the placed database. It
ends with a line `ci: N passed, N failed`.

`make` builds the routed GDS from a clean checkout (about three hours at eight threads, most of it in detailed
routing). `make signoff` builds the GDS, the hand-off views and the clock report, then runs the command and the
own checks. Other targets: `make synth floorplan pdn swap place cts grt drt final gds`, `make views` (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, in `build/ntd/views`), `make clock_report`,
`make own_checks` (scan shift, four-state simulation, SLVT share and utilization, each with a twin that must
fail on a broken copy), `make bumps`, `make picture`, `make bench`. Stages rerun only when the content of their
inputs changes. `build/` holds every result and is never committed.

## Tools

The project needs the `signoff` command (version 1.6d), which is its sign-off: only SIGNOFF PASS is signed off.
It also needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module, Python 3
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, read where it lies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface (ports, registers, transfer rules), design review table |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the project's own SRAM models |
| `tb/` | the testbench |
| `model/` | the reference model, its tests and the case generator |
| `tests/cases/` | bench input and expected files, generated by `model/gen_cases.py` |
| `flow/` | synthesis, constraints, floorplan, power grid, scan, placement, clock tree, routing, views and checks |
| `check/` | the project's own checks on the final layout and the RTL |
| `signoff/` | sign-off configuration, the locked limits, the bump feed points and the pending list |
| `runs/` | the runs table, a record of each run that decided something, the layout pictures, `signoff.csv` |
