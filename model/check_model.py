#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_model.py : hand-worked checks of the reference model
# ---------------------------------------------------------------------------
"""Usage: python3 model/check_model.py; exits 1 if any check fails."""

import random
import sys

# Keep the checkout free of __pycache__ folders.
sys.dont_write_bytecode = True

import jet_model as model
import make_cases as cases

failures = []
checks = 0


def expect(label, got, want):
    global checks
    checks += 1
    if got != want:
        failures.append(label)
        print("FAIL %s: got %r, want %r" % (label, got, want))


def event_with(*towers):
    event = cases.empty_event()
    for eta, phi, value in towers:
        cases.place(event, eta, phi, value)
    return event


# ---------------------------------------------------------------------------
# Sums against direct box sums
# ---------------------------------------------------------------------------

def box_sum(event, eta_low, eta_high, phi):
    return sum(event[e][(phi + d) % model.PHI] for e in range(max(eta_low, 0), min(eta_high, model.ETA - 1) + 1)
               for d in range(-4, 5))


rng = random.Random(7)
noisy = [[rng.randrange(512) for _ in range(model.PHI)] for _ in range(model.ETA)]
strips = model.strip_sums(noisy)
window = model.windows(strips)
low, high = model.ring_strips(strips)
grid = [(c, phi) for c in range(model.ETA) for phi in range(model.PHI)]
expect("window sums", [window[c][phi] for c, phi in grid], [box_sum(noisy, c - 4, c + 4, phi) for c, phi in grid])
expect("low strips", [low[c][phi] for c, phi in grid], [box_sum(noisy, c - 7, c - 5, phi) for c, phi in grid])
expect("high strips", [high[c][phi] for c, phi in grid], [box_sum(noisy, c + 5, c + 7, phi) for c, phi in grid])

# ---------------------------------------------------------------------------
# Single tower
# ---------------------------------------------------------------------------

single = event_with((10, 20, 100))
expect("single tower jets", model.find_jets(single), [(14, 24, 100)])
expect("single tower beat", list(model.beats(single))[41], 0x64000000000)
expect("single tower table", model.table_index(24), 2)
expect("single tower address", model.table_address(14, 100), 42)

# event 9 of a stream, unity tables: one record, seven empty ones
raw_jets, words, counts = model.run([cases.empty_event()] * 9 + [single], cases.unity_tables())
expect("single tower raw jet", raw_jets, [(9, 14, 24, 100, 2, 42, 100)])
expect("single tower ring words", words[9 * 160 + 14 * 4:9 * 160 + 15 * 4],
       [0x2380000033980064, 0x2380000023800000, 0x2380000023800000, 0x2380000023800000])
expect("single tower empty ring", words[9 * 160], 0x2000000020000000)
expect("single tower raw line", model.raw_line(9, 14, 24, 100), 0x0939806400)
expect("single tower counts", counts, {"beats": 1600, "words": 1600, "events": 10, "rings": 400,
                                       "jets_found": 1, "jets_written": 1})

# ---------------------------------------------------------------------------
# Late ring case of the design review
# ---------------------------------------------------------------------------

# Window 400 only at ring 10 (phi 1 to 9); the plateau of 200 at rings 11 to 18 ends in a second jet.
r1 = event_with((6, 5, 200), (14, 5, 200))
expect("r1 jets", model.find_jets(r1), [(10, 9, 400), (18, 9, 200)])
raw_jets, words, counts = model.run([r1], cases.unity_tables())
expect("r1 ring 10 word 0", words[40], 0x0280000012890190)

# ---------------------------------------------------------------------------
# Ties
# ---------------------------------------------------------------------------

expect("equal windows in phi", model.find_jets(event_with((10, 20, 100), (10, 29, 100))), [(14, 33, 100)])
expect("equal windows in eta", model.find_jets(event_with((10, 20, 100), (19, 20, 100))), [(23, 24, 100)])
expect("sort tie", model.sort_ring([(50, 30), (70, 12), (50, 7), (50, 40)]),
       [(70, 12), (50, 7), (50, 30), (50, 40)])
expect("sort tie at rank 8", model.sort_ring([(5, phi) for phi in range(9, -1, -1)]),
       [(5, phi) for phi in range(8)])

# ---------------------------------------------------------------------------
# Phi wrap
# ---------------------------------------------------------------------------

wrap = event_with((10, 62, 100))
strips = model.strip_sums(wrap)
expect("wrap strip sums", [strips[10][phi] for phi in (57, 58, 63, 0, 2, 3)], [0, 100, 100, 100, 100, 0])
expect("wrap jets", model.find_jets(wrap), [(14, 2, 100)])

# ---------------------------------------------------------------------------
# Saturation
# ---------------------------------------------------------------------------

