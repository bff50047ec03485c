import argparse
import collections
import fnmatch
import json
import re
import statistics
import sys
import tomllib
from pathlib import Path

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--signoff", required=True)
parser.add_argument("--own", required=True)
parser.add_argument("--reports", required=True)
parser.add_argument("--floorplan-tables", required=True)
parser.add_argument("--integration-tables", required=True)
args = parser.parse_args(sys.argv[1:])

root = Path(__file__).resolve().parents[2]
reports = Path(args.reports)
signoff = Path(args.signoff)
own = Path(args.own)
run = args.run
components = "xyzw"


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read(path):
    if not Path(path).is_file():
        fail(f"no report {path}")
    return Path(path).read_text()


def report_log(name, verdict):
    """A target script's log, with its verdict line, since a log without one comes from a script that stopped."""
    text = read(reports / f"{name}.log")
    status = read(reports / f"{name}.status").strip()
    if not re.search(verdict, text):
        fail(f"{reports / name}.log has no verdict line (exit status {status})")
    return text


def number(pattern, text, what):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"{what} not found")
    return [float(value) for value in match.groups()]


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def section(name, body):
    return f".. begin {name}\n\n{body.rstrip()}\n\n.. end {name}\n"


# database
database = Path(args.database)
if not database.is_file():
    fail(f"no database {database}")
db = odb.dbDatabase.create()
odb.read_db(db, str(database))
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{database} holds no block")
scale = block.getDbUnitsPerMicron()


def um(value):
    return value / scale


die = block.getDieArea()
core = block.getCoreArea()
core_left, core_bottom, core_right, core_top = (um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax()))

# sign-off report
report = json.loads(read(signoff / "report.json"))
figures = report.get("figures", {})
checks = report.get("checks", {})


def figure(name):
    if name not in figures:
        fail(f"the sign-off report of {signoff} has no figure {name}")
    return figures[name]


def check_items(name):
    if name not in checks:
        fail(f"the sign-off report of {signoff} has no check {name}")
    return {item["name"]: item for item in checks[name].get("items", [])}


floorplan = []
integration = []

# macros
macros = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "fakeram_256x128":
        continue
    match = re.search(r"g_slice\[(\d+)\]\.u_slice\.g_bank\[(\d+)\]", inst.getName().replace("\\", ""))
    if not match:
        fail(f"macro {inst.getName()} is named after no slice and bank")
    macros[(int(match.group(1)), int(match.group(2)))] = inst
if sorted(macros) != [(c, b) for c in range(4) for b in range(4)]:
    fail(f"found {len(macros)} of 16 fakeram_256x128 macros")


