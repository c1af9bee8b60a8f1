#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# b1_coupling.py : unchanged nets that B1's new wires load
# ---------------------------------------------------------------------------
# Usage: b1_coupling.py BASE_SPEF B1_SPEF CHANGED_NETS B1_NETLIST COMPARE REPORT [VICTIMS]
#
# An unchanged net keeps its wires, so its capacitance can rise only through
# a changed wire near it: as coupling to a changed net in the SPEF, or in its
# ground capacitance, where the extractor writes the capacitance to a wire on
# another layer (b1_ground.py). Each net that rose is listed with the changed
# nets that it couples to, and each endpoint that compare lists outside the
# changed nets' fanout is traced to its data pin's net. VICTIMS, when given,
# gets every such net with its rise and coupled changed nets, for
# b1_trace.py, b1_neighbours.py and b1_ground.py.
import re
import sys

from b1_spef import read_spef

base_path, new_path, changed_path, netlist_path, compare_path, report_path = sys.argv[1:7]
victims_path = sys.argv[7] if len(sys.argv) > 7 else None
changed = {line.strip().replace("\\", "") for line in open(changed_path) if line.strip()}
lines = []


def say(line):
    print(line)
    lines.append(line)


base_totals, _ = read_spef(base_path, False)
new_totals, coupling = read_spef(new_path, True)

victims = {}
for net, total in new_totals.items():
    if net in changed or net not in base_totals:
        continue
    delta = total - base_totals[net]
    if delta > 0.0001:
        aggressors = {other: value for other, value in coupling.get(net, {}).items() if other in changed}
        victims[net] = (delta, aggressors)
lower = sum(1 for net, total in new_totals.items() if net not in changed and net in base_totals
            and total < base_totals[net] - 0.0001)

say(f"Unchanged nets whose capacitance rose by more than 0.1 fF: {len(victims)}, and {lower} fell")
say(f"{'net':<44} {'rise (fF)':>9}  coupled changed nets (fF)")
for net, (delta, aggressors) in sorted(victims.items(), key=lambda item: -item[1][0])[:25]:
    text = ", ".join(f"{other} {value * 1000:.1f}" for other, value in sorted(aggressors.items(), key=lambda item: -item[1]))
    say(f"{net:<44} {delta * 1000:9.2f}  {text or 'none'}")
unexplained = [net for net, (delta, aggressors) in victims.items() if not aggressors]
say(f"Nets whose rise couples to no changed net: {len(unexplained)}")
for net in sorted(unexplained, key=lambda name: -victims[name][0]):
    say(f"  {net:<44} {victims[net][0] * 1000:9.2f}")

# Data pin nets of the endpoints, from the netlist
pin_nets = {}
text = open(netlist_path).read()
for cell in re.finditer(r"^\s*sg13g2_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S | re.M):
    instance = cell.group(1).lstrip("\\")
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)", cell.group(2)):
        pin_nets[f"{instance}/{pin}"] = net.lstrip("\\").strip()

say("")
say("Endpoints outside the changed nets' fanout, traced to their data pin's net")
traced = 0
listed = 0
reading = False
for line in open(compare_path):
    if line.startswith("Endpoints outside"):
        reading = True
        continue
    if reading and not line.strip():
        break
    if not reading or line.strip() == "none":
        continue
    fields = line.split()
    endpoint = fields[3]
    loss = re.search(r"\(([-+\d.]+) ps\)", line).group(1)
    net = pin_nets.get(endpoint)
    listed += 1
    if net in victims:
        traced += 1
        delta, aggressors = victims[net]
        names = ", ".join(sorted(aggressors, key=lambda other: -aggressors[other])) or "no changed net"
        say(f"  {fields[0]:<5} {fields[1]:<5} {endpoint:<44} {loss:>6} ps  {net}: +{delta * 1000:.1f} fF from {names}")
    else:
        say(f"  {fields[0]:<5} {fields[1]:<5} {endpoint:<44} {loss:>6} ps  {net}: no rise on the data pin's net")
say(f"{traced} of {listed} listed endpoints trace to a rise on their data pin's net")

with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")
if victims_path:
    with open(victims_path, "w") as file:
        file.write("# net  rise_fF  coupled changed nets as name:fF, or none\n")
        for net, (delta, aggressors) in sorted(victims.items()):
            text = " ".join(f"{other}:{value * 1000:.3f}" for other, value in sorted(aggressors.items()))
            file.write(f"{net} {delta * 1000:.3f} {text or 'none'}\n")
