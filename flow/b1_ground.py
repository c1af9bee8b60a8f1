#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# b1_ground.py : where the rise of a net without a coupling entry sits
# ---------------------------------------------------------------------------
# Usage: b1_ground.py BASE_ZERO B1_ZERO BASE_SPEF B1_SPEF CHANGED_NETS VICTIMS REPORT
#
# b1_coupling.py lists the unchanged nets whose capacitance rose in B1, with
# their coupling to changed nets in the sign-off SPEF (VICTIMS); a net with
# none there rose without a coupling entry. BASE_ZERO and B1_ZERO are the
# two final databases extracted with a coupling threshold of 0 fF
# (b1_extract_zero.tcl), BASE_SPEF and B1_SPEF the sign-off's nominal SPEF
# files of the same databases. For each net without a coupling entry the
# report gives its rise at the nominal corner, split into ground
# capacitance and coupling, and its coupling to changed nets at 0 fF.
#
# GROUND PASS needs: the totals of every net equal in the two extractions
# of each database (the threshold only moves capacitance between ground and
# coupling); and for each net without a coupling entry, no coupling to a
# changed net at 0 fF either, a rise at the nominal corner, and at least 90 %
# of that rise in its ground capacitance. Anything else is GROUND FAIL.
import sys

from b1_spef import read_spef

base_zero_path, new_zero_path, base_path, new_path, changed_path, victims_path, report_path = sys.argv[1:8]
changed = {line.strip().replace("\\", "") for line in open(changed_path) if line.strip()}
SAME = 1e-6       # pF: largest difference of a net's total between the two extractions
SHARE = 0.9       # least share of the rise in the ground capacitance
lines = []
failures = []


def say(line):
    print(line)
    lines.append(line)


victims = {}
for line in open(victims_path):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) < 3:
        sys.exit(f"b1_ground: cannot read the victim line '{line.strip()}'")
    victims[fields[0]] = (float(fields[1]), fields[2] != "none")
if not victims:
    sys.exit(f"b1_ground: no victim net read from {victims_path}")
if not changed:
    sys.exit(f"b1_ground: no changed net read from {changed_path}")

base_zero, base_coupling = read_spef(base_zero_path, True)
new_zero, new_coupling = read_spef(new_zero_path, True)
for label, zero_totals, sign_off_path in (("base", base_zero, base_path), ("B1", new_zero, new_path)):
    totals, _ = read_spef(sign_off_path, False)
    if set(totals) != set(zero_totals):
        failures.append(f"{label}: the two extractions hold different nets")
        continue
    worst = max(abs(totals[net] - zero_totals[net]) for net in totals)
    say(f"{label}: {len(totals)} nets, largest difference of a total between the sign-off extraction and the one "
        f"at 0 fF: {worst * 1000:.4f} fF")
    if worst > SAME:
        failures.append(f"{label}: a net's total differs by {worst * 1000:.4f} fF between the two extractions")

plain = sorted(net for net, (_, coupled) in victims.items() if not coupled)
say(f"Nets that rose: {len(victims)}; without a coupling entry to a changed net in the sign-off SPEF: {len(plain)}")
say("")
say(f"{'net':<40} {'rise slow':>9} {'rise nom':>8} {'ground':>8} {'coupling':>8} {'to changed at 0 fF':>18}  (fF)")
for net in plain:
    if net not in base_zero or net not in new_zero:
        failures.append(f"{net}: not in both extractions at 0 fF")
        continue
    rise = (new_zero[net] - base_zero[net]) * 1000
    old_coupling = sum(base_coupling.get(net, {}).values()) * 1000
    coupling = sum(new_coupling.get(net, {}).values()) * 1000 - old_coupling
    ground = rise - coupling
    to_changed = sum(value for other, value in new_coupling.get(net, {}).items() if other in changed) * 1000
    verdict = ""
    if to_changed > 0.0:
        verdict = "coupled to a changed net at 0 fF"
    elif rise <= 0.0:
        verdict = "no rise at the nominal corner"
    elif ground < SHARE * rise:
        verdict = "rise not in the ground capacitance"
    if verdict:
        failures.append(f"{net}: {verdict}")
    say(f"{net:<40} {victims[net][0]:9.3f} {rise:8.3f} {ground:8.3f} {coupling:8.3f} {to_changed:18.3f}  {verdict}")
if not plain:
    say("none")

coupled = [net for net, (_, flag) in victims.items() if flag]
lost = sum(1 for net in coupled
           if (new_zero[net] - base_zero[net]) - (sum(new_coupling.get(net, {}).values())
                                                  - sum(base_coupling.get(net, {}).values())) < 0.0)
say("")
say(f"Nets with a coupling entry to a changed net: {len(coupled)}, of which {lost} lost ground capacitance")
say("")
for failure in failures:
    say(f"FAIL {failure}")
say("GROUND FAIL" if failures else "GROUND PASS")
with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")
sys.exit(1 if failures else 0)
