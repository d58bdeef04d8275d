# Scan chain stitching

import json
import os
import sys

import odb
from openroad import Design, Tech

PIXEL_CHAINS = 15
CSR_CHAIN = 15
FOLLOWED = ("BUF", "HB", "ICG")
PORT_BUFFER = "BUFx2_ASAP7_75t_L"

stage_dir = os.environ["STAGE_DIR"]
source_name, target_name = sys.argv[1:3] if len(sys.argv) > 2 else ("9_leaves.odb", "9_stitched.odb")
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(stage_dir, source_name))
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"stitch: {message}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDF")


# find each flop's clock through buffers and clock gates
def clock_flops(net, found, seen):
    if net.getId() in seen:
        return
    seen.add(net.getId())
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if master.isBlock():
            continue
        if is_scan_flop(inst):
            if iterm.getMTerm().getName() == "CLK":
                found.append(inst)
            continue
        if not master.getName().startswith(FOLLOWED):
            fail(f"clock reaches {inst.getName()} ({master.getName()}), which the stitcher cannot follow")
        for output in inst.getITerms():
            if output.isOutputSignal() and output.getNet() is not None:
                clock_flops(output.getNet(), found, seen)


domains = {}
for clock in ("clk_pix", "clk_csr"):
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        fail(f"no clock port {clock}")
    found = []
    clock_flops(port.getNet(), found, set())
    for inst in found:
        if inst.getName() in domains:
            fail(f"{inst.getName()} is clocked by both clocks")
        domains[inst.getName()] = clock
flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
orphans = [inst.getName() for inst in flops if inst.getName() not in domains]
if orphans:
    fail(f"{len(orphans)} scan flops reached by no clock port, first {orphans[:5]}")
print(f"stitch: {len(flops)} scan flops, "
      + ", ".join(f"{sum(1 for c in domains.values() if c == clock)} on {clock}" for clock in ("clk_pix", "clk_csr")))


# loads of a net, through buffers and inverters
def flop_loads(net, depth=0):
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        name = inst.getMaster().getName()
        if is_scan_flop(inst):
            if iterm.getMTerm().getName() == "D":
                loads.append(inst)
        elif name.startswith(("BUF", "INV")) and depth < 4:
            output = inst.findITerm("Y")
            if output.getNet() is not None:
                loads += flop_loads(output.getNet(), depth + 1)
    return loads


# pair each synchronizer's first stage with its second
# A first stage is always followed by its own second stage, so that no chain ends on it
# and it feeds no other flop.
second_of = {}
for inst in flops:
    if "sync_stage1" not in inst.getName():
        continue
    output = inst.findITerm("QN").getNet()
    seconds = flop_loads(output) if output is not None else []
    if len(seconds) != 1:
        fail(f"synchronizer stage {inst.getName()} feeds {len(seconds)} flops, expected its second stage only")
    if domains[seconds[0].getName()] != domains[inst.getName()]:
        fail(f"synchronizer {inst.getName()} changes clock")
    second_of[inst.getName()] = seconds[0]
if not second_of:
    fail("no synchronizer first stages (sync_stage1) found")
paired = {second.getName() for second in second_of.values()}
print(f"stitch: {len(second_of)} synchronizers kept in stage order")

# group flops into units that stay together
units = {"clk_pix": [], "clk_csr": []}
for inst in flops:
    if inst.getName() in paired:
        continue
    members = [inst]
    if inst.getName() in second_of:
        members.append(second_of[inst.getName()])
    x, y = centre(inst)
    units[domains[inst.getName()]].append((x, y, members))


# gather the units of each clock leaf
# A link between flops of one leaf driver sees almost no clock skew, and one between two leaves
# up to 50 ps, which missed hold on 814 links before repair in run r13, none of them within a leaf.
# A chain therefore takes each leaf's flops in a row and changes leaf once per leaf.
def leaf_groups(items):
    leaves = {}
    for item in items:
        net = item[2][0].findITerm("CLK").getNet()
        leaves.setdefault(net.getName(), []).append(item)
    groups = []
    for name in sorted(leaves):
        members = leaves[name]
        x = sum(item[0] for item in members) / len(members)
        y = sum(item[1] for item in members) / len(members)
        groups.append((x, y, [flop for item in members for flop in item[2]], members))
    return groups


