# Floorplan and scan targets

import os
import re
import sys
import tomllib

import odb
from openroad import Design, Tech

UTILIZATION = 0.54
UTILIZATION_CEILING = 0.72
CHANNEL_MAX = 12.0
TAP_REACH = 30.0

level, database = sys.argv[1], sys.argv[2]
chains_expected = "--no-chains" not in sys.argv[3:]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
unit = block.getDbUnitsPerMicron()
failures = []
passes = []


def um(value):
    return value / unit


def check(condition, message):
    (passes if condition else failures).append(message)
    print(f"floorplan_check: {'pass' if condition else 'FAIL'} {message}", flush=True)


def box_um(box):
    return um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())


def setting(path, name):
    with open(path) as handle:
        match = re.search(rf"^{name}\s*=\s*([0-9.]+)", handle.read(), re.M)
    if not match:
        raise SystemExit(f"floorplan_check: {name} not found in {path}")
    return float(match.group(1))


die = box_um(block.getDieArea())
core = box_um(block.getCoreArea())
insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]
print(f"floorplan_check: {level} {database}: die {die[2]-die[0]:.2f} x {die[3]-die[1]:.2f} um, "
      f"{len(cells)} cells, {len(macros)} macros", flush=True)

# Flow settings
script = f"flow/scripts/floorplan_{'partition' if level == 'subcarrier_eq' else 'top'}.py"
if level == "subcarrier_eq":
    check(setting(script, "UTILIZATION") == UTILIZATION, f"{script} sizes the core at {UTILIZATION:.0%}")
with open(f"signoff/{level}.limits.toml", "rb") as handle:
    limits = tomllib.load(handle)
top_layer = limits["routing"]["top_layer"]
with open("flow/flow.mk") as handle:
    makefile = handle.read()
match = re.search(rf"^\$\({'PART' if level == 'subcarrier_eq' else 'TOP'}_DIR\)/%: SIGNAL_LAYERS := M\d-(M\d)", makefile, re.M)
check(match is not None and match.group(1) == top_layer, f"flow routes signals up to {top_layer}")

# Every cell placed and every supply pin connected
unplaced = [inst.getName() for inst in insts if inst.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "FIXED")]
check(not unplaced, f"every instance placed ({len(unplaced)} not, first {unplaced[:1]})")
floating = []
for inst in insts:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or not net.isSpecial() or net.getSigType() != iterm.getSigType():
                floating.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
check(not floating, f"every supply pin on its supply net ({len(floating)} not, first {floating[:1]})")

# Utilization
free = (core[2] - core[0]) * (core[3] - core[1])
used = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight()) for i in insts
           if not i.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP")))
if level == "subcarrier_eq":
    share = used / free
    check(UTILIZATION - 0.01 <= share <= UTILIZATION_CEILING,
          f"utilization {share:.1%} within {UTILIZATION - 0.01:.0%} to {UTILIZATION_CEILING:.0%}")
    polygon = block.getDieAreaPolygon()
    check(polygon.isRect(), "outline is a rectangle")

# Macros: present, legal, fixed and facing their logic
planned = ("u_align_line.u_macro", "u_regressor_line.u_macro") if level == "subcarrier_eq" else ("fakeram7_128x64",)
present = {inst.getName() for inst in macros} | {inst.getMaster().getName() for inst in macros}
for name in planned:
    check(name in present, f"macro {name} present")
grid = 1
for inst in macros:
    box = box_um(inst.getBBox())
    inside = box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6 and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6
    check(inside, f"macro {inst.getName()} inside the core")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"), f"macro {inst.getName()} fixed")
    location = inst.getLocation()
    check(location[0] % grid == 0 and location[1] % grid == 0, f"macro {inst.getName()} on the manufacturing grid")
for index, first in enumerate(macros):
    for second in macros[index + 1:]:
        a, b = box_um(first.getBBox()), box_um(second.getBBox())
        overlap = a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
        check(not overlap, f"macros {first.getName()} and {second.getName()} apart")


