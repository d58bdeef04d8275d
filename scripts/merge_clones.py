# Copy of a database with every clone register merged back into its original
#
# Run by hand, outside the flow and CI, to give the sign-off's rtl check a netlist without clones:
#   ODB=build/flow/final.odb OUT=/some/folder/final_merged.odb openroad -no_init -python -exit scripts/merge_clones.py
# Each clone's loads move to its original's output and the clone is removed; nothing else changes,
# so the copy is not a layout (its wires still run to the clones' places). The clone stage names a
# copy ORIGINAL_cloneN.

import os
import re
import sys

import odb
from openroad import Design, Tech

source = os.environ.get("ODB", "build/flow/final.odb")
target = os.environ.get("OUT")
if not target:
    print("FAIL: OUT names no database to write")
    sys.exit(1)
if os.path.abspath(target) == os.path.abspath(source):
    print("FAIL: OUT must differ from ODB")
    sys.exit(1)
if not os.path.exists(source):
    print(f"FAIL: no database {source}")
    sys.exit(1)

tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
merged = 0
for inst in list(block.getInsts()):
    name = inst.getName()
    found = re.fullmatch(r"(.*)_clone\d+", name)
    if not found:
        continue
    original = block.findInst(found.group(1))
    if original is None:
        print(f"FAIL: clone {name} has no original")
        sys.exit(1)
    clone_net = inst.findITerm("QN").getNet()
    original_net = original.findITerm("QN").getNet()
    if clone_net.getBTerms():
        print(f"FAIL: clone {name} drives a port")
        sys.exit(1)
    for iterm in list(clone_net.getITerms()):
        if iterm.getInst().getId() == inst.getId():
            continue
        iterm.disconnect()
        iterm.connect(original_net)
    odb.dbInst_destroy(inst)
    odb.dbNet_destroy(clone_net)
    merged += 1
if merged == 0:
    print(f"FAIL: {source} has no clone")
    sys.exit(1)
design.writeDb(target)
print(f"merged {merged} clones into their originals, wrote {target}")