expect("raw 4095", model.raw_et(4095, 0, 0), 4095)
expect("raw 4096", model.raw_et(4096, 0, 0), 4095)
expect("raw 4599 less strip", model.raw_et(4599, 100, 200), 4095)
row = event_with(*[(20, phi, 511) for phi in range(26, 35)])
expect("row of 511 window", model.windows(model.strip_sums(row))[24][30], 4599)
expect("row of 511 jets", model.find_jets(row), [(24, 30, 4095)])
expect("row of 511 address", model.table_address(24, 4095), 39)
expect("largest calibrated ET", model.calibrate(4095, 0xFFFF), 65519)
expect("calibration rounding", [model.calibrate(3, 0x0800), model.calibrate(1, 0x07FF)], [2, 0])

# ---------------------------------------------------------------------------
# Raw floor
# ---------------------------------------------------------------------------

expect("raw below 0", model.raw_et(100, 200, 250), 0)
expect("raw exactly 0", model.raw_et(300, 100, 120), 0)
floor = event_with((10, 20, 100), (8, 20, 200), (20, 20, 200))
expect("floor jets", model.find_jets(floor), [(12, 24, 300), (14, 24, 0), (24, 24, 200)])
expect("raw 0 address", model.table_address(14, 0), 40)

# ---------------------------------------------------------------------------
# Table index and address
# ---------------------------------------------------------------------------

expect("table index", [model.table_index(phi) for phi in (0, 1, 2, 3, 4, 15, 16, 18, 33, 47, 49, 63)],
       [0, 0, 1, 1, 0, 1, 2, 3, 4, 5, 6, 7])
expect("folded eta", [model.folded_eta(eta) for eta in (0, 19, 20, 39)], [19, 0, 0, 19])
expect("energy bin", [model.energy_bin(raw) for raw in (0, 1, 31, 32, 63, 64, 127, 128, 255, 256, 511, 512, 1023,
                                                        1024, 2047, 2048, 4095)],
       [0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7, 7])
ranges = ((0, 31), (32, 63), (64, 127), (128, 255), (256, 511), (512, 1023), (1024, 2047), (2048, 4095))
expect("bin ranges", [model.energy_bin(raw) for raw in range(4096)],
       [energy for energy, (low, high) in enumerate(ranges) for _ in range(low, high + 1)])
expect("address of eta 0", model.table_address(0, 4095), 159)
expect("address of eta 20", model.table_address(20, 0), 0)

# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------

expect("record fields", model.record(13, 39, 63, 0xFFEF, 1), 0xB9FFFFEF)
expect("word order", model.ring_words(list(range(8))), [0x100000000, 0x300000002, 0x500000004, 0x700000006])

# ---------------------------------------------------------------------------
# Densest pattern
# ---------------------------------------------------------------------------

dense_events, _ = cases.dense_case()
expect("dense hand values", [jet for jet in model.find_jets(dense_events[0]) if jet[1] == 0 or jet[1] == 2][:3],
       [(4, 0, 2300), (5, 2, 1700), (6, 0, 800)])

# A window at ring c < 4 never beats ring c + 1, whose window holds one more ring, so rings 0 to 3 carry no
# jet. The lattice fills every group of rings 4 to 35.
for shift, event in enumerate(dense_events):
    groups = {}
    for eta, phi, raw in model.find_jets(event):
        groups.setdefault(eta, []).append(phi // 4)
    full = [eta for eta in range(model.ETA) if sorted(groups.get(eta, [])) == list(range(16))]
    expect("dense event %d full rings" % shift, full, list(range(4, 36)))

# ---------------------------------------------------------------------------
# Rules over every generated case
# ---------------------------------------------------------------------------

for name, build, densest in cases.CASES:
    events, tables = build()
    raw_jets, words, counts = model.run(events, tables)
    found = {(event, eta, phi) for event, eta, phi, _, _, _, _ in raw_jets}

    per_group = {}
    for event, eta, phi in found:
        key = (event, eta, phi // 4)
        per_group[key] = per_group.get(key, 0) + 1
    expect("%s at most two jets a group" % name, max(per_group.values()) <= 2, True)

    repeated = [(event, eta, phi) for event, eta, phi in found
                if any((event, eta + 1, phi // 2 * 2 + lane) in found for lane in (0, 1))]
    expect("%s column pair repeated in the next ring" % name, repeated, [])
    expect("%s jets in rings 0 to 3" % name, [jet for jet in found if jet[1] < 4], [])
    expect("%s word count" % name, len(words), 4 * counts["rings"])

print("check_model: %d checks, %d failed" % (checks, len(failures)))
sys.exit(1 if failures else 0)
