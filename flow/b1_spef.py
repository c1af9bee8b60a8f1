#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# b1_spef.py : SPEF reader of b1_coupling.py and b1_ground.py
# ---------------------------------------------------------------------------
import re
import sys


def read_spef(path, want_coupling):
    """Total capacitance of each net and, if asked, its coupling to each other
    net in pF. A coupling capacitor names two nodes: a net's internal node
    (*net:index) or a pin (*instance:pin or a port), which is resolved through
    the *CONN sections to the net that holds it. The extractor writes one
    capacitor under either of its nets, with the current net's node first or
    second, and keeps a grounded coupling as an entry of 0, which is not a
    coupling."""
    names = {}
    totals = {}
    pin_nets = {}
    capacitors = []
    net = None
    section = None
    for line in open(path):
        if line.startswith("*D_NET"):
            net = line.split()[1]
            totals[net] = float(line.split()[2])
            section = None
            continue
        if line.startswith("*CONN"):
            section = "conn"
            continue
        if line.startswith("*CAP"):
            section = "cap"
            continue
        if line.startswith("*RES") or line.startswith("*END"):
            section = None
            continue
        if net is None:
            match = re.match(r"(\*\d+) (\S+)", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
            continue
        fields = line.split()
        if section == "conn" and fields and fields[0] in ("*I", "*P"):
            pin_nets[fields[1]] = net
        elif section == "cap" and want_coupling and len(fields) == 4:
            capacitors.append((net, fields[1], fields[2], float(fields[3])))
    if not totals:
        sys.exit(f"b1_spef: no net read from {path}")

    def node_net(node):
        return pin_nets.get(node, node.split(":")[0])

    coupling = {}
    for net, first, second, value in capacitors:
        one, other = node_net(first), node_net(second)
        if one != net:
            one, other = other, one
        if one != net:
            sys.exit(f"b1_spef: coupling {first} {second} under {names.get(net, net)} holds no node of it")
        if other == net or value <= 0.0:
            continue
        if other not in totals:
            sys.exit(f"b1_spef: node {second} of a coupling under {names.get(net, net)} is on no net")
        for one_net, other_net in ((net, other), (other, net)):
            table = coupling.setdefault(names.get(one_net, one_net), {})
            key = names.get(other_net, other_net)
            table[key] = table.get(key, 0.0) + value
    return {names.get(key, key).replace("\\", ""): value for key, value in totals.items()}, coupling
