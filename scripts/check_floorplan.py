# Floorplan and scan check of a placed database

import fnmatch
import json
import os
import re
import sys

import odb
from openroad import Design, Tech

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
placed_path = os.environ.get("ODB", os.path.join(ROOT, "build", "flow", "8_placed.odb"))
start_path = os.environ.get("START_ODB", os.path.join(os.path.dirname(placed_path), "2_floorplan.odb"))
chains_path = os.environ.get("CHAINS")
stitched_path = os.environ.get("STITCHED_ODB")
results = []

CHAIN_CLOCKS = ["clk_pix"] * 15 + ["clk_csr"]
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
LATCHES = ("DHL", "DLL")


def check(name, passed, detail):
    passed = bool(passed)
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def load(path):
    if not os.path.isfile(path):
        print(f"FAIL load: no database {path}")
        print("0 passed, 1 failed")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def setting(name):
    return settings.evalTclString(f"set ::{name}")


def tcl_list(name):
    return settings.evalTclString(f"join ${name} \\n").split("\n")


def main():
    global settings
    print(f"floorplan check: {placed_path}")
    tech = Tech()
    settings = Design(tech)
    settings.evalTclString(f"source {os.path.join(ROOT, 'flow', 'platform.tcl')}")
    block = load(placed_path)
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    core = block.getCoreArea()
    die = block.getDieArea()
    utilization = float(setting("core_utilization"))
    aspect = float(setting("core_aspect"))
    halo = float(setting("macro_halo_um"))
    channel_min = float(setting("channel_min_um"))
    hold_buffers = int(setting("hold_buffers_per_sram_input"))
    slvt_max = float(setting("slvt_share_max"))
    sram_row = [line.split() for line in tcl_list("sram_row")]
    insts = list(block.getInsts())
    macros = {inst.getName(): inst for inst in insts if inst.getMaster().isBlock()}
    cells = [inst for inst in insts if not inst.getMaster().isBlock()]
    area = lambda master: um(master.getWidth()) * um(master.getHeight())
    core_area = um(core.dx()) * um(core.dy())
    macro_area = sum(area(inst.getMaster()) for inst in macros.values())

    # utilization at the start, cells counted as scan flops
    start = load(start_path)
    start_db = start.getDataBase()
    start_cells = 0.0
    for inst in start.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            continue
        match = re.match(r"^DFF([HL])QNx(\d)(_ASAP7_75t_\w+)$", master.getName())
        twin = start_db.findMaster(f"SDF{match[1]}x{match[2]}{match[3]}") if match else None
        start_cells += area(twin or master)
    start_utilization = (start_cells + macro_area) / core_area
    check("utilization", abs(start_utilization - utilization) <= 0.02,
          f"{100 * start_utilization:.1f}% at the start, target {100 * utilization:.0f}%")
    placed_cells = sum(area(inst.getMaster()) for inst in cells)
    print(f"  placed: cells {placed_cells:.0f} um2, SRAMs {macro_area:.0f} um2, core {core_area:.0f} um2, "
          f"{100 * (placed_cells + macro_area) / core_area:.1f}%")

    # outline
    ratio = core.dx() / core.dy()
    check("aspect", abs(ratio - aspect) / aspect <= 0.10, f"core {um(core.dx()):.2f} x {um(core.dy()):.2f} um, {ratio:.2f}:1")

    # SRAM row, orientations and order
    expected = [(name + ".u_macro", edge, int(column)) for name, edge, column in sram_row]
    missing = [name for name, _, _ in expected if name not in macros]
    check("sram_count", not missing and len(macros) == len(expected), f"{len(macros)} SRAMs, missing {missing or 'none'}")
    if missing:
        print(f"{results.count(True)} passed, {results.count(False)} failed")
        sys.exit(1)
    wrong = [name for name, edge, _ in expected if macros[name].getOrient() != ("MY" if edge == "east" else "R0")]
    check("sram_orientation", not wrong, f"pins toward their channels, wrong: {wrong or 'none'}")
    fixed = [name for name, inst in macros.items() if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER")]
    check("sram_fixed", not fixed, f"not fixed: {fixed or 'none'}")
    def box(inst):
        bbox = inst.getBBox()
        return bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax()


    def overlap(a, b):
        return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


    columns = {}
    for name, _, column in expected:
        columns.setdefault(column, []).append(box(macros[name]))
    order = sorted(columns)
    west_to_east = all(max(one[2] for one in columns[a]) <= min(one[0] for one in columns[b]) for a, b in zip(order, order[1:]))
    check("sram_order", west_to_east, "columns west to east in data-flow order")
    north = []
    for column in order:
        top = core.yMax()
        for one in sorted(columns[column], key=lambda one: -one[3]):
            north.append(top - one[3] <= 0.05 * dbu)
            top = one[1]
    check("sram_north", all(north), "each column stacked down from the north core edge")
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    outside = [name for name, inst in macros.items()
               if box(inst)[0] < core_box[0] or box(inst)[1] < core_box[1] or box(inst)[2] > core_box[2] or box(inst)[3] > core_box[3]]
    overlapping = [(a, b) for a in macros for b in macros if a < b and overlap(box(macros[a]), box(macros[b]))]
    check("sram_legal", not outside and not overlapping, f"outside core {outside or 'none'}, overlapping {overlapping or 'none'}")

    # channels and their room for hold buffers
    spans = sorted((inst.getBBox().xMin(), inst.getBBox().xMax()) for inst in macros.values())
    gaps, edge = [], core.xMin()
    for x0, x1 in spans:
        if x0 > edge:
            gaps.append((edge, x0))
        edge = max(edge, x1)
    widths = [um(x1 - x0) for x0, x1 in gaps]
    check("channels", len(gaps) == 4 and min(widths) >= channel_min + 2 * halo,
          f"{len(gaps)} channels, widths {', '.join(f'{width:.1f}' for width in widths)} um")
    buffer_area = area(block.getDataBase().findMaster("BUFx2_ASAP7_75t_" + setting("primary_vt")))
    macro_bottom = min(inst.getBBox().yMin() for inst in macros.values())
    for number, (x0, x1) in enumerate(gaps, 1):
        neighbours = [inst for inst in macros.values() if inst.getBBox().xMax() == x0 or inst.getBBox().xMin() == x1]
        inputs = sum(1 for inst in neighbours for iterm in inst.getITerms()
                     if iterm.isInputSignal() and iterm.getNet() is not None)
        room = um(x1 - x0) * um(core.yMax() - macro_bottom)
        used = sum(area(inst.getMaster()) for inst in cells
                   if x0 <= (box(inst)[0] + box(inst)[2]) / 2 < x1 and (box(inst)[1] + box(inst)[3]) / 2 >= macro_bottom)
        needed = hold_buffers * inputs * buffer_area
        check(f"hold_room_{number}", room - used >= needed,
              f"{room - used:.0f} um2 free beside the SRAMs, {hold_buffers} buffers for each of {inputs} SRAM inputs need {needed:.0f} um2")

    # keep-outs around the SRAMs
    halo_dbu = int(round(halo * dbu))
    keepouts = [(x0 - halo_dbu, y0 - halo_dbu, x1 + halo_dbu, y1 + halo_dbu) for x0, y0, x1, y1 in map(box, macros.values())]
    too_close = lambda one: any(overlap(one, keepout) for keepout in keepouts)
    rows = [row.getName() for row in block.getRows() if too_close(box(row))]
    crowding = [inst.getName() for inst in cells if inst.isPlaced() and too_close(box(inst))]
    check("keepout", not rows and not crowding, f"rows in halos {len(rows)}, cells in halos {len(crowding)}")

    # pins by edge
    def side(bterm):
        box = bterm.getBBox()
        if box.xMin() <= die.xMin():
            return "west"
        if box.xMax() >= die.xMax():
            return "east"
        if box.yMin() <= die.yMin():
            return "south"
        if box.yMax() >= die.yMax():
            return "north"
        return "inside"
    groups = {"south": tcl_list("pins_south_pixel") + tcl_list("pins_south_middle"),
              "north": tcl_list("pins_north_pixel"), "west": tcl_list("pins_west"),
              "east": tcl_list("pins_east")}
    misplaced, unplaced = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        want = [edge for edge, patterns in groups.items() if any(fnmatch.fnmatchcase(bterm.getName(), p) for p in patterns)]
        if not bterm.getBPins():
            unplaced.append(bterm.getName())
        elif want[:1] != [side(bterm)]:
            misplaced.append(f"{bterm.getName()} on {side(bterm)}")
    check("pin_sides", not misplaced and not unplaced, f"misplaced {misplaced[:5] or 'none'}, unplaced {unplaced[:5] or 'none'}")
    middle = lambda bterm: (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2
    inside = lambda name, span: all(span[0] <= middle(bterm) <= span[1]
                                    for bterm in block.getBTerms() if fnmatch.fnmatchcase(bterm.getName(), name))
    check("pin_channels", len(gaps) == 4 and inside("s_axis_*", gaps[0]) and inside("m_axis_*", gaps[-1]),
          "pixel inputs below channel 1, pixel outputs above channel 4")

    # routing layers and supply straps
    limits = open(os.path.join(ROOT, "signoff", "kuopio_nr.limits.toml")).read()
    top = re.search(r'^top_layer\s*=\s*"(\w+)"', limits, re.M)[1]
    layers = (setting("route_layer_min"), setting("route_layer_max"))
    check("signal_layers", layers == ("M2", top), f"signals on {layers[0]} to {layers[1]}, the specification's top layer {top}")
    straps, supply_pins = set(), set()
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getWireShapeType() == "STRIPE":
                    straps.add(shape.getTechLayer().getName())
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                supply_pins.update(box.getTechLayer().getName() for box in bpin.getBoxes())
    check("supply_straps", straps and straps <= {"M8", "M9"} and supply_pins == {"M9"},
          f"straps on {sorted(straps)}, supply pins on {sorted(supply_pins)}")

    # every flop a scan flop, enabled by scan_en
    flops = [inst for inst in cells if re.match(r"^(DFF|DHL|DLL|SDF)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF")]
    def from_scan_enable(net, depth=0):
        if net is None or depth > 64:
            return False
        if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
            return True
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        return any(re.match(r"^(BUF|HB)", driver.getInst().getMaster().getName()) and
                   from_scan_enable(driver.getInst().findITerm("A").getNet(), depth + 1) for driver in drivers)
    enable_nets = {}
    loose = []
    for inst in flops:
        if not inst.getMaster().getName().startswith("SDF"):
            continue
        net = inst.findITerm("SE").getNet()
        if net is not None and net.getName() not in enable_nets:
            enable_nets[net.getName()] = from_scan_enable(net)
        if net is None or not enable_nets[net.getName()] or inst.findITerm("SI").getNet() is None:
            loose.append(inst.getName())
    check("scan_flops", flops and not plain and not loose,
          f"{len(flops)} flops, {len(plain)} without scan, {len(loose)} with SE off scan_en or SI open")

    # trace the chains, on the stitched database where one is given
    # The leaf stage's clock gates and buffers stand unlegalized until the tree stage, so the
    # floorplan checks above read the placed database and only the chains read the stitched one.
    if stitched_path is None:
        check_chains(block, [inst for inst in flops if is_scan_flop(inst)])
    else:
        print(f"chain check: {stitched_path}", flush=True)
        stitched = load(stitched_path)
        check_chains(stitched, [inst for inst in stitched.getInsts() if is_scan_flop(inst)])

    # threshold voltage mix
    logic = [inst for inst in cells if not re.match(r"^(TAPCELL|TIE|FILLER|DECAP)", inst.getMaster().getName())]
    slvt = sum(1 for inst in logic if inst.getMaster().getName().endswith("_SL"))
    check("slvt_share", logic and slvt / len(logic) <= slvt_max, f"{slvt} of {len(logic)} cells SLVT ({100 * slvt / max(len(logic), 1):.1f}%, at most {100 * slvt_max:.0f}%)")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


# The output a chain bit leaves by when it enters a cell at this pin, and whether it is inverted
def passes_through(iterm):
    name = iterm.getInst().getMaster().getName()
    outputs = [pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal()]
    if len(outputs) != 1:
        return None
    if name.startswith(BUFFERS + INVERTERS):
        return outputs[0], name.startswith(INVERTERS)
    if name.startswith(LATCHES) and iterm.getMTerm().getName() == "D":
        return outputs[0], False
    return None


# Scan inputs and scan_out ports that a net reaches through buffers, inverters and latches
def scan_loads(net, pin_names=("SI",), ports=True):
    found = []
    seen = set()
    pending = [(net, 0, 0)]
    while pending:
        net, inversions, cells = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        if ports:
            for bterm in net.getBTerms():
                if bterm.getIoType() == "OUTPUT" and re.fullmatch(r"scan_out\[\d+\]", bterm.getName()):
                    found.append((bterm.getName(), None, inversions, cells))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst):
                if iterm.getMTerm().getName() in pin_names:
                    found.append((inst.getName(), inst, inversions, cells))
                continue
            step = passes_through(iterm)
            if step is not None and step[0].getNet() is not None:
                pending.append((step[0].getNet(), inversions + step[1], cells + 1))
    return found


# Follow one chain from its scan_in port, flop by flop, to the port it ends on
def trace_chain(block, index, limit):
    port = block.findBTerm(f"scan_in[{index}]")
    trace = {"flops": [], "end": None, "inversions": 0, "cells": 0, "problem": None}
    if port is None or port.getNet() is None:
        trace["problem"] = f"no net on scan_in[{index}]"
        return trace
    net, here, seen = port.getNet(), f"scan_in[{index}]", set()
    while len(trace["flops"]) <= limit:
        found = scan_loads(net)
        if len(found) != 1:
            names = ", ".join(name for name, *_ in found[:3])
            trace["problem"] = f"{here} reaches {len(found)} scan inputs{f' ({names})' if names else ''}"
            return trace
        name, inst, inversions, cells = found[0]
        trace["inversions"] += inversions
        trace["cells"] += cells
        if inst is None:
            trace["end"] = name
            return trace
        if name in seen:
            trace["problem"] = f"loop back to {name}"
            return trace
        seen.add(name)
        trace["flops"].append(name)
        trace["inversions"] += 1
        output = inst.findITerm("QN")
        if output is None or output.getNet() is None:
            trace["problem"] = f"{name} has no QN net"
            return trace
        net, here = output.getNet(), name
    trace["problem"] = f"longer than the {limit} scan flops"
    return trace


# The clock port that reaches a clock pin through buffers, inverters and clock gates
def clock_port(net, cache):
    if net is None:
        return None
    if net.getId() in cache:
        return cache[net.getId()]
    cache[net.getId()] = None
    ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    source = None
    if ports:
        source = ports[0]
    elif len(drivers) == 1:
        inst = drivers[0].getInst()
        name = inst.getMaster().getName()
        if name.startswith("ICG"):
            source = clock_port(inst.findITerm("CLK").getNet(), cache)
        elif name.startswith(BUFFERS + INVERTERS):
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
            source = clock_port(inputs[0].getNet(), cache) if len(inputs) == 1 else None
    cache[net.getId()] = source
    return source


# Read the chain file, or give the reason it cannot be used
def read_chains(path):
    keys = {"chain": int, "clock": str, "scan_in": str, "scan_out": str, "length": int,
            "scan_out_inverted": bool, "flops": list}
    try:
        with open(path) as handle:
            record = json.load(handle)
        entries = record["chains"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, f"cannot read {path}: {error}"
    if not isinstance(entries, list):
        return None, f"{path}: chains is not a list"
    chains = {}
    for position, entry in enumerate(entries):
        if not isinstance(entry, dict):
            return None, f"{path}: entry {position} is not an object"
        for key, kind in keys.items():
            if not isinstance(entry.get(key), kind) or (kind is int and isinstance(entry.get(key), bool)):
                return None, f"{path}: entry {position} has no {kind.__name__} '{key}'"
        if entry["chain"] in chains:
            return None, f"{path}: chain {entry['chain']} is listed twice"
        chains[entry["chain"]] = entry
    return chains, None


def check_chains(block, flops):
    ports = {kind: sorted(bterm.getName() for bterm in block.getBTerms()
                          if re.fullmatch(rf"{kind}\[\d+\]", bterm.getName()))
             for kind in ("scan_in", "scan_out")}

    # leave an unstitched design to the stitch stage
    tie_nets = {}
    def tied(net):
        if net is None:
            return False
        if net.getId() not in tie_nets:
            drivers = [pin for pin in net.getITerms() if pin.isOutputSignal()]
            tie_nets[net.getId()] = bool(drivers) and all(pin.getInst().getMaster().getName().startswith("TIE")
                                                          for pin in drivers)
        return tie_nets[net.getId()]
    if chains_path is None and flops and all(tied(inst.findITerm("SI").getNet()) for inst in flops):
        print(f"  chains: not stitched yet, every scan input of {len(flops)} flops is tied off", flush=True)
        return

    # trace every chain
    print(f"chain trace: {len(ports['scan_in'])} scan_in and {len(ports['scan_out'])} scan_out ports", flush=True)
    traces = [trace_chain(block, index, len(flops)) for index in range(len(CHAIN_CLOCKS))]
    broken = [f"chain {index}: {trace['problem'] or 'ends on ' + trace['end']}" for index, trace in enumerate(traces)
              if trace["problem"] or trace["end"] != f"scan_out[{index}]"]
    extra = [name for kind in ports for name in ports[kind] if int(name[len(kind) + 1:-1]) >= len(CHAIN_CLOCKS)]
    check("chain_count", not broken and not extra,
          f"{len(CHAIN_CLOCKS) - len(broken)} of {len(CHAIN_CLOCKS)} chains traced from scan_in[n] to scan_out[n], "
          f"broken {broken[:3] or 'none'}, extra ports {extra[:3] or 'none'}")
    lengths = [len(trace["flops"]) for trace in traces]
    print(f"  chains of {', '.join(map(str, lengths))} flops, {sum(trace['cells'] for trace in traces)} "
          f"buffers, inverters and latches on the links", flush=True)

    # clocks of each chain
    by_name = {inst.getName(): inst for inst in flops}
    cache = {}
    clocks = {name: clock_port(inst.findITerm("CLK").getNet(), cache) for name, inst in by_name.items()}
    mixed = []
    for index, (trace, clock) in enumerate(zip(traces, CHAIN_CLOCKS)):
        others = [name for name in trace["flops"] if clocks.get(name) != clock]
        if others:
            mixed.append(f"chain {index} {len(others)} off {clock}, first {others[0]} on {clocks.get(others[0])}")
    pixel = sum(lengths[:-1])
    check("chain_clocks", not mixed and all(lengths),
          f"chains 0 to 14 hold {pixel} clk_pix flops, chain 15 holds {lengths[-1]} clk_csr flops, "
          f"wrong {mixed[:3] or 'none'}")

    # every scan flop on exactly one chain
    owners = {}
    for index, trace in enumerate(traces):
        for name in trace["flops"]:
            owners.setdefault(name, []).append(index)
    twice = [name for name, chains in owners.items() if len(chains) > 1]
    unknown = [name for name in owners if name not in by_name]
    missing = [name for name in by_name if name not in owners]
    check("chain_cover", flops and not twice and not unknown and not missing,
          f"{len(by_name)} scan flops, {len(owners)} on chains, on none {len(missing)}"
          f"{f' (first {missing[0]})' if missing else ''}, on two {len(twice)}, not scan flops {len(unknown)}")

    # synchronizer first stages
    # Every knr_sync instance of the RTL must be found among the flops, so that a renamed
    # stage cannot pass this check by being missed.
    instances = []
    files = json.load(open(os.path.join(ROOT, "design.json")))["files"]
    for name in files:
        if name.startswith("rtl/"):
            text = open(os.path.join(ROOT, name)).read()
            instances += re.findall(r"\bknr_sync\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(\w+)\s*\(", text)
    firsts = {name: inst for name, inst in by_name.items() if re.search(r"\bsync_stage1\b", name.replace("\\", ""))}
    unfound = [instance for instance in instances
               if not any(re.search(rf"\b{instance}\W+sync_stage1\b", name.replace("\\", "")) for name in firsts)]
    complete = [index for index, trace in enumerate(traces) if trace["end"] is not None and not trace["problem"]]
    ending = [f"chain {index} on {traces[index]['flops'][-1]}" for index in complete
              if traces[index]["flops"] and traces[index]["flops"][-1] in firsts]
    check("chain_ends", instances and not unfound and not ending and len(complete) == len(traces),
          f"{len(firsts)} first stages of {len(instances)} knr_sync instances, not found {unfound or 'none'}, "
          f"chains without an end {len(traces) - len(complete)}, ending on a first stage {ending or 'none'}")

    # each first stage followed by its own second stage
    positions = {name: (index, position) for index, trace in enumerate(traces)
                 for position, name in enumerate(trace["flops"])}
    apart = []
    for name, inst in sorted(firsts.items()):
        output = inst.findITerm("QN").getNet()
        seconds = [load for load, *_ in scan_loads(output, ("D",), ports=False)] if output is not None else []
        if len(seconds) != 1:
            apart.append(f"{name} feeds {len(seconds)} flops")
            continue
        if name not in positions:
            apart.append(f"{name} on no chain")
            continue
        index, position = positions[name]
        following = traces[index]["flops"][position + 1:position + 2]
        if following != seconds:
            apart.append(f"{name} followed by {following[0] if following else 'scan_out'}")
    check("sync_order", firsts and not apart,
          f"every first stage feeds its second stage alone and precedes it on its chain, not so {apart[:3] or 'none'}")

    # the chain file against the traced chains
    if chains_path is None:
        check("chain_file", False, "the design is stitched, but no chain file was given in CHAINS")
        return
    chains, problem = read_chains(chains_path)
    differences = [problem] if problem else []
    if chains is not None:
        stray = sorted(set(chains) - set(range(len(CHAIN_CLOCKS))))
        if stray:
            differences.append(f"chains {stray} beyond the {len(CHAIN_CLOCKS)} targets")
        for index, trace in enumerate(traces):
            entry = chains.get(index)
            if entry is None:
                differences.append(f"chain {index} not in the file")
                continue
            traced = {"clock": CHAIN_CLOCKS[index], "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                      "length": len(trace["flops"]), "scan_out_inverted": trace["inversions"] % 2 == 1}
            for key, value in traced.items():
                if entry[key] != value:
                    differences.append(f"chain {index} {key} {entry[key]} in the file, {value} traced")
            if entry["flops"] != trace["flops"]:
                count = min(len(entry["flops"]), len(trace["flops"]))
                first = next((position for position in range(count)
                              if entry["flops"][position] != trace["flops"][position]), count)
                listed = entry["flops"][first] if first < len(entry["flops"]) else "the end"
                found = trace["flops"][first] if first < len(trace["flops"]) else "the end"
                differences.append(f"chain {index} flop {first} is {listed} in the file, {found} traced")
    check("chain_file", not differences,
          f"{os.path.basename(chains_path)} against the traced chains, differences {len(differences)}"
          f"{f', first {differences[:4]}' if differences else ''}")


# run every check; a crash counts as a failure
try:
    main()
except Exception as error:
    import traceback
    traceback.print_exc()
    check("run", False, f"the check stopped: {error}")
print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(1 if False in results else 0)
