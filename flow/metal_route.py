# Scratch routing session of the metal ECO of release 1.2, run by openroad -python
#
# The router rips up and moves wires next to the ones that it routes, whatever their wire type or dont_touch flag.
# This session therefore reads release 1.1's DEF (its database read back crashes the conversion), reconnects the tie
# pins, turns every other routed net into special wiring with the same shapes, which the router only avoids, and
# routes the two tie nets on Metal2 to Metal4 alone. Its DEF is scratch: the stage copies the tie nets' new wiring from
# it into release 1.1's DEF and reads nothing else of it.
#
# Inputs (environment): LEVEL, STAGE_DIR, ECO_START_DEF, ECO_REVISION (the byte that the patched RTL gives),
# ECO_SCRATCH_DEF (output). The tie cells and the eight data multiplexers are release 1.1's, by name.

import os
import re
import sys

import odb
from openroad import Design, Tech

TIE_HIGH_NET = "revision_high"
TIE_LOW_NET = "revision_low"
DATA_MUX = "revision_data_{}"
DATA_PIN = "A1"
TOP_LAYER = "Metal4"
BOTTOM_LAYER = "Metal2"


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


start_def = os.environ["ECO_START_DEF"]
scratch_def = os.environ["ECO_SCRATCH_DEF"]
stage_dir = os.environ["STAGE_DIR"]
revision = int(os.environ["ECO_REVISION"], 0)

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
tcl("source flow/common.tcl")
tcl("read_abstracts")
tcl(f"read_def {start_def}")
block = design.getBlock()
if block is None:
    fail(f"no block read from {start_def}")

# Reconnect each data multiplexer's tie input to the level that the revision byte gives its bit
high = block.findNet(TIE_HIGH_NET)
low = block.findNet(TIE_LOW_NET)
if high is None or low is None:
    fail(f"{start_def} lacks the tie nets {TIE_HIGH_NET} and {TIE_LOW_NET}")
reconnected = []
for bit in range(8):
    mux = block.findInst(DATA_MUX.format(bit))
    if mux is None:
        fail(f"{start_def} lacks {DATA_MUX.format(bit)}")
    pin = mux.findITerm(DATA_PIN)
    want = high if (revision >> bit) & 1 else low
    have = pin.getNet()
    if have is None or have.getName() not in (TIE_HIGH_NET, TIE_LOW_NET):
        fail(f"{mux.getName()}/{DATA_PIN} is not on a tie net")
    if have.getName() != want.getName():
        pin.disconnect()
        pin.connect(want)
        reconnected.append((mux.getName(), have.getName(), want.getName()))
        print(f"metal_route: {mux.getName()}/{DATA_PIN} moved from {have.getName()} to {want.getName()}")
if not reconnected:
    fail(f"every tie input already gives 0x{revision:02X}: nothing to change")
changed = {TIE_HIGH_NET, TIE_LOW_NET}

# Patch rectangles of each net, which the wire path iterator leaves out, from the DEF's text
rect_pattern = re.compile(
    r"(?:ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
rects = {}
with open(start_def) as source:
    in_nets = False
    name = None
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        if line.startswith("    - "):
            name = line.split()[1]
        for match in rect_pattern.finditer(line):
            layer, x, y, x1, y1, x2, y2 = match.groups()
            x, y = int(x), int(y)
            rects.setdefault(name.replace("\\", ""), []).append(
                (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

# Hold every other routed signal net: its wires and vias become special wiring of the same net
held = 0
shapes = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getName() in changed:
        continue
    if net.isSpecial():
        fail(f"special net {net.getName()} also has regular wiring")
    swire = odb.dbSWire_create(net, "ROUTED")
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                point = path_shape.point
                if via is not None:
                    odb.dbSBox_create(swire, via, point.getX(), point.getY(), "NONE")
                else:
                    odb.dbSBox_create(swire, shape.getVia(), point.getX(), point.getY(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    for layer, x1, y1, x2, y2 in rects.get(net.getName().replace("\\", ""), []):
        odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"metal_route: {held} nets held as special wiring, {shapes} shapes")

# Unroute the tie nets and route them again below Metal5
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl(f"set_routing_layers -signal {BOTTOM_LAYER}-{TOP_LAYER}")
tcl(f"global_route -congestion_report_file {stage_dir}/scratch_congestion.rpt -verbose")
tcl("utl::teeStringBegin")
tcl(f"detailed_route -output_drc {stage_dir}/scratch_drc.rpt -verbose 1")
messages = tcl("utl::teeStringEnd")
counts = re.findall(r"Number of violations = (\d+)", messages or "")
if not counts:
    fail("no violation count in the detailed router's output")
if int(counts[-1]) != 0:
    fail(f"the tie nets' routes have {counts[-1]} violations, see {stage_dir}/scratch_drc.rpt")
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is None:
        fail(f"{name} was not routed")
    print(f"metal_route: {name} routed, {net.getWire().getLength() / 1000:.2f} um")
tcl(f"write_def {scratch_def}")
print(f"metal_route: scratch DEF {scratch_def}")
