# Clone register check of a database

import os
import re
import sys

import odb

database_path = os.environ.get("ODB", "build/flow/final.odb")
results = []
CLOCK_CELLS = ("BUF", "HB", "INV", "CKINV")


def check(name, passed, detail):
    results.append(bool(passed))
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def driver(net):
    pins = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()] if net is not None else []
    return pins[0] if len(pins) == 1 else None


# follow a pin up through buffers and inverters to the port or cell that drives it
# The leaf stage copies each unit's clock gate and buffers its enable, so a gate counts by the
# sources of its enable and of its own clock.
def clock_source(iterm, depth=0):
    net = iterm.getNet()
    for _ in range(64):
        if net is None or depth > 8:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        pin = driver(net)
        if pin is None:
            return None
        inst = pin.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            return ("gate", clock_source(inst.findITerm("ENA"), depth + 1), clock_source(inst.findITerm("CLK"), depth + 1))
        if not master.startswith(CLOCK_CELLS):
            return inst.getName()
        net = inst.findITerm("A").getNet()
    return None


def main():
    print(f"clone check: {database_path}", flush=True)
    if not os.path.isfile(database_path):
        check("load", False, f"no database {database_path}")
        return
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()

    clones = [inst for inst in block.getInsts() if re.search(r"_clone\d+$", inst.getName())]
    check("found", clones, f"{len(clones)} clone registers")
    missing, masters, data, clocks, enables = [], [], [], [], []
    for clone in clones:
        name = clone.getName()
        original = block.findInst(re.sub(r"_clone\d+$", "", name))
        if original is None:
            missing.append(name)
            continue
        if clone.getMaster().getName() != original.getMaster().getName():
            masters.append(name)
        pins = {pin: (clone.findITerm(pin), original.findITerm(pin)) for pin in ("D", "CLK", "SE")}
        if any(a is None or b is None for a, b in pins.values()):
            masters.append(name)
            continue
        clone_d, original_d = pins["D"]
        if clone_d.getNet() is None or original_d.getNet() is None or clone_d.getNet().getId() != original_d.getNet().getId():
            data.append(name)
        source = clock_source(pins["CLK"][0])
        if source is None or source != clock_source(pins["CLK"][1]):
            clocks.append(name)
        if clock_source(pins["SE"][0]) != clock_source(pins["SE"][1]):
            enables.append(name)

    # every clone samples its original's data on the same clock
    check("originals", not missing, f"clones without an original: {missing[:4] or 'none'}")
    check("masters", not masters, f"clones of another cell: {masters[:4] or 'none'}")
    check("data", not data, f"clones whose D is not the original's D net: {data[:4] or 'none'}")
    check("clocks", not clocks, f"clones clocked from another gate or root: {clocks[:4] or 'none'}")
    check("scan_enable", not enables, f"clones with another scan enable source: {enables[:4] or 'none'}")


try:
    main()
except Exception as error:
    import traceback
    traceback.print_exc()
    check("run", False, f"the check stopped: {error}")
print(f"{results.count(True)} passed, {results.count(False)} failed")
sys.exit(1 if False in results else 0)
