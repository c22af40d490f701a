import math
import os
import sys

import plan

netlist, output = sys.argv[1:3]
platform = os.environ["PLATFORM"]
top = os.environ["TOP"]
outline = plan.settings()["outline"]
routing = plan.settings()["routing"]

design, tcl = plan.session()

# libraries and netlist
flow = os.path.dirname(os.path.abspath(__file__))
tcl(f"source {flow}/lefs.tcl")
tcl(f"source {flow}/libraries.tcl")
tcl(f"read_verilog {netlist}")
tcl(f"link_design {top}")
block = design.getBlock()

# trial area
cell_area, swap_area, macro_area, flops = plan.areas(block)

# outline
grid = outline["grid_um"]
margin = outline["margin_um"]
core_area = (cell_area + swap_area + macro_area) / outline["utilization"]
height = round(math.sqrt(core_area / outline["aspect"]) / grid) * grid
width = outline["aspect"] * height
die = f"0 0 {width + 2 * margin:.3f} {height + 2 * margin:.3f}"
core = f"{margin:.3f} {margin:.3f} {margin + width:.3f} {margin + height:.3f}"
tcl(f"initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site asap7sc7p5t")
tcl(f"source {platform}/openRoad/make_tracks.tcl")

# M8 and M9 belong to the top-level grid
tcl(f"set_routing_layers -signal {'-'.join(routing['signal'])} -clock {'-'.join(routing['clock'])}")

utilization = (cell_area + swap_area + macro_area) / (width * height)
print(f"floorplan: cells {cell_area:.1f} um2, scan swap of {flops} flops {swap_area:.1f} um2, macros {macro_area:.1f} um2")
print(f"floorplan: core {width:.2f} x {height:.2f} um, utilization {100 * utilization:.1f}%")

tcl(f"write_db {output}")
