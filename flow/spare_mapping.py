# Spare cell mapping of a metal-only ECO: reading, checking and applying it

import re
import sys

NEW_NET = re.compile(r"^eco_\w+$")
SPARE = re.compile(r"^spare_(\d+)_\d+$")
TIE_NET = re.compile(r"^spare_(\d+)_tie_low_\d+_net$")

# Wires from Metal4 up and vias from Via4 up, which a changed net keeps where it has them
UPPER_LAYERS = ("Metal4", "Metal5", "TopMetal1", "TopMetal2")
UPPER_VIAS = ("Via4", "TopVia1", "TopVia2", "via4", "via5", "via6")


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def read_mapping(path):
    """Connections of the mapping file, as (instance, pin, net)."""
    connections = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: expected INSTANCE PIN NET, found: {text}")
            connections.append(tuple(fields))
    if not connections:
        fail(f"{path} holds no connection")
    return connections


def check(block, connections, where):
    """Check the connections against the block before any change, and return the nets whose pin list changes
    (name -> changes), the spare cells used (name -> [(pin, net)]) and the new nets (name -> pins)."""
    changed = {}
    spares = {}
    new_nets = {}
    for inst_name, pin_name, net_name in connections:
        inst = block.findInst(inst_name)
        if inst is None:
            fail(f"no instance {inst_name} in {where}")
        term = inst.findITerm(pin_name)
        if term is None:
            fail(f"{inst_name} ({inst.getMaster().getName()}) has no pin {pin_name}")
        old = term.getNet()
        spare = SPARE.match(inst_name)
        if spare:
            spares.setdefault(inst_name, []).append((pin_name, net_name))
            if term.isOutputSignal():
                if old is not None:
                    fail(f"spare output {inst_name}/{pin_name} already drives {old.getName()}")
            else:
                tie = TIE_NET.match(old.getName()) if old is not None else None
                if tie is None or tie.group(1) != spare.group(1):
                    fail(f"spare input {inst_name}/{pin_name} is not on its group's tie net")
        elif old is None:
            fail(f"{inst_name}/{pin_name} is on no net")
        if old is not None:
            changed.setdefault(old.getName(), set()).add(f"loses {inst_name}/{pin_name}")
        if NEW_NET.match(net_name):
            if block.findNet(net_name) is not None:
                fail(f"new net {net_name} already exists in {where}")
            new_nets.setdefault(net_name, []).append(term)
            changed.setdefault(net_name, set()).add("new")
        else:
            if block.findNet(net_name) is None:
                fail(f"no net {net_name} in {where}")
            changed.setdefault(net_name, set()).add(f"gains {inst_name}/{pin_name}")

    # One driver and at least one load on each new net
    for net_name, terms in new_nets.items():
        drivers = sum(1 for term in terms if term.isOutputSignal())
        if drivers != 1 or len(terms) < 2:
            fail(f"new net {net_name} has {drivers} drivers and {len(terms) - drivers} loads")

    # No input of a used spare cell left on its tie net
    for inst_name, pins in spares.items():
        mapped = {pin for pin, _ in pins}
        for term in block.findInst(inst_name).getITerms():
            if term.isInputSignal() and term.getMTerm().getName() not in mapped:
                fail(f"input {inst_name}/{term.getMTerm().getName()} is left on its tie net")
    return changed, spares, new_nets


def apply(block, odb, connections):
    """Make the connections: new nets are created, and each pin leaves its old net."""
    for inst_name, pin_name, net_name in connections:
        inst = block.findInst(inst_name)
        inst.setDoNotTouch(False)
        net = block.findNet(net_name)
        if net is None:
            net = odb.dbNet_create(block, net_name)
            net.setSigType("SIGNAL")
        term = inst.findITerm(pin_name)
        if term.getNet() is not None:
            term.disconnect()
        term.connect(net)
        print(f"spare_eco: {inst_name}/{pin_name} on {net_name}")
