#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py : generator of every file under tests/cases
# ---------------------------------------------------------------------------
"""Usage: python3 model/make_cases.py [folder], default tests/cases of this checkout."""

import os
import random
import sys

# Keep the checkout free of __pycache__ folders.
sys.dont_write_bytecode = True

import jet_model as model

ETA = model.ETA
PHI = model.PHI
UNITY = 0x1000
PROFILES = ([16, 6, 2, 0], [16, 10, 4, 1], [16, 12, 8, 4])


# ---------------------------------------------------------------------------
# Events
# ---------------------------------------------------------------------------

def empty_event():
    return [[0] * PHI for _ in range(ETA)]


def place(event, eta, phi, value):
    ring = event[eta]
    ring[phi % PHI] = min(model.TOWER_MAX, ring[phi % PHI] + value)


def add_cluster(event, eta, phi, peak, profile):
    for de in range(-3, 4):
        for dp in range(-3, 4):
            value = peak * profile[abs(de)] * profile[abs(dp)] // 256
            if 0 <= eta + de < ETA and value > 0:
                place(event, eta + de, phi + dp, value)


def add_noise(rng, event, rings, probability, largest):
    for eta in rings:
        for phi in range(PHI):
            if rng.random() < probability:
                place(event, eta, phi, rng.randint(1, largest))


def clustered_event(rng, clusters, noise, rings=range(ETA)):
    event = empty_event()
    for _ in range(clusters):
        eta = rng.choice(rings)
        add_cluster(event, eta, rng.randrange(PHI), rng.randint(30, 480), rng.choice(PROFILES))
    add_noise(rng, event, rings, noise, 6)
    return event


def lattice_event(shift, rings=range(ETA)):
    event = empty_event()
    for eta in rings:
        for phi in range(PHI):
            if (phi - shift + 2 * eta) % 4 == 0:
                event[eta][phi] = 100
    return event


# ---------------------------------------------------------------------------
# Tables
# ---------------------------------------------------------------------------

def unity_tables():
    return [[UNITY] * 256 for _ in range(8)]


