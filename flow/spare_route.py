# Scratch routing session of a spare cell ECO, run by openroad -python
#
# The router rips up and moves wires next to the ones that it routes, whatever their wire type or dont_touch flag.
# This session therefore reads the start DEF, makes the mapping's connections, turns every other routed net into
# special wiring with the same shapes, which the router only avoids, and routes the changed nets on Metal2 to Metal4
# alone. A changed net that reaches up through Via4 keeps its wires from Metal4 up where they are, held as the
# special wiring of a scratch net, so that no mask from Via4 up changes: its new route below avoids them, and the
# stage adds them back to the net, where they are left without a pin. Its DEF is scratch: the stage copies the
# changed nets' entries from it into the start DEF and reads nothing else of it.
#
# Inputs (environment): LEVEL, STAGE_DIR, ECO_START_DEF, ECO_MAPPING, ECO_NETS (the mapping step's list of changed
# nets), ECO_SCRATCH_DEF and ECO_UPPER (outputs: the scratch DEF, and the nets whose upper wires stay).

import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow")
from spare_mapping import UPPER_LAYERS, UPPER_VIAS, apply, check, fail, read_mapping  # noqa: E402

TOP_LAYER = "Metal4"
BOTTOM_LAYER = "Metal2"

start_def = os.environ["ECO_START_DEF"]
scratch_def = os.environ["ECO_SCRATCH_DEF"]
stage_dir = os.environ["STAGE_DIR"]

tech = Tech()
design = Design(tech)


def tcl(command):
    """Run a Tcl command of the session, failing on its error."""
    if design.evalTclString(f"catch {{{command}}} eco_result") != "0":
        fail(f"{command}: {design.evalTclString('set eco_result')}")
    return design.evalTclString("set eco_result")


tcl("source flow/common.tcl")
tcl("read_abstracts")
tcl(f"read_def {start_def}")
block = design.getBlock()
if block is None:
    fail(f"no block read from {start_def}")

# Make the mapping's connections, after checking them on the start
connections = read_mapping(os.environ["ECO_MAPPING"])
changed, _, _ = check(block, connections, start_def)
with open(os.environ["ECO_NETS"]) as listing:
    listed = {line.strip() for line in listing if line.strip()}
if listed != set(changed):
    fail(f"the mapping changes {sorted(changed)}, the mapping step listed {sorted(listed)}")



