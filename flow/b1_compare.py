#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# b1_compare.py : B1's slack against the base top's, endpoint by endpoint
# ---------------------------------------------------------------------------
# Usage: b1_compare.py TIMING_DIR CHANGED_NETS REPORT [OUTSIDE]
#
# Reads the sessions of make b1-timing. An endpoint that loses more than
# 1 ps is listed, marked by whether it lies behind a changed net. One that
# does not is named in the report for the run record to trace, and OUTSIDE,
# when given, gets every such endpoint for b1_trace.py.
import os
import re
import sys

folder, changed_path, report_path = sys.argv[1:4]
outside_path = sys.argv[4] if len(sys.argv) > 4 else None
LOSS = 0.001
lines = []
failures = 0


def say(line):
    print(line)
    lines.append(line)


def endpoint_slacks(path):
    if not os.path.exists(path):
        raise SystemExit(f"b1_compare: {path} is missing")
    slacks = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and fields[-1] in ("(MET)", "(VIOLATED)"):
            slack = float(fields[-2])
            name = fields[0]
            slacks[name] = min(slack, slacks.get(name, slack))
    if not slacks:
        raise SystemExit(f"b1_compare: no endpoint read from {path}")
    return slacks


def input_slacks(path):
    result = {}
    for line in open(path):
        port, side, slack = line.split()
        result[(port, side)] = None if slack == "none" else float(slack)
    return result


def worst(values):
    return min(values) if values else float("nan")


say(f"{'corner':<6} {'mode':<6} {'side':<6} {'endpoints':>9} {'base':>8} {'b1':>8} {'lost':>6} {'behind':>7} {'outside':>8}")
outside_all = []
for corner in ("slow", "typ", "fast"):
    for mode in ("func", "shift"):
        fanout_path = f"{folder}/b1_{mode}_{corner}.fanout"
        behind = {line.strip() for line in open(fanout_path)} if os.path.exists(fanout_path) else None
        if behind is None:
            raise SystemExit(f"b1_compare: {fanout_path} is missing")
        for side, suffix in (("setup", "setup"), ("hold", "hold")):
            base = endpoint_slacks(f"{folder}/base_{mode}_{corner}.{suffix}")
            new = endpoint_slacks(f"{folder}/b1_{mode}_{corner}.{suffix}")
            common = set(base) & set(new)
            lost = sorted((new[name] - base[name], name) for name in common if new[name] < base[name] - LOSS)
            outside = [(delta, name) for delta, name in lost if name not in behind]
            outside_all += [(corner, mode, side, delta, name, base[name], new[name]) for delta, name in outside]
            say(f"{corner:<6} {mode:<6} {side:<6} {len(common):>9} {worst(base.values()):>8.3f} {worst(new.values()):>8.3f} "
                f"{len(lost):>6} {len(lost) - len(outside):>7} {len(outside):>8}")
            only = set(base) ^ set(new)
            if only:
                say(f"       endpoints in one design only: {' '.join(sorted(only)[:6])}")

say("")
say("Endpoints outside the changed nets' fanout that lose more than 1 ps (worst 20)")
for corner, mode, side, delta, name, before, after in sorted(outside_all, key=lambda item: item[3])[:20]:
    say(f"  {corner:<5} {mode:<6} {side:<6} {name:<48} {before:8.3f} -> {after:8.3f} ({delta * 1000:+.1f} ps)")
if not outside_all:
    say("  none")

say("")
say("Input ports whose worst slack changes by more than 1 ps")
count = 0
for corner in ("slow", "typ", "fast"):
    for mode in ("func", "shift"):
        base = input_slacks(f"{folder}/base_{mode}_{corner}.inputs")
        new = input_slacks(f"{folder}/b1_{mode}_{corner}.inputs")
        for key in sorted(base):
            if base[key] is None or new.get(key) is None:
                continue
            if abs(new[key] - base[key]) > LOSS:
                count += 1
                say(f"  {corner:<5} {mode:<6} {key[0]:<24} {key[1]} {base[key]:8.3f} -> {new[key]:8.3f}")
if count == 0:
    say("  none")

with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")
if outside_path:
    with open(outside_path, "w") as file:
        file.write("# corner mode side endpoint base_ns b1_ns\n")
        for corner, mode, side, delta, name, before, after in outside_all:
            file.write(f"{corner} {mode} {side} {name} {before:.4f} {after:.4f}\n")