def smooth_tables():
    tables = []
    for t in range(8):
        tables.append([UNITY + 40 * (a // 8) - 80 * (a % 8) + 64 * t for a in range(256)])
    return tables


def random_factor(rng, extremes):
    draw = rng.random()
    if extremes and draw < 0.03:
        return 0
    if extremes and draw < 0.06:
        return 0xFFFF
    if extremes and draw < 0.10:
        return rng.randrange(0x10000)
    return min(0xFFFF, max(0, int(rng.gauss(UNITY, 256))))


def random_tables(rng, extremes):
    return [[random_factor(rng, extremes) for _ in range(256)] for _ in range(8)]


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def workload_case():
    rng = random.Random(1001)
    events = [clustered_event(rng, rng.randint(12, 25), 0.10) for _ in range(8)]
    return events, smooth_tables()


def random_case():
    rng = random.Random(2002)
    sparse = clustered_event(rng, 5, 0.02)
    crowded = clustered_event(rng, 60, 0.20)
    uniform = empty_event()
    add_noise(rng, uniform, range(ETA), 0.5, model.TOWER_MAX)
    mixed = clustered_event(rng, 30, 0.05, range(20, ETA))
    add_noise(rng, mixed, range(20), 0.3, 60)
    return [sparse, crowded, uniform, mixed], random_tables(rng, True)


def wrap_and_seam_event():
    event = empty_event()

    # single towers whose jets land on the seams and the wrap
    for phi, value in ((60, 150), (43, 170), (27, 190), (11, 210)):
        place(event, 6, phi, value)
    for phi, value in ((12, 120), (28, 140), (44, 160), (59, 180)):
        place(event, 16, phi, value)

    # pairs whose windows meet at a seam: higher west, equal, higher east
    for phi, value in ((11, 200), (20, 100), (43, 100), (52, 100)):
        place(event, 26, phi, value)
    for phi, value in ((59, 100), (4, 100), (27, 100), (36, 150)):
        place(event, 36, phi, value)
    return event


def eta_edge_event():
    event = empty_event()
    for eta, phi, value in ((0, 5, 100), (1, 20, 120), (2, 35, 140), (3, 50, 160), (0, 40, 90), (3, 40, 90)):
        place(event, eta, phi, value)
    for eta, phi, value in ((36, 5, 100), (37, 20, 120), (38, 35, 140), (39, 50, 160), (32, 60, 130)):
        place(event, eta, phi, value)
    return event


def tie_event():
    event = lattice_event(0, range(22, 30))

    # equal windows in eta and in phi
    place(event, 2, 10, 100)
    place(event, 11, 10, 100)
    place(event, 3, 40, 100)
    place(event, 3, 49, 100)
    return event


def saturation_event():
    event = empty_event()

    # window sums 4599, 4095 and 4096 with both ring strips empty
    for phi in range(26, 35):
        place(event, 20, phi, model.TOWER_MAX)
    for phi in range(40, 48):
        place(event, 8, phi, model.TOWER_MAX)
    place(event, 8, 48, 7)
    for phi in range(0, 8):
        place(event, 30, phi, model.TOWER_MAX)
    place(event, 30, 8, 8)
    return event


def floor_event():
    event = empty_event()

    # ring strips of 3 x 200 against a window of 100 (floored), and 3 x 100 against 300 (exactly 0)
    for phi, centre, side in ((20, 100, 200), (50, 300, 100)):
        place(event, 10, phi, centre)
        place(event, 8, phi, side)
        place(event, 20, phi, side)
    return event


def edges_case():
    rng = random.Random(3003)
    heavy = empty_event()
    for eta in range(ETA):
        for phi in range(PHI):
            heavy[eta][phi] = rng.randint(400, model.TOWER_MAX)
    seams = empty_event()
    for phi in (63, 0, 15, 16, 31, 32, 47, 48):
        add_cluster(seams, rng.randrange(4, 36), phi, rng.randint(100, 400), rng.choice(PROFILES))
    events = [wrap_and_seam_event(), eta_edge_event(), tie_event(), saturation_event(), floor_event(),
              empty_event(), heavy, clustered_event(rng, 20, 0.1), seams]

    # Share the table row of eta 26 so that the 32 equal jets of the tie event also tie after calibration.
    tables = random_tables(rng, True)
    for a in range(6 * 8, 7 * 8):
        shared = random_factor(rng, False)
        for t in range(8):
            tables[t][a] = shared

    # the largest raw jet meets 0xFFFF, one jet of the wrap event meets 0
    raw_jets, _, _ = model.run(events, tables)
    event_number, eta, phi, raw, table, address, _ = max(raw_jets, key=lambda jet: jet[3])
    tables[table][address] = 0xFFFF
    event_number, eta, phi, raw, table, address, _ = raw_jets[0]
    tables[table][address] = 0
    return events, tables


def dense_case():
    rng = random.Random(4004)
    events = [lattice_event(shift) for shift in range(4)]
    return events, random_tables(rng, False)


def r1_case():
    rng = random.Random(5005)
    event = empty_event()
    place(event, 6, 5, 200)
    place(event, 14, 5, 200)
    events = [clustered_event(rng, 15, 0.1), event, clustered_event(rng, 15, 0.1)]
    return events, unity_tables()


def west_window_seen(events):
    # A jet at phi 4, 8 or 12 that a single bit of the window at (c+1, 63) would
    # hide, were it ORed into the window at (c+1, phi-1): such a jet shows a fault
    # in the tile's choice between its west neighbour and its own previous group.
    # Every bit from 0 to 7 must be able to hide some jet.
    bits = set()
    for event in events:
        window = model.windows(model.strip_sums(event))
        for eta, phi in [(j[0], j[1]) for j in model.find_jets(event)]:
            if phi not in (4, 8, 12) or eta == ETA - 1:
                continue
            west = window[eta + 1][63]
            left = window[eta + 1][phi - 1]
            for bit in range(8):
                if (left | (west & (1 << bit))) >= window[eta][phi]:
                    bits.add(bit)
    return len(bits) == 8


def drains_case():
    rng = random.Random(6006)
    while True:
        events = []
        for _ in range(8):
            event = clustered_event(rng, rng.randint(8, 16), 0.05)
            add_noise(rng, event, range(13), 0.5, 120)
            add_cluster(event, rng.randint(6, 30), rng.randint(59, 61), rng.randint(300, 480), PROFILES[0])
            events.append(event)
        if west_window_seen(events):
            return events, random_tables(rng, False)


# ---------------------------------------------------------------------------
# Halo towers at the local maximum
# ---------------------------------------------------------------------------

# Rings of the jets beside the west and the east seam of each tile
HALO_WEST_ETA = 12
HALO_EAST_ETA = 30


def halo_case():
    # The local maximum of group 2 of ring c meets the halo towers of ring c+9
    # from the west neighbour's group 3 in the same cycle, and that of group 1
    # meets those from the east neighbour's group 0. Each tile gets a jet at
    # phi 16k+8 and one at 16k+7 that beats its neighbour column at ring c+1
    # by 1, with a halo tower of 511 two slots later across that seam, so
    # that any one of its bits 0 to 7 taken into the comparison hides the jet.
    event = empty_event()
    targets = []
    for tile in range(4):
        phi = 16 * tile + 8
        place(event, HALO_WEST_ETA - 4, phi - 4, 257)
        place(event, HALO_WEST_ETA + 5, phi - 5, 256)
        place(event, HALO_WEST_ETA + 9, phi - 12, model.TOWER_MAX)
        targets.append((HALO_WEST_ETA, phi, -1, phi - 12))

        phi = 16 * tile + 7
        place(event, HALO_EAST_ETA - 4, phi - 4, 257)
        place(event, HALO_EAST_ETA + 5, phi + 5, 256)
        place(event, HALO_EAST_ETA + 9, phi + 9, model.TOWER_MAX)
        targets.append((HALO_EAST_ETA, phi, 1, phi + 9))

    # Each target is a jet of raw ET 257 that every such bit would hide
    window = model.windows(model.strip_sums(event))
    jets = model.find_jets(event)
    for eta, phi, side, halo_phi in targets:
        assert (eta, phi, 257) in jets
        beside = window[eta + 1][(phi + side) % PHI]
        halo = event[eta + 9][halo_phi % PHI]
        for bit in range(8):
            assert beside | (halo & (1 << bit)) >= window[eta][phi]
    return [event], unity_tables()


# ---------------------------------------------------------------------------
# Energy bins
# ---------------------------------------------------------------------------

# Raw ET on both sides of every bin edge, 31 and 32 up to 2047 and 2048, and
# a window of 9 x 511 that saturates to 4095
BIN_EDGES = (31, 32, 63, 64, 127, 128, 255, 256, 511, 512, 1023, 1024, 2047, 2048, 4095)
BIN_RAWS = tuple((raw, raw) for raw in BIN_EDGES) + ((9 * model.TOWER_MAX, model.RAW_MAX),)


def bin_factor(table, address):
    # Bins of one row step through a permutation 768 apart, so any other bin of
    # the row gives a different calibrated ET from a raw ET of 6 up.
    row, energy = divmod(address, 8)
    return 0x0800 + 0x0300 * ((3 * energy + row + table) % 8) + 0x10 * row + 4 * table


def bin_tables():
    return [[bin_factor(t, a) for a in range(256)] for t in range(8)]


def check_bins(raw_jets, tables):
    # Any other bin of the row must change the result of every jet above raw ET 0
    for _, _, _, raw, table, address, et in raw_jets:
        row = address // 8
        for other in range(8 * row, 8 * row + 8):
            if other != address and raw > 0:
                assert model.calibrate(raw, tables[table][other]) != et


def place_window(event, eta, phi, window):
    # Towers of ring eta from phi-4 eastwards, so the window at (eta+4, phi) is
    # the only jet and holds them all
    column = phi - 4
    while window > 0:
        value = min(model.TOWER_MAX, window)
        place(event, eta, column, value)
        window -= value
        column += 1


def bins_case():
    # Each tile carries the sixteen raw ETs once in each raw jet slot, four
    # tower rows an event at eta offsets that vary the folded ring.
    events = [empty_event() for _ in range(8)]
    wanted = set()
    for tile in range(4):
        jets = [(slot, window, raw) for slot in range(2) for window, raw in BIN_RAWS]
        for position, (slot, window, raw) in enumerate(jets):
            event_number, row = divmod(position, 4)
            tower_eta = event_number % 3 + 11 * row
            phi = 16 * tile + 5 + slot
            place_window(events[event_number], tower_eta, phi, window)
            wanted.add((event_number, tower_eta + 4, phi, raw))

    tables = bin_tables()

    # The case must hold exactly these jets, and every table must read all eight bins
    raw_jets, _, _ = model.run(events, tables)
    assert set((e, eta, phi, raw) for e, eta, phi, raw, _, _, _ in raw_jets) == wanted
    assert len(raw_jets) == len(wanted) == 128
    for table in range(8):
        assert set(address % 8 for _, _, _, _, t, address, _ in raw_jets if t == table) == set(range(8))
    check_bins(raw_jets, tables)
    return events, tables


# ---------------------------------------------------------------------------
# Bin edges at the end rows of the tables
# ---------------------------------------------------------------------------

EDGE_PAIRS = ((31, 32), (63, 64), (127, 128), (255, 256), (511, 512), (1023, 1024), (2047, 2048))

# The most events that the testbench holds (2,560 beats)
EDGE_EVENTS = 16


def place_stack(event, rings, phi, window):
    # Towers in the rings given, column phi-4 first, each column filled from
    # its lowest ring. The window centred four rings above the lowest and at
    # phi is the only jet of the stack and holds it all.
    column = phi - 4
    while window > 0:
        for ring in rings:
            value = min(model.TOWER_MAX, window)
            place(event, ring, column, value)
            window -= value
        column += 1


def place_floored(event, eta, phi):
    # A centre of 30 between ring strips of 10 floors the raw ET to 0. The
    # strips add jets of raw ET 40 at eta-2 and 10 at eta+9 in the same column.
    place(event, eta - 4, phi - 4, 30)
    place(event, eta - 6, phi - 4, 10)
    place(event, eta + 5, phi - 4, 10)
    return [(eta - 2, 40), (eta, 0), (eta + 9, 10)]


def bin_edges_case():
    # Tables 2k and 2k+1 of tile k share sixteen jets at folded ring 0 (eta 19
    # or 20) and sixteen at folded ring 19 (eta 39). Each pair of edge values
    # goes to one ring in one slot and to the other ring in the other slot, so
    # every pair meets both rings in every tile. A raw ET of 0 needs ring
    # strips, which eta 39 lacks, so it stands at folded ring 0 only.
    events = [empty_event() for _ in range(EDGE_EVENTS)]
    wanted = set()
    for tile in range(4):
        low = []
        high = []
        for slot in range(2):
            for edge, pair in enumerate(EDGE_PAIRS):
                jets = low if (edge + tile + slot) % 2 == 0 else high
                jets += [(slot, raw, raw) for raw in pair]
            if slot == tile % 2:
                low.append((slot, model.RAW_MAX, model.RAW_MAX))
                high.append((slot, 9 * model.TOWER_MAX, model.RAW_MAX))
            else:
                low.append((slot, 0, 0))
                high.append((slot, model.RAW_MAX, model.RAW_MAX))
        assert len(low) == len(high) == EDGE_EVENTS

        for event_number, event in enumerate(events):
            slot, window, raw = low[event_number]
            eta = 19 + event_number % 2
            phi = 16 * tile + 5 + slot
            if window == 0:
                wanted.update((event_number, jet_eta, phi, jet_raw)
                              for jet_eta, jet_raw in place_floored(event, eta, phi))
            else:
                place_stack(event, range(eta - 4, eta + 5), phi, window)
                wanted.add((event_number, eta, phi, raw))

            slot, window, raw = high[event_number]
            phi = 16 * tile + 5 + slot
            place_stack(event, range(model.ETA - 5, model.ETA), phi, window)
            wanted.add((event_number, model.ETA - 1, phi, raw))

    tables = bin_tables()

    # Exactly these jets, each edge value in every tile at both end rows
    raw_jets, _, _ = model.run(events, tables)
    assert set((e, eta, phi, raw) for e, eta, phi, raw, _, _, _ in raw_jets) == wanted
    assert len(raw_jets) == len(wanted)
    for tile in range(4):
        for row in (0, 19):
            raws = [raw for _, _, _, raw, t, address, _ in raw_jets if t // 2 == tile and address // 8 == row]
            assert set(raws) >= set(BIN_EDGES)
    check_bins(raw_jets, tables)
    return events, tables


CASES = (
    ("workload", workload_case, 0),
    ("random", random_case, 0),
    ("edges", edges_case, 0),
    ("dense", dense_case, 1),
    ("r1", r1_case, 0),
    ("drains", drains_case, 0),
    ("bins", bins_case, 0),
    ("bin_edges", bin_edges_case, 0),
    ("halo", halo_case, 0),
)


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(folder, events, tables, densest):
    raw_jets, words, counts = model.run(events, tables)
    os.makedirs(folder, exist_ok=True)

    write_lines(os.path.join(folder, "towers.hex"), model.beats([r for e in events for r in e]), 36)
    write_lines(os.path.join(folder, "tables.hex"), [f for table in tables for f in table], 4)
    write_lines(os.path.join(folder, "expected.hex"), words, 16)
    write_lines(os.path.join(folder, "raw.hex"),
                [model.raw_line(e, eta, phi, raw) for e, eta, phi, raw, _, _, _ in raw_jets], 10)
    write_lines(os.path.join(folder, "counts.hex"),
                [counts["beats"], counts["words"], counts["events"], counts["rings"],
                 counts["jets_found"], counts["jets_written"], densest, 0], 8)
    return counts


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
    output = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases")

    print("%-10s %7s %6s %11s %13s" % ("case", "events", "rings", "jets found", "jets written"))
    for name, build, densest in CASES:
        events, tables = build()
        counts = write_case(os.path.join(output, name), events, tables, densest)
        print("%-10s %7d %6d %11d %13d" % (name, counts["events"], counts["rings"],
                                            counts["jets_found"], counts["jets_written"]))


if __name__ == "__main__":
    main()