def pin_side(inst):
    """Side of an instance's outline that its signal pins lie on."""
    outline = inst.getBBox()
    votes = {"W": 0, "E": 0, "S": 0, "N": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distances = {"W": x - outline.xMin(), "E": outline.xMax() - x, "S": y - outline.yMin(), "N": outline.yMax() - y}
        votes[min(distances, key=distances.get)] += 1
    return max(votes, key=votes.get)


wanted_side = {"u_align_line.u_macro": "W", "u_regressor_line.u_macro": "E", "fakeram7_128x64": "W"}
for inst in macros:
    name = inst.getMaster().getName()
    wanted = wanted_side.get(inst.getName(), wanted_side.get(name))
    if wanted:
        side = pin_side(inst)
        check(side == wanted, f"macro {inst.getName()} pins face {wanted} (found {side})")
    elif name == "subcarrier_eq":
        check(inst.getOrient() == "R0", f"partition {inst.getName()} placed R0")
if level == "subcarrier_eq":
    for inst in macros:
        box = box_um(inst.getBBox())
        check(box[1] - core[1] < 1.0, f"macro {inst.getName()} at the south edge")

# Top: the quarter kept out and the channels measured
if level == "aarhus_eq":
    half_x, half_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2

    def in_quarter(box):
        return box[2] > half_x + 1e-6 and box[3] > half_y + 1e-6

    check(not block.getDieAreaPolygon().isRect(), "outline is an L")
    intruders = [row.getName() for row in block.getRows() if in_quarter(box_um(row.getBBox()))]
    intruders += [inst.getName() for inst in insts if in_quarter(box_um(inst.getBBox()))]
    for net in block.getNets():
        for swire in net.getSWires():
            intruders += [net.getName() for box in swire.getWires() if in_quarter(box_um(box))]
        # dbWire.getBBox has no Python binding, so the routed shapes are walked one by one.
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            inside = False
            while not inside and paths.getNextPath(path):
                shape = odb.dbWirePathShape()
                while paths.getNextShape(shape):
                    if in_quarter(box_um(shape.shape.getBox())):
                        inside = True
                        break
            if inside:
                intruders.append(net.getName())
    check(not intruders, f"northeast quarter free of rows, cells and wires ({len(intruders)} found: {intruders[:3]})")

    copies = {inst.getName(): box_um(inst.getBBox()) for inst in macros if inst.getMaster().getName() == "subcarrier_eq"}
    check(sorted(copies) == ["u_sc0", "u_sc1", "u_sc2", "u_sc3"], "four partition copies u_sc0 to u_sc3")
    if len(copies) == 4:
        sc0, sc1, sc2, sc3 = (copies[f"u_sc{index}"] for index in range(4))
        gaps = {
            "west edge to u_sc0": sc0[0] - die[0],
            "u_sc0 to u_sc1": sc1[0] - sc0[2],
            "u_sc1 to u_sc2": sc2[0] - sc1[2],
            "u_sc2 to east edge": die[2] - sc2[2],
            "south edge to the row": min(sc0[1], sc1[1], sc2[1]) - die[1],
            "u_sc0 to u_sc3": sc3[1] - sc0[3],
            "u_sc3 to north edge": die[3] - sc3[3],
            "west edge to u_sc3": sc3[0] - die[0],
        }
        for name, gap in gaps.items():
            check(0.0 <= gap <= CHANNEL_MAX, f"channel {name} {gap:.3f} um within {CHANNEL_MAX} um")
        check(sc0[3] <= half_y + 1e-6 <= sc3[1] + 2e-6,
              f"both legs half the height: row top {sc0[3]:.3f}, half {half_y:.3f}, u_sc3 bottom {sc3[1]:.3f} um")
        check(all(abs(copies[name][1] - sc0[1]) < 1e-6 for name in ("u_sc1", "u_sc2")) and sc0[0] < sc1[0] < sc2[0]
              and abs(sc3[0] - sc0[0]) < 1e-6, "u_sc0, u_sc1, u_sc2 in the south row and u_sc3 above u_sc0")

# Keep rows and cells off the macro halos
halo = (2.0 if level == "subcarrier_eq" else 0.5) - 0.1
for inst in macros:
    box = box_um(inst.getBBox())
    crowded = []
    for cell in cells:
        if cell.getMaster().getName().startswith("TAPCELL"):
            continue
        c = box_um(cell.getBBox())
        if c[0] < box[2] + halo and box[0] - halo < c[2] and c[1] < box[3] + halo and box[1] - halo < c[3]:
            crowded.append(cell.getName())
    check(not crowded, f"halo of {inst.getName()} free of cells ({len(crowded)} inside)")

# Pins on their planned sides
if level == "subcarrier_eq":
    plan = [(r"^smp_in", "S", None), (r"^sym_out", "W", "upper"),
            (r"^(clk|rst_n|jit_|pbus_|bist_|stat_|scan_|test_mode)", "N", None)]
else:
    plan = [(r"^(core_clk|core_rst_n|smp_|tone_)", "S", None), (r"^sym_", "W", None),
            (r"^(s_axi_|axi_)", "N", "west"), (r"^(scan_|test_mode)", "N", None)]
width, height = die[2] - die[0], die[3] - die[1]
misplaced = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    rule = next((rule for rule in plan if re.match(rule[0], name)), None)
    if rule is None:
        misplaced.append(f"{name} has no planned side")
        continue
    placed, x, y = bterm.getFirstPinLocation()
    if not placed:
        misplaced.append(f"{name} unplaced")
        continue
    x, y = um(x), um(y)
    distances = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    side = min(distances, key=distances.get)
    if side != rule[1]:
        misplaced.append(f"{name} on {side}, planned {rule[1]}")
    elif rule[2] == "upper" and y < die[1] + height / 2:
        misplaced.append(f"{name} in the lower half")
    elif rule[2] == "west" and x > die[0] + width / 2:
        misplaced.append(f"{name} east of the west leg")
check(not misplaced, f"pins on their planned sides ({len(misplaced)} not: {misplaced[:3]})")

# Routing layers of pins and supplies
order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
highest = order.index(top_layer)
high_pins = []
for bterm in block.getBTerms():
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            if bterm.getSigType() not in ("POWER", "GROUND") and order.index(layer) > highest:
                high_pins.append(f"{bterm.getName()} on {layer}")
check(not high_pins, f"signal pins at or below {top_layer} ({high_pins[:2]})")
high_wires = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getType() == "ROUTING" and order.index(layer.getName()) > highest:
            high_wires.append(net.getName())
            break
check(not high_wires, f"signal wires at or below {top_layer} ({len(high_wires)} above)")
supply_layers = set()
for net in block.getNets():
    if net.isSpecial():
        for swire in net.getSWires():
            for box in swire.getWires():
                # Skip the landing pads of via stacks on M3 and M4
                if not box.isVia() and max(box.getDX(), box.getDY()) > unit:
                    supply_layers.add(box.getTechLayer().getName())
allowed = {"M1", "M2", "M5", "M6"} if level == "subcarrier_eq" else {"M1", "M2", "M5", "M6", "M7", "M8", "M9"}
check(supply_layers and supply_layers <= allowed, f"supply straps on {sorted(supply_layers)}")

# Scan chains, where stitched
# At the top a chain enters each partition copy at its scan_in pin and leaves at scan_out of the
# same chain, with a lockup latch behind each copy. The copies' own flops are not counted here.
flops = [inst for inst in insts if re.match(r"^(SDF|DFF|ASYNC_DFF)", inst.getMaster().getName())]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF") and "sync_first" not in inst.getName()]
check(not plain, f"every flop but synchronizer first stages is a scan flop ({len(plain)} not, first {plain[:1]})")
scan = [inst for inst in flops if inst.getMaster().getName().startswith("SDF")]
lockups = {inst.getName() for inst in insts
           if inst.getMaster().getName().startswith(("DLL", "DHL")) and "scan_lockup" in inst.getName()}
partition_copies = {inst.getName() for inst in macros if inst.getMaster().getName() == "subcarrier_eq"}
planned_route = ["u_sc3", "u_sc0", "u_sc1", "u_sc2"] if level == "aarhus_eq" else []
planned_order = [step for name in planned_route for step in (name, "latch")] + ["flops"]
enable = block.findBTerm("scan_en").getNet()
loose = [inst.getName() for inst in scan if inst.findITerm("SE").getNet() is None]
check(not loose, f"every scan enable connected ({len(loose)} not)")
stitched = [inst for inst in scan if inst.findITerm("SI").getNet() is not None]
if stitched:
    visited = set()
    passed = set()
    lengths = []

    def downstream(net):
        """Chain inputs and output ports reached from a net, through buffers and inverters.

        The whole cone is searched, since the last flop of a chain can drive a functional output
        through an inverter beside the buffer of its scan_out port. Only one chain net is rooted at
        each driver, so more than one chain input in a cone is a fork.
        """
        nets = [net]
        seen = set()
        ports = []
        inputs = []
        while nets:
            current = nets.pop(0)
            if current.getId() in seen:
                continue
            seen.add(current.getId())
            ports += [bterm.getName() for bterm in current.getBTerms() if bterm.getIoType() == "OUTPUT"]
            for iterm in current.getITerms():
                inst = iterm.getInst()
                master = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if pin == "SI" and master.startswith("SDF"):
                    inputs.append(("flop", iterm))
                elif pin == "D" and inst.getName() in lockups:
                    inputs.append(("latch", iterm))
                elif inst.getName() in partition_copies and pin.startswith("scan_in["):
                    inputs.append(("partition", iterm))
                if iterm.isInputSignal() and master.startswith(("BUF", "INV", "HB")):
                    output = next((it for it in inst.getITerms() if it.isOutputSignal()), None)
                    if output is not None and output.getNet() is not None:
                        nets.append(output.getNet())
        return inputs, ports

    for chain in range(8):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length = 0
        latch_count = 0
        route = []
        order = []
        ends = []
        last = f"scan_in[{chain}]"
        problem = ""

        # Walk from scan_in to the first element without a chain input behind it
        while net is not None:
            inputs, ends = downstream(net)
            if not inputs:
                break
            if len(inputs) > 1:
                names = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for _, iterm in inputs[:2]]
                problem = f", forks after {last} to {' and '.join(names)}"
                break
            kind, follower = inputs[0]
            inst = follower.getInst()
            key = (inst.getName(), follower.getMTerm().getName())
            if key in visited:
                problem = f", loops back to {inst.getName()}"
                break
            visited.add(key)
            last = inst.getName()
            if kind == "flop":
                length += 1
                if order[-1:] != ["flops"]:
                    order.append("flops")
                net = inst.findITerm("QN").getNet()
            elif kind == "latch":
                latch_count += 1
                order.append("latch")
                passed.add(inst.getName())
                output = next((it for it in inst.getITerms() if it.isOutputSignal()), None)
                net = output.getNet() if output is not None else None
            elif key[1] != f"scan_in[{chain}]":
                problem = f", enters {inst.getName()} at {key[1]}"
                break
            else:
                route.append(inst.getName())
                order.append(inst.getName())
                passed.add((inst.getName(), chain))
                last = f"{inst.getName()}/scan_out[{chain}]"
                net = inst.findITerm(f"scan_out[{chain}]").getNet()
        if not problem and f"scan_out[{chain}]" not in ends:
            problem = f", stops after {last}"
        if not problem and order != planned_order:
            problem = f", order {' '.join(order)} where {' '.join(planned_order)} is planned"

        through = f"{length} flops"
        if planned_route or route or latch_count:
            through = f"{', '.join(route) or 'no partition'}, {latch_count} latches and {length} flops of its own"
        check(not problem, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}] through {through}{problem}")
        lengths.append(length)

    on_chains = {name for name, pin in visited if pin == "SI"}
    check(len(on_chains) == len(scan), f"chains hold all {len(scan)} scan flops ({len(on_chains)} found)")
    if planned_route:
        missed = [f"{name} chain {chain}" for name in planned_route for chain in range(8) if (name, chain) not in passed]
        check(sorted(partition_copies) == sorted(planned_route) and not missed,
              f"chains pass each of the {len(planned_route)} partition copies once ({len(missed)} missed, first {missed[:1]})")
        missed = sorted(lockups - passed)
        check(len(lockups) == 8 * len(planned_route) and not missed,
              f"chains pass all {len(lockups)} lockup latches of {8 * len(planned_route)} ({len(missed)} missed, first {missed[:1]})")
    check(min(lengths) > 0 and max(lengths) - min(lengths) <= max(lengths) * 0.1 + 1,
          f"chain lengths balanced ({min(lengths)} to {max(lengths)})")
    first_stages = [inst.getName() for inst in flops if "sync_first" in inst.getName() and inst.getMaster().getName().startswith("SDF")]
    check(not first_stages, f"no synchronizer first stage on a chain ({len(first_stages)})")
