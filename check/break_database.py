import os
import sys

import odb

mode, source, output = sys.argv[1:4]

if not os.path.isfile(source):
    sys.exit(f"break_database: {source} does not exist")

db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

if mode == "slvt":
    # LVT and RVT cells swapped to their SLVT twins until SLVT is 40% of cells
    cells = [inst for inst in block.getInsts() if inst.getMaster().getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")]
    wanted = int(0.40 * len(cells)) - sum(inst.getMaster().getName().endswith("_SL") for inst in cells)
    swapped = 0
    for inst in cells:
        if swapped >= wanted:
            break
        stem, flavour = inst.getMaster().getName().rsplit("_", 1)
        twin = db.findMaster(f"{stem}_SL")
        if flavour != "SL" and twin is not None and inst.swapMaster(twin):
            swapped += 1
    if swapped < wanted:
        sys.exit(f"break_database: only {swapped} of {wanted} cells have an SLVT twin")
    print(f"break_database: {swapped} cells swapped to SLVT")
elif mode == "core":
    # the core cut to 80% of its width, so that the same cells fill more of it
    core = block.getCoreArea()
    width = core.xMax() - core.xMin()
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMin() + int(0.8 * width), core.yMax()))
    print(f"break_database: core cut from {width} to {int(0.8 * width)} database units wide")
elif mode == "sram_leaf":
    # the first SRAM clock buffer fed from a register leaf net of the tree, as
    # if its tap had moved to the bottom: the SRAM is then clocked with the
    # registers, far under the window of leads that its paths allow
    buffers = sorted(inst.getName() for inst in block.getInsts() if inst.getName().endswith("_clock_buffer"))
    leaves = sorted(net.getName() for net in block.getNets()
                    if net.getName().startswith("clknet_leaf_") and net.getName().endswith("_core_clk_regs"))
    if not buffers or not leaves:
        sys.exit("break_database: no SRAM clock buffer or no leaf net of the register tree")
    clock_input = block.findInst(buffers[0]).findITerm("A")
    clock_input.disconnect()
    clock_input.connect(block.findNet(leaves[0]))
    print(f"break_database: {buffers[0]} fed from {leaves[0]}")
else:
    sys.exit(f"break_database: no mode {mode}")

odb.write_db(db, output)
