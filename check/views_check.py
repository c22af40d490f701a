import argparse
import os
import re
import subprocess
import sys
import tomllib

import klayout.db

TOP = "ntd"
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
OBSTRUCTED = [f"M{level}" for level in range(1, 8)]
PATHS = ("setup_in", "setup_out", "hold_in", "hold_out")

LAYOUT_TCL = """
source flow/lefs.tcl
read_lef $::env(VIEWS)/ntd.lef
set master [[ord::get_db] findMaster ntd]
if {$master eq "NULL"} {
  puts "missing macro ntd"
  exit 1
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts "size [$master getWidth] [$master getHeight] $units"
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      puts "pin [$mterm getName] [$mterm getSigType] [$mterm getIoType] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
foreach box [$master getObstructions] {
  puts "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

if {$::env(NETLIST) ne ""} {
  read_verilog $::env(NETLIST)
  link_design ntd
  foreach bterm [[ord::get_db_block] getBTerms] {
    puts "port [$bterm getName] [$bterm getIoType]"
  }
  puts "instances [llength [[ord::get_db_block] getInsts]]"
}
"""

TIMING_TCL = """
read_liberty $::env(LIBERTY)
set cell [lindex [get_lib_cells */ntd] 0]
foreach port [get_lib_pins -of_objects $cell] {
  if {![$port is_bus]} {
    puts "libpin [get_full_name $port] [get_property $port direction]"
  }
}
foreach arcs [$cell timing_arc_sets] {
  puts "arcs [$arcs role]"
}

if {$::env(TOP_NETLIST) eq ""} {
  exit
}
# the driving cell that the SDC names
read_liberty $::env(DRIVER_LIBERTY)
read_verilog $::env(TOP_NETLIST)
link_design ntd_top
read_sdc $::env(TOP_SDC)

proc path {name delay args} {
  puts "report $name"
  report_checks -path_delay $delay {*}$args -digits 1
  puts "end $name"
}
path setup_in max -from [all_inputs -no_clocks]
path setup_out max -to [all_outputs]
path hold_in min -from [all_inputs -no_clocks]
path hold_out min -to [all_outputs]
"""


def run(command, log, environment):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, env={**os.environ, **environment})
    return result.returncode, open(log).read()


def netlist_ports(path):
    text = open(path).read()
    start = text.index(f"module {TOP} ")
    module = text[start:text.index("endmodule", start)]
    ports = []
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module, re.M):
        ports.append((direction, name, (int(high), int(low)) if high else None))
    return ports


def top_netlist(ports, path):
    lines = [f"module {TOP}_top ({', '.join(name for _, name, _ in ports)});"]
    for direction, name, width in ports:
        lines.append(f"  {direction} {f'[{width[0]}:{width[1]}] ' if width else ''}{name};")
    lines.append(f"  {TOP} u_{TOP} ({', '.join(f'.{name}({name})' for _, name, _ in ports)});")
    lines.append("endmodule")
    with open(path, "w") as top:
        top.write("\n".join(lines) + "\n")


# The block's constraints time its ports against the clock at internal
# register pins, which the black box does not have, so the reference pins
# are dropped and commands on internal objects are left out.
def top_constraints(source, path):
    text = open(source).read().replace("\\\n", " ")
    kept, dropped, references = [], [], 0
    for line in text.splitlines():
        if not line.strip() or line.startswith("#") or line.startswith("current_design"):
            continue
        line, count = re.subn(r"-reference_pin \[get_pins \{[^}]*\}\]\s*", "", line)
        references += count
        if re.search(r"get_(pins|cells|nets|lib_cells)", line):
            dropped.append(line.split()[0])
            continue
        kept.append(line)
    with open(path, "w") as sdc:
        sdc.write("\n".join(kept) + "\n")
    return len(kept), dropped, references


def side(box, width, height):
    x0, y0, x1, y1 = box
    if y1 >= height:
        return "north"
    if x1 >= width:
        return "east"
    if y0 <= 0:
        return "south"
    if x0 <= 0:
        return "west"
    return "inside"