def split_by_count(items, parts, key):
    items = sorted(items, key=key)
    total = sum(len(item[2]) for item in items)
    groups = [[] for _ in range(parts)]
    running = 0
    for item in items:
        index = min(parts - 1, int(running * parts / total))
        groups[index].append(item)
        running += len(item[2])
    return groups


# serpentine through columns as wide as the strip is tall
def serpentine(items, westward):
    if not items:
        return []
    ys = [item[1] for item in items]
    width = max(2.0, max(ys) - min(ys))
    columns = {}
    for item in items:
        columns.setdefault(int(item[0] // width), []).append(item)
    order = []
    for step, column in enumerate(sorted(columns, reverse=westward)):
        order += sorted(columns[column], key=lambda item: item[1], reverse=bool(step % 2))
    return order


# go west along the upper half of a band and come back east along the lower half
def hairpin(items):
    upper, lower = split_by_count(items, 2, key=lambda item: -item[1])
    return serpentine(upper, westward=True) + serpentine(lower, westward=False)


# Walk a leaf's units from the one nearest the last point, always to the nearest unit left
def walk(members, point):
    left = list(members)
    order = []
    while left:
        nearest = min(left, key=lambda item: (abs(item[0] - point[0]) + abs(item[1] - point[1]), item[2][0].getName()))
        left.remove(nearest)
        order.append(nearest)
        point = (nearest[0], nearest[1])
    return order


def chain_order(band):
    order = []
    point = None
    for group in hairpin(band):
        members = walk(group[3], point if point is not None else (group[0], group[1]))
        order += [flop for item in members for flop in item[2]]
        point = (members[-1][0], members[-1][1])
    return order


chains = [(index, "clk_pix", band) for index, band in
          enumerate(split_by_count(leaf_groups(units["clk_pix"]), PIXEL_CHAINS, key=lambda item: item[1]))]
chains.append((CSR_CHAIN, "clk_csr", leaf_groups(units["clk_csr"])))

# release the scan inputs from their tie
tie_net = block.findNet("scan_tie_lo")
if tie_net is None:
    fail("no net scan_tie_lo")
tie_net.setDoNotTouch(False)


def port_net(name):
    port = block.findBTerm(name)
    if port is None or port.getNet() is None:
        fail(f"no port {name}")
    return port.getNet()


# Give a scan input its port buffer, placed at the pin, and return the buffered net
def input_net(name):
    net = port_net(name)
    if [iterm for iterm in net.getITerms() if iterm.isInputSignal()]:
        fail(f"{name} already has loads")
    buffer_name = "input_" + name.replace("[", "_").replace("]", "")
    buffer = odb.dbInst_create(block, block.getDataBase().findMaster(PORT_BUFFER), buffer_name)
    pin = block.findBTerm(name).getBBox()
    core = block.getCoreArea()
    x = min(max(pin.xMin(), core.xMin()), core.xMax() - buffer.getMaster().getWidth())
    y = min(max(pin.yMin(), core.yMin()), core.yMax() - buffer.getMaster().getHeight())
    buffer.setLocation(x, y)
    buffer.setPlacementStatus("PLACED")
    buffered = odb.dbNet_create(block, f"{buffer_name}_net")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(buffered)
    return buffered


def output_net(inst, index):
    pin = inst.findITerm("QN")
    if pin.getNet() is None:
        net = odb.dbNet_create(block, f"scan_link_{index}_{inst.getName()}")
        pin.connect(net)
    return pin.getNet()


# Put an output buffer between a port and the tie that drives it
# Placement removes the synthesis buffers, and the port buffering passes over a tied output.
def port_buffer(net, tie_pin):
    port = list(net.getBTerms())[0].getName()
    name = "output_" + port.replace("[", "_").replace("]", "")
    buffer = odb.dbInst_create(block, block.getDataBase().findMaster(PORT_BUFFER), name)
    buffer.setLocation(*tie_pin.getInst().getLocation())
    buffer.setPlacementStatus("PLACED")
    tie_net = odb.dbNet_create(block, f"{name}_tie")
    tie_pin.disconnect()
    tie_pin.connect(tie_net)
    buffer.findITerm("A").connect(tie_net)
    buffer.findITerm("Y").connect(net)
    return buffer.findITerm("A")


# find the tie behind an output port, through its buffers
def tied_buffer_input(net):
    for _ in range(4):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        if inst.getMaster().getName().startswith("TIELO") and list(net.getBTerms()):
            return port_buffer(net, drivers[0])
        if not inst.getMaster().getName().startswith("BUF"):
            return None
        source = inst.findITerm("A")
        source_drivers = [iterm for iterm in source.getNet().getITerms() if iterm.isOutputSignal()]
        if source_drivers and source_drivers[0].getInst().getMaster().getName().startswith("TIELO"):
            return source
        net = source.getNet()
    return None


# stitch
record = []
removed_ties = 0
for index, clock, band in chains:
    order = chain_order(band)
    if not order:
        fail(f"chain {index} is empty")
    if order[-1].getName() in second_of:
        fail(f"chain {index} ends on synchronizer stage {order[-1].getName()}")
    previous = input_net(f"scan_in[{index}]")
    for position, inst in enumerate(order):
        pin = inst.findITerm("SI")
        if pin.getNet() is None or pin.getNet().getId() != tie_net.getId():
            fail(f"{inst.getName()}/SI is not on scan_tie_lo")
        pin.disconnect()
        pin.connect(previous)
        previous = output_net(inst, index)
    # the RTL drives scan_out from a tie through a buffer, which now takes the chain
    buffer_input = tied_buffer_input(port_net(f"scan_out[{index}]"))
    if buffer_input is None:
        fail(f"scan_out[{index}] is not driven from a tie through a buffer")
    tie_source = buffer_input.getNet()
    buffer_input.disconnect()
    buffer_input.connect(previous)
    if not [iterm for iterm in tie_source.getITerms() if iterm.isInputSignal()] and not list(tie_source.getBTerms()):
        for iterm in list(tie_source.getITerms()):
            odb.dbInst_destroy(iterm.getInst())
        odb.dbNet_destroy(tie_source)
        removed_ties += 1
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(map(centre, order), map(centre, order[1:])))
    inverted = len(order) % 2 == 1
    print(f"stitch: chain {index:2d} {clock} {len(order):5d} flops, {length / 1000:.2f} mm flop to flop, "
          f"scan_out {'inverted' if inverted else 'true'}")
    record.append({"chain": index, "clock": clock, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]",
                   "length": len(order), "inversions": len(order), "scan_out_inverted": inverted,
                   "flops": [inst.getName() for inst in order]})

# every flop must be on a chain
stitched = sum(entry["length"] for entry in record)
if stitched != len(flops):
    fail(f"{stitched} flops stitched of {len(flops)}")
loads = [iterm for iterm in tie_net.getITerms() if iterm.isInputSignal()]
if loads:
    fail(f"{len(loads)} pins still on scan_tie_lo")
for iterm in list(tie_net.getITerms()):
    odb.dbInst_destroy(iterm.getInst())
odb.dbNet_destroy(tie_net)
print(f"stitch: scan_tie_lo and {removed_ties} scan_out ties removed")

# Each SDFHx1 passes its state on through QN, so every stage inverts: a chain of odd length
# shifts out the complement of what it was loaded with.
with open(os.path.join(stage_dir, "scan_chains.json"), "w") as handle:
    json.dump({"cell_output": "QN", "chains": record}, handle, indent=1)
print(f"saved {os.path.join(stage_dir, 'scan_chains.json')}")

design.writeDb(os.path.join(stage_dir, target_name))
print(f"saved {os.path.join(stage_dir, target_name)}")
