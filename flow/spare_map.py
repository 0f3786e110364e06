# Spare cell mapping of a metal-only ECO, checked on its start database, run by openroad -python
#
# Reads the mapping (INSTANCE PIN NET a line, eco_* naming a new net) and the start database, and fails unless every
# instance, pin and existing net is found, every spare input still sits on its group's tie net and every spare output
# is free. Writes the mapping table (each spare cell's group, place, pins and nets, and the distance to the nearest
# pin of each existing net that it joins) and the list of nets whose pin list changes, which the ECO routes again and
# which the level's nets_rerouted goal must equal.
#
# Inputs (environment): ECO_START_DB, ECO_MAPPING, ECO_GOALS (the level's sign-off configuration), ECO_REPORT,
# ECO_NETS (outputs).

import os
import sys
import tomllib

import odb
from openroad import Design, Tech

sys.path.insert(0, "flow")
from spare_mapping import SPARE, check, fail, read_mapping  # noqa: E402


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2000.0, (box.yMin() + box.yMax()) / 2000.0)


def covering_nets(block, boxes, skip):
    """Nets outside skip whose Metal2 wiring overlaps any of the boxes (name -> box)."""
    covered = {}
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getName() in skip:
            continue
        iterator = odb.dbWirePathItr()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(shape):
                box = shape.shape
                if box.isVia() or box.getTechLayer().getName() != "Metal2":
                    continue
                for name, pin in boxes.items():
                    if box.xMin() < pin.xMax() and box.xMax() > pin.xMin() and box.yMin() < pin.yMax() and \
                            box.yMax() > pin.yMin():
                        covered.setdefault(name, set()).add(net.getName())
    return covered


def nets_rerouted_goal(path):
    with open(path, "rb") as source:
        config = tomllib.load(source)
    goals = [goal for goal in config.get("goal", []) if goal.get("figure") == "nets_rerouted"]
    if len(goals) != 1 or "max" not in goals[0]:
        fail(f"{path} has no single nets_rerouted goal with a max")
    return goals[0]["max"]


def main():
    start = os.environ["ECO_START_DB"]
    mapping = os.environ["ECO_MAPPING"]
    connections = read_mapping(mapping)

    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {start}")
    block = design.getBlock()
    if block is None:
        fail(f"no block in {start}")

    changed, spares, new_nets = check(block, connections, start)

    # No held net's Metal2 over a used spare output, which the 2.0 routes never had to reach
    outputs = {}
    for inst_name, pins in spares.items():
        for pin_name, _ in pins:
            term = block.findInst(inst_name).findITerm(pin_name)
            if term.isOutputSignal():
                outputs[f"{inst_name}/{pin_name}"] = term.getBBox()
    covered = covering_nets(block, outputs, set(changed))
    for pin, nets in sorted(covered.items()):
        print(f"spare_map: {pin} lies under Metal2 of {', '.join(sorted(nets))}")
    if covered:
        fail(f"{len(covered)} spare outputs lie under held Metal2, which the router cannot reach past")

    # Mapping table
    lines = [f"Mapping {mapping} on {start}", "",
             "| group | spare cell | master | place (um) | pin | net | nearest other pin of the net | distance (um) |",
             "|---|---|---|---|---|---|---|---|"]
    for inst_name in sorted(spares, key=lambda name: [int(part) for part in name.split("_")[1:]]):
        inst = block.findInst(inst_name)
        x, y = center(inst)
        for pin_name, net_name in spares[inst_name]:
            nearest = "new net"
            distance = ""
            net = block.findNet(net_name)
            if net is not None:
                best = None
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst.getName() == inst_name:
                        continue
                    ox, oy = center(other_inst)
                    reach = abs(ox - x) + abs(oy - y)
                    if best is None or reach < best[0]:
                        best = (reach, f"{other_inst.getName()}/{other.getMTerm().getName()}")
                if best is None:
                    fail(f"{net_name} has no pin besides {inst_name}")
                nearest = best[1]
                distance = f"{best[0]:.1f}"
            lines.append(f"| {SPARE.match(inst_name).group(1)} | {inst_name} | {inst.getMaster().getName()} | "
                         f"{x:.2f}, {y:.2f} | {pin_name} | {net_name} | {nearest} | {distance} |")
    lines.append("")
    others = [(inst, pin, net) for inst, pin, net in connections if not SPARE.match(inst)]
    if others:
        lines += ["| pin that moves | from net | to net |", "|---|---|---|"]
        for inst_name, pin_name, net_name in others:
            old = block.findInst(inst_name).findITerm(pin_name).getNet().getName()
            lines.append(f"| {inst_name}/{pin_name} | {old} | {net_name} |")
        lines.append("")

    # Spare cells left in each group once the mapping is made
    groups = {}
    for inst in block.getInsts():
        found = SPARE.match(inst.getName())
        if found:
            groups.setdefault(int(found.group(1)), []).append(inst)
    lines += ["Spare cells left after the mapping, by group", "",
              "| group | place (um) | left | used |", "|---|---|---|---|"]
    for group in sorted(groups):
        cells = sorted(groups[group], key=lambda inst: int(inst.getName().rsplit("_", 1)[1]))
        left = {}
        for inst in cells:
            if inst.getName() not in spares:
                master = inst.getMaster().getName().replace("sg13g2_", "")
                left[master] = left.get(master, 0) + 1
        x, y = center(cells[0])
        used = ", ".join(inst.getName() for inst in cells if inst.getName() in spares)
        lines.append(f"| {group} | {x:.0f}, {y:.0f} | {', '.join(f'{count} {master}' for master, count in left.items())} "
                     f"| {used} |")
    lines.append("")

    # Nets whose pin list changes
    lines += [f"Nets whose pin list changes: {len(changed)}", "", "| net | change |", "|---|---|"]
    for net_name in sorted(changed):
        lines.append(f"| {net_name} | {', '.join(sorted(changed[net_name]))} |")
    goal = nets_rerouted_goal(os.environ["ECO_GOALS"])
    lines += ["", f"nets_rerouted goal in {os.environ['ECO_GOALS']}: {goal}"]
    with open(os.environ["ECO_REPORT"], "w") as report:
        report.write("\n".join(lines) + "\n")
    with open(os.environ["ECO_NETS"], "w") as listing:
        listing.write("\n".join(sorted(changed)) + "\n")
    print("\n".join(lines))
    if goal != len(changed):
        fail(f"the nets_rerouted goal ({goal}) is not the {len(changed)} nets that the mapping changes")
    print(f"spare_map: {len(spares)} spare cells, {len(new_nets)} new nets, {len(changed)} nets change")


main()