def read_layout(work, environment):
    with open(f"{work}/layout.tcl", "w") as script:
        script.write(LAYOUT_TCL)
    status, log = run(["openroad", "-no_splash", "-exit", f"{work}/layout.tcl"], f"{work}/layout.log", environment)
    layout = {"status": status, "size": None, "pins": {}, "obstructions": {}, "ports": {}, "instances": 0}
    for line in log.splitlines():
        words = line.split()
        if words[:1] == ["size"]:
            layout["size"] = tuple(int(word) for word in words[1:4])
        elif words[:1] == ["pin"]:
            layout["pins"].setdefault(words[1], []).append((words[2], words[3], words[4], tuple(int(word) for word in words[5:9])))
        elif words[:1] == ["obstruction"]:
            layout["obstructions"][words[1]] = layout["obstructions"].get(words[1], 0) + 1
        elif words[:1] == ["port"]:
            layout["ports"][words[1]] = words[2]
        elif words[:1] == ["instances"]:
            layout["instances"] = int(words[1])
    return layout


def read_model(work, environment, corner):
    status, log = run(["sta", "-no_splash", "-exit", f"{work}/timing.tcl"], f"{work}/timing_{corner}.log", environment)
    model = {"status": status, "pins": {}, "roles": {}, "slacks": {}}
    reports, current = {}, None
    for line in log.splitlines():
        words = line.split()
        if words[:1] == ["libpin"]:
            model["pins"][words[1]] = words[2]
        elif words[:1] == ["arcs"]:
            role = " ".join(words[1:])
            model["roles"][role] = model["roles"].get(role, 0) + 1
        elif words[:1] == ["report"]:
            current = words[1]
            reports[current] = []
        elif words[:1] == ["end"]:
            current = None
        elif current:
            reports[current].append(line)
    for name, lines in reports.items():
        text = "\n".join(lines)
        slacks = re.findall(r"^\s*(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, re.M)
        if slacks and f"u_{TOP}/" in text:
            model["slacks"][name] = min(float(slack) for slack in slacks)
    return model


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--macros", required=True)
    arguments = parser.parse_args()
    views = os.path.abspath(arguments.views)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    macros = arguments.macros.split()
    environment = {"PLATFORM": arguments.platform, "MACROS": arguments.macros}

    read, shown, timing, verdicts = [], [], [], []

    def verdict(passed, check, text):
        verdicts.append(f"{'PASS' if passed else 'FAIL'} {check}: {text}")

    # views present
    names = ["ntd.lef", "ntd.v", "ntd.gds", "ntd.spef"] + [f"ntd_{mode}.sdc" for mode in MODES] + [f"ntd_{corner}.lib" for corner in CORNERS]
    missing = [name for name in names if not os.path.isfile(f"{views}/{name}") or os.path.getsize(f"{views}/{name}") == 0]
    verdict(not missing, "views", f"missing {' '.join(missing)}" if missing else f"{len(names)} views in {views}")
    present = set(names) - set(missing)
    netlist = f"{views}/ntd.v" if "ntd.v" in present else ""

    # abstract and netlist into OpenROAD
    signal_pins, ports = set(), set()
    if "ntd.lef" not in present:
        verdict(False, "abstract", "no abstract to read")
    else:
        layout = read_layout(work, {**environment, "VIEWS": views, "NETLIST": netlist})
        if layout["status"] != 0 or layout["size"] is None or (netlist and not layout["ports"]):
            verdict(False, "abstract", f"OpenROAD did not read the views, see {work}/layout.log")
        else:
            width, height, units = layout["size"]
            pins = layout["pins"]
            signal_pins = {name for name, shapes in pins.items() if shapes[0][0] not in ("POWER", "GROUND")}
            ports = set(layout["ports"])
            read.append("ntd.lef: into OpenROAD after the platform's technology, cell and macro LEFs")
            if netlist:
                read.append(f"ntd.v: linked as {TOP} against those LEFs ({layout['instances']} instances, {len(ports)} ports)")

            # outline
            plan = tomllib.load(open(arguments.floorplan, "rb"))["outline"]
            wanted = tuple(round(value * units) for value in plan["die_um"])
            shown.append(f"die {width / units:.3f} x {height / units:.3f} um, floorplan {wanted[0] / units:.3f} x {wanted[1] / units:.3f} um")
            verdict((width, height) == wanted and width == round(plan["aspect"] * height), "die",
                    f"{width / units:.3f} x {height / units:.3f} um, {width / height:.4f}:1, "
                    f"against {wanted[0] / units:.3f} x {wanted[1] / units:.3f} um at {plan['aspect']:g}:1")

            # signal pins by edge and layer
            groups = {}
            for name in signal_pins:
                key = (side(pins[name][0][3], width, height), pins[name][0][2])
                groups[key] = groups.get(key, 0) + 1
            shown.append("signal pins by edge and layer:")
            for (edge, layer), count in sorted(groups.items()):
                shown.append(f"  {edge:<6} {layer:<3} {count:5d}")

            # supply pins
            problems = []
            for name, use in SUPPLIES.items():
                shapes = pins.get(name, [])
                if not shapes:
                    problems.append(f"no {name} pin")
                    continue
                layers = sorted({shape[2] for shape in shapes})
                shown.append(f"supply pin {name}: {shapes[0][0].lower()}, {len(shapes)} straps on {' '.join(layers)}")
                if shapes[0][0] != use or layers != [SUPPLY_LAYER]:
                    problems.append(f"{name} is {shapes[0][0]} on {' '.join(layers)}, not {use} on {SUPPLY_LAYER}")
            verdict(not problems, "supply pins", "; ".join(problems) if problems else
                    f"{' and '.join(SUPPLIES)} on {SUPPLY_LAYER}, {sum(len(pins[name]) for name in SUPPLIES)} straps")

            # obstructions
            obstructions = layout["obstructions"]
            shown.append("obstructions: " + ", ".join(f"{layer} {count}" for layer, count in sorted(obstructions.items())))
            unblocked = [layer for layer in OBSTRUCTED if layer not in obstructions]
            verdict(not unblocked, "obstructions", f"none on {' '.join(unblocked)}" if unblocked else
                    f"{OBSTRUCTED[0]} to {OBSTRUCTED[-1]} obstructed")

    # each timing model, and around a black box with the functional constraints
    top = {"TOP_NETLIST": "", "TOP_SDC": ""}
    if netlist and "ntd_func.sdc" in present:
        top_netlist(netlist_ports(netlist), f"{work}/top.v")
        kept, dropped, references = top_constraints(f"{views}/ntd_func.sdc", f"{work}/top_func.sdc")
        top = {"TOP_NETLIST": f"{work}/top.v", "TOP_SDC": f"{work}/top_func.sdc"}
        read.append(f"ntd_func.sdc: at the top {TOP}_top ({kept} commands, {references} reference pins removed, "
                    f"{len(dropped)} commands on internal objects left out)")
    with open(f"{work}/timing.tcl", "w") as script:
        script.write(TIMING_TCL)
    models = {}
    for corner in CORNERS:
        if f"ntd_{corner}.lib" in present:
            driver = f"{arguments.platform}/lib/NLDM/asap7sc7p5t_INVBUF_RVT_{corner.upper()}_nldm_220122.lib.gz"
            models[corner] = read_model(work, {**environment, **top, "LIBERTY": f"{views}/ntd_{corner}.lib",
                                               "DRIVER_LIBERTY": driver}, corner)
            place = f"as the cell of u_{TOP} in {TOP}_top" if top["TOP_NETLIST"] else "alone"
            read.append(f"ntd_{corner}.lib: into OpenSTA {place}, see {work}/timing_{corner}.log")
    if models and top["TOP_NETLIST"]:
        read.append("the platform's INVBUF RVT library of each corner, for the driving cell of ntd_func.sdc")
    if models:
        timing.append("corner  ports  arc sets  setup  hold  clock  clock-to-output  setup in  setup out  hold in  hold out  (slack, ps)")
        for corner, model in models.items():
            roles = model["roles"]
            slacks = [f"{model['slacks'][name]:.1f}" if name in model["slacks"] else "none" for name in PATHS]
            clock = roles.get("min clock tree path", 0) + roles.get("max clock tree path", 0)
            timing.append(f"{corner:<6}  {len(set(model['pins']) - set(SUPPLIES)):5d}  {sum(roles.values()):8d}  {roles.get('setup', 0):5d}  "
                          f"{roles.get('hold', 0):4d}  {clock:5d}  {roles.get('Reg Clk to Q', 0):15d}  "
                          f"{slacks[0]:>8}  {slacks[1]:>9}  {slacks[2]:>7}  {slacks[3]:>8}")
        timing.append("Slack is the worst over the clocks, against ntd_func.sdc at the top without its reference pins,")
        timing.append("so it shows that the arcs time and not the block's margins.")
    for view in ("ntd_shift.sdc", "ntd_scan_enable.sdc", "ntd.spef"):
        if view in present:
            read.append(f"{view}: present, not read")

    # ports of abstract, netlist and timing models
    sets = {"abstract": signal_pins, "netlist": ports}
    for corner, model in models.items():
        sets[f"ntd_{corner}.lib"] = set(model["pins"]) - set(SUPPLIES)
    reference = ports or signal_pins
    differences = []
    for view, names in sets.items():
        if names != reference:
            extra, lost = sorted(names - reference), sorted(reference - names)
            differences.append(f"{view} has {len(names)}" + (f", lacks {' '.join(lost[:5])}" if lost else "") +
                               (f", adds {' '.join(extra[:5])}" if extra else ""))
    differences += [f"ntd_{corner}.lib not read" for corner in CORNERS if corner not in models]
    counts = ", ".join(f"{view} {len(names)}" for view, names in sets.items())
    verdict(bool(reference) and not differences, "ports",
            f"{'; '.join(differences)} ({counts})" if differences else counts)

    # timing arcs and paths through the block
    for corner in CORNERS:
        model = models.get(corner)
        if model is None:
            verdict(False, f"arcs {corner}", "no timing model")
            continue
        total = sum(model["roles"].values())
        verdict(total > 0 and model["status"] == 0, f"arcs {corner}", f"{total} arc sets" if model["status"] == 0 else
                f"OpenSTA ended with {model['status']}, see {work}/timing_{corner}.log")
        if corner in ("ss", "ff"):
            lost = [name for name in PATHS if name not in model["slacks"]]
            verdict(not lost, f"paths {corner}", f"no path through the block for {' '.join(lost)}" if lost else
                    "setup and hold paths into and out of the block")

    # SRAM cells in the layout
    if "ntd.gds" in present:
        gds = klayout.db.Layout()
        gds.read(f"{views}/ntd.gds")
        tops = [cell.name for cell in gds.top_cells()]
        placed = {}
        if tops == [TOP]:
            for instance in gds.cell(TOP).each_inst():
                if instance.cell.name in macros:
                    placed[instance.cell.name] = placed.get(instance.cell.name, 0) + instance.size()
        read.append(f"ntd.gds: into KLayout, {gds.cells()} cells, top {' '.join(tops)}")
        shown.append("SRAM cells in the GDS: " + ", ".join(f"{name} {placed.get(name, 0)}" for name in macros))
        verdict(tops == [TOP] and all(placed.get(name) for name in macros), "gds",
                f"top {' '.join(tops)}, " + ", ".join(f"{name} placed {placed.get(name, 0)} times" for name in macros))

    failed = [line for line in verdicts if line.startswith("FAIL")]
    summary = (f"FAIL views_check: {len(failed)} of {len(verdicts)} checks failed" if failed else
               f"PASS views_check: {len(verdicts)} checks passed")
    lines = [f"views_check of {views}", "", "Read", *[f"  {line}" for line in read], "", "Layout",
             *[f"  {line}" for line in shown], "", "Timing", *[f"  {line}" for line in timing], "", *verdicts, summary, ""]
    with open(f"{views}/views_check.rpt", "w") as report:
        report.write("\n".join(lines))
    print("\n".join(lines), end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