def pin_boxes(inst, names=None):
    """Signal pin shapes of an instance in die coordinates."""
    boxes = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        if names and not re.match(names, iterm.getMTerm().getName()):
            continue
        layers = {shape.getTechLayer().getName() for mpin in iterm.getMTerm().getMPins()
                  for shape in mpin.getGeometry()}
        box = iterm.getBBox()
        boxes.append((", ".join(sorted(layers)), (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return boxes


def edge_of(inst, boxes):
    outline = inst.getBBox()
    sides = set()
    for _, (left, bottom, right, top) in boxes:
        if left == outline.xMin():
            sides.add("west")
        elif right == outline.xMax():
            sides.add("east")
        elif bottom == outline.yMin():
            sides.add("south")
        elif top == outline.yMax():
            sides.add("north")
        else:
            sides.add("inside")
    return ", ".join(sorted(sides))


def faces(component, bank, boxes):
    """What lies across the pin edge: the slice's channel when the row's other macro stands on that side."""
    outline = macros[(component, bank)].getBBox()
    other = macros[(component, bank ^ 1)].getBBox()
    sides = edge_of(macros[(component, bank)], boxes)
    if sides == "east" and other.xMin() >= outline.xMax() or sides == "west" and other.xMax() <= outline.xMin():
        return "channel"
    return "outside the slice"


macro_rows = []
read_spans = collections.defaultdict(list)
for (component, bank), inst in sorted(macros.items(), key=lambda item: (item[0][1], item[0][0])):
    outline = inst.getBBox()
    boxes = pin_boxes(inst)
    layers = sorted({layer for layer, _ in boxes})
    read_pins = pin_boxes(inst, r"rd_out")
    bottom = min(um(box[1]) for _, box in read_pins)
    top = max(um(box[3]) for _, box in read_pins)
    read_spans[component].append((bottom, top))
    macro_rows.append([
        f"``{inst.getName().replace(chr(92), '')}``", bank, f"{component} ({components[component]})",
        f"{um(outline.xMin()) - core_left:.2f}, {um(outline.yMin()) - core_bottom:.2f}",
        str(inst.getOrient()), f"{edge_of(inst, boxes)} ({', '.join(layers)})", faces(component, bank, boxes),
        f"{bottom - core_bottom:.1f} to {top - core_bottom:.1f}"])
floorplan.append(section("macros", table(
    f"Macro placement, run {run}",
    ["instance", "bank", "component", "lower-left corner in the core (um)", "orientation", "pin edge (layer)",
     "pins face", "read pins, y in the core (um)"],
    macro_rows, [34, 6, 10, 14, 10, 10, 10, 12])))

# regions
# Column edges come from the macros: slice c spans its two macros and their channel.
slices = {}
for (component, bank), inst in macros.items():
    box = inst.getBBox()
    left, right = slices.get(component, (box.xMin(), box.xMax()))
    slices[component] = (min(left, box.xMin()), max(right, box.xMax()))
macro_top = max(um(inst.getBBox().yMax()) for inst in macros.values())
macro_height = um(macros[(0, 0)].getBBox().getDY())
macro_width = um(macros[(0, 0)].getBBox().getDX())
channel = um(macros[(0, 1)].getBBox().xMin() - macros[(0, 0)].getBBox().xMax())
rows = [
    ["west column", f"{core_left:.2f} to {um(slices[0][0]):.2f}", f"{um(slices[0][0]) - core_left:.2f}",
     f"{core_top - core_bottom:.2f}"],
]
for component in range(4):
    left, right = (um(value) for value in slices[component])
    rows.append([f"slice {component} ({components[component]})", f"{left:.2f} to {right:.2f}", f"{right - left:.2f}",
                 f"{macro_top - core_bottom:.2f}"])
    if component == 1:
        rows.append(["spine", f"{right:.2f} to {um(slices[2][0]):.2f}", f"{um(slices[2][0]) - right:.2f}",
                     f"{macro_top - core_bottom:.2f}"])
rows.append(["east strip", f"{um(slices[3][1]):.2f} to {core_right:.2f}", f"{core_right - um(slices[3][1]):.2f}",
             f"{macro_top - core_bottom:.2f}"])
rows.append(["north band", f"{um(slices[0][0]):.2f} to {um(slices[3][1]):.2f}",
             f"{um(slices[3][1] - slices[0][0]):.2f}", f"{core_top - macro_top:.2f}"])
rows.append(["channel, each slice", "between its left and right macros", f"{channel:.2f}",
             f"{macro_top - core_bottom:.2f}"])
floorplan.append(section("regions", table(
    f"Regions in die coordinates, run {run}", ["region", "x (um)", "width (um)", "height (um)"], rows)))

# outline
utilization = report_log("utilization", r"(PASS|FAIL) starting utilization")
start, = number(r"^start: .* utilization ([\d.]+)%", utilization, "starting utilization")
final, = number(r"^final utilization ([\d.]+)%", utilization, "final utilization")
core_area = (core_right - core_left) * (core_top - core_bottom)
macro_area = sum(um(inst.getBBox().getDX()) * um(inst.getBBox().getDY()) for inst in macros.values())
rows = [
    ["die", f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, {um(die.dx()) * um(die.dy()):,.0f} um2"],
    ["core", f"{core_right - core_left:.2f} x {core_top - core_bottom:.2f} um, {core_area:,.0f} um2, "
             f"{core_left - um(die.xMin()):.2f} um inside the die"],
    ["aspect ratio", f"{(core_right - core_left) / (core_top - core_bottom):.3f}"],
    ["macros", f"16 x {macro_width:.2f} x {macro_height:.2f} um, {100 * macro_area / core_area:.1f}% of the core"],
    ["utilization at the start", f"{start:.2f}%"],
    ["utilization of the final database, without fill", f"{final:.2f}%"],
]
floorplan.append(section("outline", table(f"Outline, run {run}", ["item", "value"], rows)))

# read slack
text = report_log("read_slack", r"(PASS|FAIL) worst read slack")
reads = {}
for line in text.splitlines():
    match = re.match(r"(PASS|FAIL) slice (\d) bank (\d): read slack ([-+\d.]+) ps at (\S+), macro clock ([\d.]+) ps "
                     r"late, register clock ([\d.]+) ps early, dout to (\d+) read register flops(.*), paths (.*)$",
                     line)
    if match:
        verdict, component, bank, slack, endpoint, launch, capture, flops, extra, spans = match.groups()
        reads[(int(component), int(bank))] = dict(verdict=verdict, slack=float(slack), launch=float(launch),
                                                  capture=float(capture), flops=int(flops), spans=spans,
                                                  extra=extra.strip(" ,"))
if sorted(reads) != sorted(macros):
    fail(f"the read slack report covers {len(reads)} of 16 macros")
corner = re.search(r"^corner (\S+), parasitics: (.*)$", text, re.MULTILINE)
rows = []
for bank in range(4):
    worst = min(range(4), key=lambda component: reads[(component, bank)]["slack"])
    rows.append([bank] + [f"{reads[(component, bank)]['slack']:+.1f}" for component in range(4)]
                + [f"{reads[(worst, bank)]['slack']:+.1f} ({components[worst]})",
                   ", ".join(sorted({reads[(component, bank)]["spans"] for component in range(4)}))])
body = table(f"Worst read slack (ps) from each macro's clock to its read register, SS, run {run}",
             ["bank", "x", "y", "z", "w", "worst", "read paths"], rows)
body += table(f"Clock arrival (ps) at each macro, late, and at its worst read register, early, SS, run {run}",
              ["bank", "x", "y", "z", "w"],
              [[bank] + [f"{reads[(component, bank)]['launch']:.1f} / {reads[(component, bank)]['capture']:.1f}"
                         for component in range(4)] for bank in range(4)])
misses = [key for key, value in reads.items() if value["verdict"] != "PASS"]
others = [key for key, value in reads.items() if value["extra"]]
multicycles = [f"{path.name}:{line_number}" for path in sorted((root / "constraints").glob("*.sdc"))
               for line_number, line in enumerate(path.read_text().splitlines(), 1)
               if re.match(r"\s*set_multicycle_path\b", line)]
parasitics = "read from the sign-off extraction" if "read from" in corner.group(2) else corner.group(2)
body += (f"\nThe read slacks were measured by tests/targets/read_slack.tcl at the {corner.group(1)} corner on the "
         f"final database of run {run}, with parasitics {parasitics}. "
         f"{16 - len(misses)} of 16 macros meet the target. ")
body += (f"Every read data bit of every macro ends on a read register flop"
         if not others else f"{len(others)} macros also drive other endpoints")
body += (". No file in constraints/ holds a set_multicycle_path, so every bank read is timed in one cycle.\n"
         if not multicycles else f". constraints/ holds set_multicycle_path at {', '.join(multicycles)}.\n")
floorplan.append(section("read-slack", body))

# latencies
limits = tomllib.loads(read(root / "signoff" / "quickstep_rf.limits.toml"))
goals = {goal["figure"]: goal for goal in limits.get("goal", [])}
rows = []
for bank in range(4):
    rows.append([bank, f"{figure(f'bench_op_latency_bank{bank}'):g}",
                 f"{figure(f'bench_min_op_latency_bank{bank}'):g} to {figure(f'bench_max_op_latency_bank{bank}'):g}",
                 f"{figure(f'bench_tex_latency_bank{bank}'):g}",
                 f"{figure(f'bench_min_tex_latency_bank{bank}'):g} to {figure(f'bench_max_tex_latency_bank{bank}'):g}"])
rows.append(["limit", f"at most {goals['bench_max_op_latency']['max']}", "",
             f"at most {goals['bench_max_tex_latency']['max']}", ""])
floorplan.append(section("latencies", table(
    f"Latencies in cycles as the testbench measures them, sign-off bench of run {run}",
    ["bank", "operation to ALU pins", "over the bench runs", "texture return to ALU pins", "over the bench runs"],
    rows)))

# pins
ports = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not boxes:
        fail(f"port {bterm.getName()} has no pin shape")
    box = boxes[0]
    if box.yMax() >= die.yMax():
        side, position = "north", um(box.xMin() + box.xMax()) / 2
    elif box.yMin() <= die.yMin():
        side, position = "south", um(box.xMin() + box.xMax()) / 2
    elif box.xMin() <= die.xMin():
        side, position = "west", um(box.yMin() + box.yMax()) / 2
    elif box.xMax() >= die.xMax():
        side, position = "east", um(box.yMin() + box.yMax()) / 2
    else:
        fail(f"port {bterm.getName()} lies inside the die")
    ports[bterm.getName()] = dict(side=side, position=position, layer=box.getTechLayer().getName(),
                                  direction=bterm.getIoType(), group=re.sub(r"\[\d+\]$", "", bterm.getName()))
groups = collections.defaultdict(list)
for name, port in ports.items():
    groups[(port["side"], port["group"])].append(port)
rows = []
for side in ("north", "west", "south", "east"):
    side_groups = sorted((key for key in groups if key[0] == side),
                         key=lambda key: min(port["position"] for port in groups[key]))
    for key in side_groups:
        members = groups[key]
        positions = sorted(port["position"] for port in members)
        steps = [b - a for a, b in zip(positions, positions[1:])]
        rows.append([side, f"``{key[1]}``", len(members), ", ".join(sorted({port["layer"] for port in members})),
                     f"{positions[0]:.2f} to {positions[-1]:.2f}", f"{min(steps):.3f}" if steps else ""])
floorplan.append(section("pin-groups", table(
    f"Pin groups by edge, west to east or south to north, positions along the edge in die coordinates, run {run}",
    ["edge", "port", "pins", "layer", "position (um)", "spacing (um)"], rows)))
counts = collections.Counter(port["side"] for port in ports.values())
rows = [[side, counts[side], ", ".join(sorted({port["layer"] for port in ports.values() if port["side"] == side}))]
        for side in ("north", "west", "south", "east")]
rows.append(["total", sum(counts.values()), ""])
floorplan.append(section("pin-edges", table(f"Pins per edge, run {run}", ["edge", "pins", "layer"], rows)))

# power grid
grid = collections.defaultdict(lambda: collections.defaultdict(list))
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if wire.isVia():
                continue
            vertical = wire.getDY() > wire.getDX()
            grid[(wire.getTechLayer().getName(), wire.getWireShapeType())][net.getName()].append(
                (um(wire.getDX() if vertical else wire.getDY()), um(wire.xMin() + wire.xMax()) / 2 if vertical
                 else um(wire.yMin() + wire.yMax()) / 2, "vertical" if vertical else "horizontal"))
rows = []
for (layer, kind) in sorted(grid, key=lambda key: int(key[0][1:]) if key[0][1:].isdigit() else 0):
    if kind not in ("STRIPE", "FOLLOWPIN"):
        continue
    cells = [layer, "rails" if kind == "FOLLOWPIN" else "straps"]
    for net in ("VDD", "VSS"):
        wires = grid[(layer, kind)].get(net, [])
        centres = sorted({round(centre, 3) for _, centre, _ in wires})
        steps = [round(b - a, 3) for a, b in zip(centres, centres[1:])]
        pitch = statistics.median(steps) if steps else 0
        cells.append(f"{len(centres)} x {statistics.median(width for width, _, _ in wires):.3f} um, "
                     f"pitch {pitch:.2f} um" if wires else "none")
    cells.insert(2, collections.Counter(direction for _, _, direction in
                                        grid[(layer, kind)].get("VDD", [])).most_common(1)[0][0])
    rows.append(cells)
floorplan.append(section("grid", table(
    f"Power grid of the final database, run {run}: distinct wire positions, median width and median pitch",
    ["layer", "use", "direction", "VDD", "VSS"], rows)))

config = tomllib.loads(read(root / "signoff" / "quickstep_rf.toml"))
sources = config.get("power", {}).get("sources", {})
supply_pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = collections.Counter(box.getTechLayer().getName() for bpin in bterm.getBPins()
                                     for box in bpin.getBoxes())
        supply_pins[bterm.getName()] = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))

# feed points
# A bump is taken as the middle point of three on one strap, 6.4 um apart.
rows = []
for net in ("VDD", "VSS"):
    points = sources.get(net, [])
    if not points:
        fail(f"the sign-off configuration has no feed points for {net}")
    layers = sorted({point[0] for point in points})
    straps = sorted({round(point[1], 3) for point in points})
    places = {(round(point[1], 3), round(point[2], 3)) for point in points}
    centres = sorted({y for x, y in places if (x, round(y - 6.4, 3)) in places and (x, round(y + 6.4, 3)) in places})
    used = re.search(rf"{net} at the (\d+) points", " ".join(checks.get("ir", {}).get("notes", [])))
    if not used or int(used.group(1)) != len(points):
        fail(f"the sign-off of run {run} fed {net} at other points than the configuration's {len(points)}")
    rows.append([net, len(points), ", ".join(layers), len(straps), f"{straps[0]:.2f} to {straps[-1]:.2f}",
                 ", ".join(f"{y:.2f}" for y in centres)])
integration.append(section("feed", table(
    f"Feed points of the power table of the sign-off configuration, as many as the sign-off of run {run} used",
    ["net", "points", "layer", "straps fed", "x of the straps (um)", "y of the bump centres (um)"], rows)))

ir = check_items("ir")
power_check = check_items("power")
rows = []
for net in ("VDD", "VSS"):
    item = ir.get(f"drop/{net}")
    if item is None:
        fail(f"the sign-off ir check has no item drop/{net}")
    log = read(signoff / "ir" / f"{net}.log")
    average, = number(r"^Average IR drop\s*:\s*(\S+) V", log, f"average drop of {net}")
    supply, = number(r"^Supply voltage\s*:\s*(\S+) V", log, f"supply voltage of {net}")
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
    if not match:
        fail(f"unexpected text of drop/{net}: {item['text']}")
    drop, limit, millivolts, where, x, y = match.groups()
    rows.append([net, supply_pins.get(net, "none"), len(sources.get(net, [])), f"{float(drop):.2f}% ({millivolts} mV)",
                 f"{1000 * average:.2f} mV", f"``{where}`` at {x}, {y}", f"{limit}%", item["status"].upper()])
floorplan.append(section("ir", table(
    f"Static IR drop at TT with the workload's activity, sign-off of run {run}",
    ["net", "supply pins", "feed points", "worst drop", "average drop", "worst at (um)", "limit", "check"],
    rows)))
rows = [["total", f"{figure('power_mw'):.1f}"], ["macros", f"{figure('macro_power_mw'):.1f}"],
        ["clock", f"{figure('clock_power_mw'):.1f}"], ["sequential", f"{figure('sequential_power_mw'):.1f}"],
        ["combinational", f"{figure('combinational_power_mw'):.1f}"], ["leakage", f"{figure('leakage_power_mw'):.2f}"]]
notes = " ".join(checks["power"].get("notes", []))
body = table(f"Power (mW) of the workload over {figure('workload_ns'):g} ns at TT in func mode, sign-off of run {run}",
             ["part", "power"], rows)
if "estimate" in notes:
    body += ("\nThe macro power is the Liberty view's plus 3 mW for each macro, since the macro model has no power of "
             "its own, so the power and the IR drop are estimates.\n")
floorplan.append(section("power", body))
# clock tree
clock_rows = []
for corner in ("slow", "fast"):
    text = report_log(f"clock_{corner}", r"(PASS|FAIL) port registers within")
    mean, = number(r"^clock latency mean over the flops: ([\d.]+) ps", text, "mean latency")
    low, high, spread = number(r"^clock latency of the flops: min ([\d.]+) ps, max ([\d.]+) ps, spread ([\d.]+) ps",
                               text, "flop latencies")
    macro_low, macro_high = number(r"^clock latency of the macros: min ([\d.]+) ps, max ([\d.]+) ps", text,
                                   "macro latencies")
    count, = number(r"^port registers: (\d+)", text, "port register count")
    port_low, port_high, port_spread = number(
        r"^clock latency of the port registers: min [\d.]+ ps \(([-+\d.]+)\), max [\d.]+ ps \(([-+\d.]+)\), "
        r"spread ([\d.]+) ps", text, "port register latencies")
    gates, gate_low, gate_high = number(
        r"^clock gates: (\d+), delay from gate to its latest register: min ([\d.]+) ps, max ([\d.]+) ps", text,
        "clock gates")
    verdict = re.search(r"^(PASS|FAIL) port registers within", text, re.MULTILINE).group(1)
    clock_rows.append([{"slow": "SS", "fast": "FF"}[corner], f"{mean:.1f}", f"{low:.1f} to {high:.1f} ({spread:.1f})",
                       f"{macro_low:.1f} to {macro_high:.1f}", f"{port_low:+.1f} to {port_high:+.1f} "
                       f"({port_spread:.1f}), {int(count)} registers",
                       f"{gates:.0f}, {gate_low:.1f} to {gate_high:.1f}",
                       verdict])
body = table(f"Clock tree at the port registers and flops (ps), tests/targets/clock_report.tcl on run {run}",
             ["corner", "mean insertion delay of the flops", "flops (spread)", "macros",
              "port registers from the mean (spread)", "clock gates, gate to latest register", "within 50 ps"],
             clock_rows)
clocks = check_items("clocks")
rows = []
for corner in ("SS", "TT", "FF"):
    item = clocks.get(f"port_skew/func/{corner}/clk")
    if item is None:
        fail(f"the sign-off clocks check has no item port_skew/func/{corner}/clk")
    skew = re.match(r"([\d.]+) ns \(at most ([\d.]+)\)", item["text"])
    rows.append([corner, f"{1000 * figure(f'clock_arrival_clk_func_{corner}_ns'):.1f}",
                 f"{1000 * float(skew.group(1)):.1f} (at most {1000 * float(skew.group(2)):.0f})",
                 item["status"].upper()])
body += table(f"Mean clock arrival and largest offset of a port register from it (ps), sign-off of run {run}, "
              f"func mode", ["corner", "mean arrival", "port register offset", "check"], rows)
slews = [item for name, item in clocks.items() if name.startswith("slew/func/")]
for item in slews:
    body += f"\nClock-pin slew in the sign-off of run {run} at {item['name'].split('/')[-1]}: {item['text']}.\n"
floorplan.append(section("clock", body))

# ports by interface
interfaces = [
    ("ALU operands", r"alu_opd_"), ("ALU results", r"alu_res_"), ("texture request", r"tex_req_"),
    ("texture return", r"tex_ret_"), ("operation stream", r"op_"), ("clock", r"clk$"), ("reset", r"rst_n$"),
    ("scan enable", r"scan_en$"), ("scan data", r"scan_(in|out)\["),
]


def delays(sdc):
    """Largest input and output delay of each port pattern, as written in a mode's constraints."""
    found = []
    for line in read(root / "constraints" / sdc).splitlines():
        match = re.match(r"\s*set_(input|output)_delay .*-max (\S+) \[get_ports (\{[^}]*\}|[^\s\]]+)\]", line)
        if match:
            for pattern in match.group(3).strip("{}").split():
                found.append((match.group(1), float(match.group(2)), pattern))
    return found


def budget(names, found, kind):
    values = {value for direction, value, pattern in found if direction == kind
              for name in names if fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]"))}
    return ", ".join(f"{value:g} ps" for value in sorted(values)) or "none"


func_delays = delays("func.sdc")
shift_delays = delays("shift.sdc")
rows = []
for label, prefix in interfaces:
    names = [name for name in ports if re.match(prefix, name)]
    if not names:
        fail(f"no port of the {label} interface")
    inputs = [name for name in names if ports[name]["direction"] == "INPUT"]
    outputs = [name for name in names if ports[name]["direction"] == "OUTPUT"]
    rows.append([label, f"{len(inputs)} in, {len(outputs)} out",
                 ", ".join(sorted({ports[name]["side"] for name in names})),
                 budget(inputs, func_delays, "input"), budget(outputs, func_delays, "output"),
                 budget(inputs, shift_delays, "input"), budget(outputs, shift_delays, "output")])
integration.append(section("ports", table(
    f"Ports by interface with the neighbour's share of the cycle (largest input and output delay), pins counted "
    f"on the final database of run {run}",
    ["interface", "pins", "edge", "input, func", "output, func", "input, shift", "output, shift"], rows)))


# scan chains
def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def next_stage(net):
    """The scan input or scan_out port that a net reaches through buffers and inverters, with the inversions."""
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                return bterm, inversions
        for iterm in loads(current):
            master = iterm.getInst().getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and master.startswith("SDFH"):
                return iterm.getInst(), inversions
            if re.match(r"(BUF|HB\d|INV)", master):
                output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()]
                if output:
                    pending.append((output[0].getNet(), inversions + master.startswith("INV")))
    return None, 0


chains = []
for index in range(16):
    start = block.findBTerm(f"scan_in[{index}]")
    finish = block.findBTerm(f"scan_out[{index}]")
    if start is None or finish is None:
        fail(f"no scan_in[{index}] or scan_out[{index}]")
    length = 0
    inversions = 0
    stage, inverted = next_stage(start.getNet())
    while isinstance(stage, odb.dbInst):
        length += 1
        inversions += inverted + 1
        if length > 20000:
            fail(f"chain {index} does not end")
        stage, inverted = next_stage(stage.findITerm("QN").getNet())
    if stage is None or stage.getName() != f"scan_out[{index}]":
        fail(f"chain {index} from scan_in[{index}] ends after {length} flops on no scan_out[{index}]")
    inversions += inverted
    chains.append((index, length, inversions % 2, ports[f"scan_in[{index}]"]["position"],
                   ports[f"scan_out[{index}]"]["position"]))
flops = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
stitched = sum(chain[1] for chain in chains)
shift_log = own / "scan_shift.log"
simulated = {}
if shift_log.is_file():
    for line in shift_log.read_text().splitlines():
        match = re.match(r"chain\s+(\d+): length (\d+)", line)
        if match:
            simulated[int(match.group(1))] = int(match.group(2))
agreement = ("The scan shift simulation of the final netlist traced the same lengths."
             if simulated and all(simulated.get(index) == length for index, length, *_ in chains)
             else "The scan shift simulation of the final netlist is missing or traced other lengths.")
shift_period, = number(r"create_clock .*-period (\S+)", read(root / "constraints" / "shift.sdc"), "shift period")
rows = [[f"``scan_in[{index}]``", f"``scan_out[{index}]``", f"{into:.2f}, {out:.2f}", length,
         "inverted" if inverted else "unchanged"] for index, length, inverted, into, out in chains]
integration.append(section("scan", table(
    f"Scan chains on the final database of run {run}, traced from each scan_in",
    ["scan in", "scan out", "y of the pins, east edge (um)", "flops", "shifted bit at scan out"], rows)
    + f"\nThe chains hold {stitched:,} of the {flops:,} scan flops of the database. {agreement} Shift runs at "
      f"{1e6 / shift_period:g} MHz (a period of {shift_period / 1000:g} ns in the shift constraints).\n"))

# layers
layers = [(layer, figures.get(f"wire_length_{layer}_um")) for layer in [f"M{index}" for index in range(1, 10)]]
if any(length is None for _, length in layers):
    fail("the sign-off report lacks the wire length of a layer")
straps = collections.defaultdict(set)
for (layer, kind), nets in grid.items():
    if kind == "STRIPE":
        for net in nets:
            straps[layer].add(net)
rows = [[layer, f"{length:,.0f}", ", ".join(sorted(straps.get(layer, []))) or "none"] for layer, length in layers]
integration.append(section("layers", table(
    f"Signal wire length and supply straps by layer, final database of run {run}",
    ["layer", "signal wire (um)", "supply straps"], rows)))

# open items
pending = read(root / "signoff" / "pending")
rows = []
for line in pending.splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    key, _, text = line.partition(" ")
    rows.append([f"``{key.split(':', 1)[-1]}``", text.strip()])
integration.append(section("pending", table(
    "Open items of signoff/pending, each with its figure and run", ["check", "figure"], rows, [14, 86])))

# output
header = (f".. generated by flow/scripts/floorplan_note.py (make floorplan-note) from the final database and "
          f"sign-off reports of run {run}; do not edit\n")
for path, parts in ((args.floorplan_tables, floorplan), (args.integration_tables, integration)):
    Path(path).write_text(header + "\n" + "\n".join(parts))
    print(f"wrote {path}: {len(parts)} tables")
