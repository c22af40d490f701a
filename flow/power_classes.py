import collections
import csv
import json
import re
import sys

import odb
from openroad import Design, Tech

if len(sys.argv) != 5:
    sys.exit("usage: power_classes.py DATABASE INSTANCES_TSV SIGNOFF_REPORT_JSON REPORT")
database, table, signoff_report, report = sys.argv[1:]
figures = json.load(open(signoff_report))["figures"]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()

power = {}
with open(table) as stream:
    for row in csv.DictReader(stream, delimiter="\t"):
        power[row["instance"]] = [float(row[key]) for key in ("internal_w", "switching_w", "leakage_w", "total_w")]
if not power:
    sys.exit(f"power_classes: no rows in {table}")

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|INV|HB)")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def input_iterm(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            return iterm
    return None


# gate of a clock pin: the first clock gate met upstream through buffers
gate_of_net = {}


def gate_above(net):
    seen = []
    result = None
    while net is not None:
        if net.getName() in gate_of_net:
            result = gate_of_net[net.getName()]
            break
        seen.append(net.getName())
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            break
        master = driver.getMaster().getName()
        if master.startswith("ICG"):
            result = driver.getName()
            break
        if not BUFFER.match(master):
            break
        source = input_iterm(driver)
        net = source.getNet() if source else None
    for name in seen:
        gate_of_net[name] = result
    return result


def clock_net_of(inst):
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() == "CLK" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


# Synthesis names a register that drives a unit's output after that output,
# without the unit's prefix (tile_wdata, shm_out_data, drain and others).
def unit_of(name):
    return name.split(".")[0] if "." in name else "unit not named"


def repair_kind(name):
    return re.sub(r"[0-9_]+$", "", name)


totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
missing = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName().replace("\\", "")
    cell = master.getName()
    kind = master.getType()
    if kind in ("CORE_SPACER", "CORE_WELLTAP") or cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        group = ("physical", "fill, taps and decaps")
    elif master.isBlock():
        group = ("macros", "SRAM models")
    elif name.startswith("spare_"):
        # spare cells of flow/spares.py, tied off and never switching
        group = ("spare", "spare cells")
    elif name.startswith("scan_enable_"):
        # the scan_en tree of flow/scan_enable.tcl
        group = ("test", "scan_en tree")
    elif cell.startswith("ICG"):
        group = ("clock", "clock gates")
    elif name.startswith("clkload"):
        group = ("clock", "tree dummy loads")
    elif BUFFER.match(cell) and output_net(inst) is not None and output_net(inst).getSigType() == "CLOCK":
        group = ("clock", "tree buffers")
    elif REGISTER.match(cell):
        net = clock_net_of(inst)
        gated = gate_above(net) if net is not None else None
        group = ("sequential", f"{unit_of(name)} {'gated' if gated else 'ungated'}")
    elif not name.startswith("_") and "." not in name and BUFFER.match(cell):
        group = ("repair", repair_kind(name))
    else:
        group = ("combinational", unit_of(name) if "." in name else "synthesised logic")
    if name not in power:
        missing.append(name)
        continue
    entry = totals[group]
    entry[0] += 1
    for index in range(4):
        entry[index + 1] += power[name][index]

with open(report, "w") as stream:
    stream.write(f"power by class, from {table} on {database}\n")
    stream.write("mW; internal includes the clock pins' own power, switching is the output nets' load\n\n")
    stream.write(f"{'class':<14} {'group':<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}\n")
    classes = collections.defaultdict(float)
    for (klass, group), entry in sorted(totals.items(), key=lambda item: (item[0][0], -item[1][4])):
        classes[klass] += entry[4]
        stream.write(f"{klass:<14} {group:<28} {entry[0]:>7} {entry[1] * 1e3:>9.3f} {entry[2] * 1e3:>9.3f} "
                     f"{entry[3] * 1e3:>8.3f} {entry[4] * 1e3:>8.3f}\n")
    stream.write("\n")
    for klass, value in sorted(classes.items(), key=lambda item: -item[1]):
        stream.write(f"total {klass:<14} {value * 1e3:8.3f}\n")
    stream.write(f"total {'all':<14} {sum(classes.values()) * 1e3:8.3f}\n")

    # The sign-off adds the SRAMs' stated power to their Liberty power, and
    # counts the repair buffers with the combinational cells.
    stated = figures["macro_power_mw"] - classes["macros"] * 1e3
    stream.write(f"SRAM power stated in the limits and added by the sign-off {stated:8.3f}\n")
    stream.write(f"total with it {sum(classes.values()) * 1e3 + stated:8.3f} (sign-off power_mw {figures['power_mw']:.3f})\n")
    registers = sum(entry[0] for (klass, group), entry in totals.items() if klass == "sequential")
    gated = sum(entry[0] for (klass, group), entry in totals.items() if klass == "sequential" and group.endswith(" gated"))
    stream.write(f"registers {registers}, on gated clocks {gated}\n")
    if missing:
        stream.write(f"instances of the database without a power row: {len(missing)}\n")

print(open(report).read())
if missing:
    sys.exit(f"power_classes: {len(missing)} instances have no power row, first {missing[0]}")
pairs = [("clock_power_mw", classes["clock"]), ("sequential_power_mw", classes["sequential"]),
         ("combinational_power_mw", classes["combinational"] + classes["repair"] + classes["physical"])]
for figure, value in pairs:
    if abs(figures[figure] - value * 1e3) > 0.01:
        sys.exit(f"power_classes: {figure} is {figures[figure]:.3f} in the sign-off report and {value * 1e3:.3f} here")