# Shapes of a net's wire, each as its layer or via and its box
def wire_shapes(net):
    found = set()
    if net.getWire() is None:
        return found
    iterator = odb.dbWirePathItr()
    iterator.begin(net.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                found.add((via.getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            else:
                found.add((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return found


path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
start_shapes = set()
for net in block.getNets():
    start_shapes |= wire_shapes(net)
apply(block, odb, connections)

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
            rects.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

# Wires of a net as special wiring of a net, the same or another
def hold(source, target, upper=False):
    swire = odb.dbSWire_create(target, "ROUTED")
    count = 0
    iterator = odb.dbWirePathItr()
    iterator.begin(source.getWire())
    while iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            shape = path_shape.shape
            if upper and not is_upper(shape):
                continue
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
            count += 1
    for layer, x1, y1, x2, y2 in rects.get(source.getName(), []):
        if upper and layer not in UPPER_LAYERS:
            continue
        odb.dbSBox_create(swire, tech.getDB().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
        count += 1
    odb.dbWire_destroy(source.getWire())
    return count


# A wire from Metal4 up, or a via from Via4 up
def is_upper(shape):
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        return via.getName().startswith(UPPER_VIAS)
    return shape.getTechLayer().getName() in UPPER_LAYERS


# Hold every other routed signal net: its wires and vias become special wiring of the same net
held = 0
shapes = 0
for net in block.getNets():
    if net.getWire() is None or net.getName() in changed:
        continue
    if net.isSpecial():
        fail(f"special net {net.getName()} also has regular wiring")
    shapes += hold(net, net)
    net.setSpecial()
    held += 1
print(f"spare_route: {held} nets held as special wiring, {shapes} shapes")

# Upper wires of each changed net that reaches through Via4, held on a scratch net of their own
upper = []
for name in sorted(changed):
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        continue
    iterator = odb.dbWirePathItr()
    iterator.begin(wire)
    reaches = False
    while not reaches and iterator.getNextPath(path):
        while iterator.getNextShape(path_shape):
            if path_shape.shape.isVia() and is_upper(path_shape.shape):
                reaches = True
                break
    if not reaches:
        continue
    holder = odb.dbNet_create(block, f"scratch_upper_{len(upper)}")
    count = hold(net, holder, upper=True)
    holder.setSpecial()
    upper.append(name)
    print(f"spare_route: {name} keeps {count} shapes from Metal4 up on {holder.getName()}")

# Unroute the changed nets, the old wire to a pin that left included, and route them again below Via4
for name in sorted(changed):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
tcl(f"set_routing_layers -signal {BOTTOM_LAYER}-{TOP_LAYER}")
tcl(f"global_route -congestion_report_file {stage_dir}/scratch_congestion.rpt -verbose")
tcl("utl::teeStringBegin")
# Stop after 16 iterations: what the router still finds by then has stayed put since the first few
tcl(f"detailed_route -output_drc {stage_dir}/scratch_drc.rpt -verbose 1 -droute_end_iter 16")
messages = tcl("utl::teeStringEnd")
counts = re.findall(r"Number of violations = (\d+)", messages or "")
if not counts:
    fail("no violation count in the detailed router's output")

# Accept a violation only where the changed net's shapes repeat the start's, which release 2.0's router and sign-off
# passed: the router judges a held net's special wiring by other spacing rules than its regular wiring had, and finds
# violations between wires that the start already held side by side. Sign-off's DRC then runs on the whole layout.
with open(f"{stage_dir}/scratch_drc.rpt") as report:
    text = report.read()
violations = re.findall(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*"
                        r"\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)", text)
if len(violations) != int(counts[-1]):
    fail(f"{len(violations)} violations read from {stage_dir}/scratch_drc.rpt, the router counted {counts[-1]}")
margin = 300
accepted = []
for kind, sources, x1, y1, x2, y2, layer in violations:
    nets = [source[4:] for source in sources.split() if source.startswith("net:")]
    box = [int(round(float(value) * 1000)) for value in (x1, y1, x2, y2)]
    ours = [name for name in nets if name in changed]
    if kind.strip() != "Metal Spacing" or len(nets) != 2 or len(ours) != 1:
        fail(f"{kind.strip()} between {', '.join(nets)} at {x1}, {y1} on {layer}, see {stage_dir}/scratch_drc.rpt")
    near = [shape for shape in wire_shapes(block.findNet(ours[0]))
            if shape[1] < box[2] + margin and shape[3] > box[0] - margin and shape[2] < box[3] + margin and
            shape[4] > box[1] - margin]
    new = [shape for shape in near if shape not in start_shapes]
    if not near or new:
        fail(f"{kind.strip()} between {', '.join(nets)} at {x1}, {y1} on {layer}, where {ours[0]} has "
             f"{len(new)} shapes that the start did not have")
    accepted.append(f"{kind.strip()} between {' and '.join(nets)} at ({x1}, {y1}) on {layer}: the {len(near)} "
                    f"shapes of {ours[0]} there are the start's")
for line in accepted:
    print(f"spare_route: accepted {line}")
for name in sorted(changed):
    net = block.findNet(name)
    loads = sum(1 for term in net.getITerms() if not term.isOutputSignal()) + len(net.getBTerms())
    if net.getWire() is None:
        if loads == 0:
            print(f"spare_route: {name} drives no pin and has no wire")
            continue
        fail(f"{name} was not routed")
    print(f"spare_route: {name} routed, {net.getWire().getLength() / 1000:.2f} um, {loads} loads")
tcl(f"write_def {scratch_def}")
print(f"spare_route: scratch DEF {scratch_def}")
with open(os.environ["ECO_UPPER"], "w") as listing:
    listing.writelines(f"{name}\n" for name in upper)
