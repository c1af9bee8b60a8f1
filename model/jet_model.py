# ---------------------------------------------------------------------------
# jet_model.py : bit-exact reference model of the jet finder
# ---------------------------------------------------------------------------
"""Import and call run(events, tables); an event is 40 rings of 64 towers, tables are 8 lists of 256 factors."""

ETA = 40
PHI = 64
TOWER_MAX = 511
FACTOR_MAX = 0xFFFF
RAW_MAX = 4095
RANKS = 8


# ---------------------------------------------------------------------------
# Sums
# ---------------------------------------------------------------------------

def strip_sums(event):
    strips = []
    for ring in event:
        strips.append([sum(ring[(phi + d) % PHI] for d in range(-4, 5)) for phi in range(PHI)])
    return strips


def eta_sum(strips, low, high, phi):
    return sum(strips[e][phi] for e in range(max(low, 0), min(high, ETA - 1) + 1))


def windows(strips):
    return [[eta_sum(strips, c - 4, c + 4, phi) for phi in range(PHI)] for c in range(ETA)]


def ring_strips(strips):
    low = [[eta_sum(strips, c - 7, c - 5, phi) for phi in range(PHI)] for c in range(ETA)]
    high = [[eta_sum(strips, c + 5, c + 7, phi) for phi in range(PHI)] for c in range(ETA)]
    return low, high


# ---------------------------------------------------------------------------
# Local maximum and raw ET
# ---------------------------------------------------------------------------

def window_at(window, c, phi):
    if c < 0 or c >= ETA:
        return 0
    return window[c][phi % PHI]


def is_jet(window, c, phi):
    centre = window[c][phi]
    if centre == 0:
        return False

    greater = [window_at(window, c + 1, phi - 1), window_at(window, c + 1, phi),
               window_at(window, c + 1, phi + 1), window_at(window, c, phi + 1)]
    if not all(centre > w for w in greater):
        return False

    equal_or_greater = [window_at(window, c - 1, phi - 1), window_at(window, c - 1, phi),
                        window_at(window, c - 1, phi + 1), window_at(window, c, phi - 1)]
    return all(centre >= w for w in equal_or_greater)


def raw_et(window_sum, low, high):
    return min(RAW_MAX, max(0, window_sum - 3 * min(low, high)))


def find_jets(event):
    """Raw jets of one event as (eta, phi, raw ET), in eta then phi order."""
    strips = strip_sums(event)
    window = windows(strips)
    low, high = ring_strips(strips)

    # word widths of the datapath
    assert max(max(row) for row in strips) < 1 << 13
    assert max(max(row) for row in window) < 1 << 16
    assert max(max(row) for row in low + high) < 1 << 14

    jets = []
    for c in range(ETA):
        for phi in range(PHI):
            if is_jet(window, c, phi):
                jets.append((c, phi, raw_et(window[c][phi], low[c][phi], high[c][phi])))
    return jets


# ---------------------------------------------------------------------------
# Calibration
# ---------------------------------------------------------------------------

def table_index(phi):
    tile = phi // 16
    lane = phi % 4
    return 2 * tile + lane // 2


def folded_eta(eta):
    return 19 - eta if eta < 20 else eta - 20


def energy_bin(raw):
    # Leading-one position counted from 1, less 5; raw ET 0 has no leading one
    # and gives bin 0 like any value below 32
    return min(7, max(0, raw.bit_length() - 5))


def table_address(eta, raw):
    return folded_eta(eta) * 8 + energy_bin(raw)


def calibrate(raw, factor):
    return (raw * factor + 2048) >> 12


# ---------------------------------------------------------------------------
# Sort and records
# ---------------------------------------------------------------------------

def sort_ring(jets):
    """Ranks (calibrated ET, phi) pairs: highest ET first, lower phi first on a tie, 8 kept."""
    return sorted(jets, key=lambda jet: (-jet[0], jet[1]))[:RANKS]


def record(event_number, eta, phi, et, valid):
    return ((event_number % 8) << 29) | (valid << 28) | (eta << 22) | (phi << 16) | et


def ring_records(event_number, eta, ranked):
    records = [record(event_number, eta, phi, et, 1) for et, phi in ranked]
    records += [record(event_number, eta, 0, 0, 0)] * (RANKS - len(ranked))
    return records


def ring_words(records):
    return [records[2 * w] | (records[2 * w + 1] << 32) for w in range(RANKS // 2)]


def raw_line(event_number, eta, phi, raw):
    return ((event_number % 256) << 32) | (eta << 26) | (phi << 20) | (raw << 8)


def beats(rings):
    for ring in rings:
        for b in range(4):
            yield sum(ring[16 * b + i] << (9 * i) for i in range(16))


# ---------------------------------------------------------------------------
# Whole stream
# ---------------------------------------------------------------------------

def run(events, tables):
    """Returns raw jets (event, eta, phi, raw, table, address, calibrated), output words and counts."""
    assert len(tables) == 8 and all(len(table) == 256 for table in tables)
    assert all(0 <= factor <= FACTOR_MAX for table in tables for factor in table)
    assert all(len(event) == ETA and all(len(ring) == PHI for ring in event) for event in events)
    assert all(0 <= tower <= TOWER_MAX for event in events for ring in event for tower in ring)

    raw_jets = []
    words = []
    written = 0
    for event_number, event in enumerate(events):
        jets = find_jets(event)
        for eta in range(ETA):
            calibrated = []
            for c, phi, raw in jets:
                if c != eta:
                    continue
                table = table_index(phi)
                address = table_address(eta, raw)
                et = calibrate(raw, tables[table][address])
                raw_jets.append((event_number, eta, phi, raw, table, address, et))
                calibrated.append((et, phi))
            ranked = sort_ring(calibrated)
            written += len(ranked)
            words += ring_words(ring_records(event_number, eta, ranked))

    counts = {
        "beats": len(events) * ETA * 4,
        "words": len(words),
        "events": len(events),
        "rings": len(events) * ETA,
        "jets_found": len(raw_jets),
        "jets_written": written,
    }
    return raw_jets, words, counts