else:
    check(not chains_expected, "scan chains stitched")


# Mode signals through buffers only
def source_port(iterm):
    """Port that drives a pin through buffers and inverters, or the first other driver."""
    net = iterm.getNet()
    while net is not None:
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        drivers = [it for it in net.getITerms() if it.isOutputSignal()]
        if len(drivers) != 1:
            return None
        driver = drivers[0].getInst()
        if not driver.getMaster().getName().startswith(("BUF", "INV", "HB")):
            return driver.getMaster().getName()
        inputs = [it for it in driver.getITerms() if it.isInputSignal()]
        net = inputs[0].getNet() if inputs else None
    return None


enable_pins = [inst.findITerm("SE") for inst in insts
               if inst.getMaster().getName().startswith(("SDF", "ICG")) and inst.findITerm("SE") is not None]
registered = [pin.getInst().getName() for pin in enable_pins if source_port(pin) != "scan_en"]
check(enable_pins and not registered,
      f"scan_en reaches all {len(enable_pins)} scan and clock gate enables through buffers only "
      f"({len(registered)} not, first {registered[:1]})")
mode_port = block.findBTerm("test_mode")
mode_loads = []
if mode_port is not None and mode_port.getNet() is not None:
    pending = [mode_port.getNet()]
    seen = set()
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            if master.startswith(("BUF", "INV", "HB")):
                output = next((it for it in iterm.getInst().getITerms() if it.isOutputSignal()), None)
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
            else:
                mode_loads.append((master, iterm.getMTerm().getName()))
mode_flops = [load for load in mode_loads if load[0].startswith(("DFF", "SDF"))
              and load[1] in ("D", "SI")]
check(mode_loads and not mode_flops,
      f"test_mode feeds {len(mode_loads)} gate inputs and no register data pin ({len(mode_flops)})")

print(f"floorplan_check: {len(passes)} passed, {len(failures)} failed")
if failures:
    sys.exit(1)
