#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# ground_spef.py : SPEF copy with every coupling capacitance grounded
# ---------------------------------------------------------------------------
# Flat timing reads the top's SPEF and the tile's SPEF once for each tile
# instance (read_spef -path). sta then drops every coupling capacitance that
# the tile's SPEF puts on a port node, since the port is a hierarchical pin
# in the flat netlist: on u_tile3/raw_eta[1] (run outline-3to1, slow) it kept
# 0.0073 pF of wire for the 0.0138 pF that the two files give, and the flat
# clock to raw_* paths came out up to 0.05 ns early. Sign-off and the tile's
# timing views ground each coupling capacitance on its own net, so this
# copy does the same before sta reads it: a coupling line of a net's *CAP
# section becomes a grounded one on the node of that net. The total of each
# net is unchanged.
import sys


def ground(source, target):
    section = None
    net = None
    members = set()
    nets = 0
    grounded = 0
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                keyword = fields[0]
                if keyword == "*D_NET":
                    if len(fields) != 3:
                        raise ValueError("unparsed *D_NET line: " + line.strip())
                    net = fields[1]
                    members = set()
                    nets += 1
                if keyword in ("*D_NET", "*CONN", "*CAP", "*RES", "*END"):
                    section = keyword
                elif section == "*CONN" and keyword in ("*P", "*I"):
                    members.add(fields[1])
            elif section == "*CAP" and fields:
                if len(fields) == 4:
                    own = [node for node in fields[1:3]
                           if node in members or node.startswith(net + ":")]
                    if len(own) != 1:
                        raise ValueError("coupling of net %s without one node of its own: %s"
                                         % (net, line.strip()))
                    line = "%s %s %s\n" % (fields[0], own[0], fields[3])
                    grounded += 1
                elif len(fields) != 3:
                    raise ValueError("unparsed *CAP line: " + line.strip())
            outfile.write(line)
    if nets == 0:
        raise ValueError("no *D_NET in " + source)
    return nets, grounded


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: ground_spef.py SOURCE TARGET")
    nets, grounded = ground(sys.argv[1], sys.argv[2])
    print("ground_spef: %d nets, %d coupling capacitances grounded into %s"
          % (nets, grounded, sys.argv[2]))
