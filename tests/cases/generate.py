#!/usr/bin/env python3
# Test case generator

import argparse
import math
import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(ROOT / "model"))

from mhtmodel import algorithm, board, stimulus  # noqa: E402
from mhtmodel.constants import COLUMNS, ROWS  # noqa: E402

TABLE = algorithm.default_calibration()


class Event:
    def __init__(self, note, fill=0):
        self.note = note
        self.fill = fill
        self.towers = {}
        self.hand = None

    def set(self, row, col, value):
        self.towers[(row, col % COLUMNS)] = value
        return self

    def jet(self, row, col, seed, spread=0.4):
        # Put a seed with a falling ring of neighbours, every neighbour below the seed
        for dr in (-1, 0, 1):
            for dc in (-1, 0, 1):
                r = row + dr
                if 0 <= r < ROWS and (dr or dc):
                    share = spread if dr == 0 or dc == 0 else spread / 2
                    self.set(r, col + dc, min(seed - 1, int(seed * share)))
        return self.set(row, col, seed)

    def grid(self):
        grid = [[self.fill] * COLUMNS for _ in range(ROWS)]
        for (row, col), value in self.towers.items():
            grid[row][col] = value
        return grid

    def to_json(self):
        spec = {"note": self.note}
        if self.fill:
            spec["fill"] = self.fill
        spec["towers"] = [[r, c, v] for (r, c), v in sorted(self.towers.items()) if v != self.fill]
        if self.hand:
            spec["hand"] = dict(self.hand)
        return spec


def seeds_of(event, threshold=4):
    return algorithm.find_seeds(event.grid(), threshold)


def expect_seeds(event, positions, ties=(), threshold=4):
    # Check the seeds, taking exactly one of each tie group whichever half is strict
    found = set(seeds_of(event, threshold))
    wanted = {(r, c % COLUMNS) for r, c in positions}
    for group in ties:
        winners = [(r, c % COLUMNS) for r, c in group if (r, c % COLUMNS) in found]
        if len(winners) != 1:
            raise AssertionError(f"{event.note}: tie group {group} has winners {winners}")
        wanted.add(winners[0])
    if found != wanted:
        raise AssertionError(f"{event.note}: seeds {sorted(found)}, wanted {sorted(wanted)}")


def result_of(event, seed_threshold=4, ht_threshold=30, table=TABLE):
    return algorithm.process_event(event.grid(), seed_threshold, ht_threshold, table)


def case(name, description, covers, events, settings=None, link_errors=None, writes=None):
    content = dict(
        name=name,
        description=description,
        covers=covers,
        settings=settings or {},
        events=[event.to_json() for event in events],
        link_errors=link_errors or [],
    )
    if writes:
        content["writes"] = writes
    return content


def realistic_event(rng, note, jets=(1, 5), noise=0.15, low=20, high=400):
    event = Event(note)

    # Lay a low noise floor below the seed threshold
    for row in range(ROWS):
        for col in range(COLUMNS):
            if rng.random() < noise:
                event.set(row, col, rng.randint(1, 3))

    # Deposit jets with a round profile
    for _ in range(rng.randint(*jets)):
        energy = math.exp(rng.uniform(math.log(low), math.log(high)))
        row, col = rng.randrange(ROWS), rng.randrange(COLUMNS)
        width = rng.uniform(0.6, 1.2)
        weights = {(dr, dc): math.exp(-(dr * dr + dc * dc) / (2 * width * width)) for dr, dc in algorithm.CONE_OFFSETS}
        total = sum(weights.values())
        for (dr, dc), weight in weights.items():
            r = row + dr
            if 0 <= r < ROWS:
                value = event.towers.get((r, (col + dc) % COLUMNS), 0) + round(energy * weight / total)
                event.set(r, col + dc, min(255, value))
    return event


# Give random events a band and central threshold away from the defaults, so
# that their central fields differ from the full-grid fields
NARROW_CENTRAL = {"central_band": 12, "central_threshold": 45}


def check_central_apart(name, events, settings, least):
    # Count the events whose central codes differ from the full-grid codes
    apart = 0
    for event in events:
        result = algorithm.process_event(event.grid(), 4, settings.get("ht_threshold", 30), TABLE,
                                         central_band=settings["central_band"],
                                         central_threshold=settings["central_threshold"])
        apart += any(result["central_" + key] != result[key] for key in ("ht_code", "mht_code", "phi_code"))
    if apart < least:
        raise AssertionError(f"{name}: central codes differ from full-grid codes in {apart} events, wanted {least}")
    print(f"{name}: central codes differ from full-grid codes in {apart} of {len(events)} events")


# Cases

def smoke():
    seam = Event("seam jets in columns 61 to 2, a jet on the 10/11 boundary")
    seam.jet(3, 61, 120).jet(9, 63, 90).jet(15, 1, 150).jet(27, 2, 60).jet(10, 30, 110).jet(11, 40, 80)
    expect_seeds(seam, [(3, 61), (9, 63), (15, 1), (27, 2), (10, 30), (11, 40)])

    early = Event("jets in columns 4 to 8 after the seam event, equal towers in one row")
    early.jet(5, 4, 70).jet(12, 6, 95).jet(19, 8, 130).jet(26, 5, 45).jet(33, 7, 200)
    early.set(40, 20, 70).set(40, 22, 70)
    expect_seeds(early, [(5, 4), (12, 6), (19, 8), (26, 5), (33, 7)], ties=[[(40, 20), (40, 22)]])

    saturated = Event("flagged jet above the HT threshold, 255 inside and outside the cone")
    saturated.set(20, 40, 255).set(20, 39, 255).set(21, 40, 180).set(17, 37, 255).jet(35, 10, 90)
    expect_seeds(saturated, [(35, 10)], ties=[[(20, 40), (20, 39), (17, 37)]])

    offsets = Event("cone towers at (0,4), (4,0), (3,3), (2,3) around a seed on the 21/22 boundary")
    offsets.set(21, 12, 100).set(21, 16, 11).set(25, 12, 22).set(24, 15, 44).set(23, 15, 33)
    expect_seeds(offsets, [(21, 12)])

    ties = Event("equal towers across the seam and across the 32/33 boundary")
    ties.set(30, 63, 90).set(30, 0, 90).set(32, 10, 75).set(33, 10, 75).jet(8, 30, 60)
    expect_seeds(ties, [(8, 30)], ties=[[(30, 63), (30, 0)], [(32, 10), (33, 10)]])

    rng = random.Random(101)
    mixed = realistic_event(rng, "realistic jets on a noise floor", jets=(3, 5))

    return case(
        "smoke",
        "Short mix of the seam, a bank boundary, ties, saturation and cone edges for a quick CI run.",
        ["phi seam", "bank boundary", "tie", "saturation", "cone shape", "back to back seam"],
        [seam, early, saturated, offsets, ties, mixed],
    )


def bank_boundaries():
    on_rows = Event("seeds on rows 10, 11, 21, 22, 32 and 33 with cones across the boundary")
    for n, (row, col) in enumerate([(10, 5), (11, 15), (21, 25), (22, 35), (32, 45), (33, 55)]):
        on_rows.jet(row, col, 60 + 25 * n, spread=0.6)
        on_rows.set(row + 3, col, 20 + n).set(row - 3, col, 10 + n)
    expect_seeds(on_rows, [(10, 5), (11, 15), (21, 25), (22, 35), (32, 45), (33, 55)])

    halo = Event("window towers across a boundary decide the seed, four rows away")
    pairs = [((10, 3), 90, (14, 5), 60), ((7, 12), 60, (11, 13), 90), ((21, 22), 90, (25, 20), 60),
             ((18, 31), 60, (22, 30), 90), ((32, 42), 90, (36, 44), 60), ((29, 52), 60, (33, 52), 90)]
    for (a, va, b, vb) in pairs:
        halo.set(*a, va).set(*b, vb)
    expect_seeds(halo, [a if va > vb else b for a, va, b, vb in pairs])

    far = Event("halo towers just outside the window leave both seeds")
    for row, col in [(10, 3), (15, 3), (21, 20), (26, 21), (32, 40), (27, 42), (6, 55), (11, 60)]:
        far.set(row, col, 50 + row)
    expect_seeds(far, [(10, 3), (15, 3), (21, 20), (26, 21), (32, 40), (27, 42), (6, 55), (11, 60)])

    edges = Event("cones clipped at rows 0, 1, 42 and 43")
    edges.jet(0, 10, 120, spread=0.7).jet(1, 20, 100).jet(42, 30, 140).jet(43, 40, 90, spread=0.7)
    edges.set(3, 10, 30).set(40, 40, 30)
    expect_seeds(edges, [(0, 10), (1, 20), (42, 30), (43, 40)])

    busy = Event("jets on every boundary row in nearby columns")
    positions = [(10, 0), (21, 0), (32, 0), (11, 5), (22, 5), (33, 5), (10, 10), (21, 10), (32, 10),
                 (11, 15), (22, 15), (33, 15), (16, 20), (27, 20), (5, 20), (38, 20)]
    for n, (row, col) in enumerate(positions):
        busy.jet(row, col, 40 + 9 * n)
    expect_seeds(busy, positions)

    return case(
        "bank_boundaries",
        "Jets and seed windows on the bank boundaries between rows 10/11, 21/22 and 32/33, and cones clipped at the eta edges.",
        ["bank boundary", "halo", "eta clipping", "cone across banks"],
        [on_rows, halo, far, edges, busy],
    )


def seam():
    first = Event("seam jets in every column from 60 to 3")
    seam_seeds = [(2 + 5 * n, 60 + n) for n in range(8)]
    for n, (row, col) in enumerate(seam_seeds):
        first.jet(row, col, 50 + 20 * n, spread=0.5)
    expect_seeds(first, seam_seeds)

    def early_and_seam(note, early_rows, seam_part):
        event = Event(note)
        for n, row in enumerate(early_rows):
            event.jet(row, 4 + n, 70 + 15 * n)
        for row, col, value in seam_part:
            event.jet(row, col, value)
        expect_seeds(event, [(row, 4 + n) for n, row in enumerate(early_rows)] + [(r, c) for r, c, _ in seam_part])
        return event

    second = early_and_seam("jets in columns 4 to 8 and seam jets", [1, 6, 11, 16, 21],
                            [(28, 61, 120), (34, 63, 90), (40, 1, 150)])
    third = early_and_seam("jets in columns 4 to 8 and seam jets again", [22, 27, 32, 37, 42],
                           [(3, 62, 80), (9, 0, 110), (15, 2, 75)])
    third.set(40, 61, 50).set(42, 1, 70)
    expect_seeds(third, [(22, 4), (27, 5), (32, 6), (37, 7), (42, 8), (3, 62), (9, 0), (15, 2), (42, 1)])

    fourth = Event("jets in columns 4 to 8 only")
    for n, row in enumerate([3, 10, 17, 24, 31]):
        fourth.jet(row, 4 + n, 200 - 20 * n)
    expect_seeds(fourth, [(3, 4), (10, 5), (17, 6), (24, 7), (31, 8)])

    wide = Event("cones reaching across the seam from columns 63 and 0")
    wide.set(12, 63, 160)
    for dr, dc in algorithm.CONE_OFFSETS:
        if (dr, dc) != (0, 0) and 0 <= 12 + dr < ROWS:
            wide.set(12 + dr, 63 + dc, 5 + abs(dr) + abs(dc))
    wide.set(30, 0, 140).set(30, 60, 40).set(30, 4, 45).set(26, 0, 30).set(34, 0, 35)
    expect_seeds(wide, [(12, 63), (30, 0)])

    return case(
        "seam",
        "Jets in columns 60 to 63 and 0 to 3 of one event and in columns 4 to 8 of the next, back to back, and cones across the phi seam.",
        ["phi seam", "back to back seam", "seam window switch", "cone across seam"],
        [first, second, third, fourth, wide, Event("empty after the seam events")],
    )


def cone_offsets():
    values = {(0, 4): 1, (4, 0): 2, (3, 3): 4, (2, 3): 8, (1, 4): 16, (4, 1): 32}

    def place(event, row, col, seed, sign_row, sign_col):
        event.set(row, col, seed)
        for (dr, dc), value in values.items():
            event.set(row + sign_row * dr, col + sign_col * dc, value)

    boundary = Event("offset towers 1, 2, 4, 8, 16, 32 at (0,4), (4,0), (3,3), (2,3), (1,4), (4,1) across boundaries")
    place(boundary, 10, 20, 100, 1, 1)
    place(boundary, 33, 44, 100, -1, -1)
    place(boundary, 22, 5, 100, -1, 1)
    expect_seeds(boundary, [(10, 20), (33, 44), (22, 5)])

    across = Event("the same offsets across the phi seam")
    place(across, 5, 62, 100, 1, 1)
    place(across, 25, 1, 100, -1, -1)
    place(across, 38, 61, 100, 1, 1)
    expect_seeds(across, [(5, 62), (25, 1), (38, 61)])

    literal = Event("50 GeV at (0,4) from a 100 GeV seed is in, 50 GeV at (3,3) is out")
    literal.set(10, 63, 100).set(10, 3, 50).set(40, 30, 100).set(43, 33, 50)
    literal.set(21, 40, 100).set(25, 40, 50).set(30, 12, 100).set(32, 15, 50)
    expect_seeds(literal, [(10, 63), (40, 30), (21, 40), (30, 12)])

    both = Event("offsets on a bank boundary and the seam together")
    place(both, 21, 61, 100, 1, 1)
    place(both, 33, 2, 90, -1, -1)
    expect_seeds(both, [(21, 61), (33, 2)])

    # Check the sums against the offsets by hand
    raws = {(j["eta"], j["phi"]): j["raw"] for j in result_of(boundary)["jets"] + result_of(across)["jets"]}
    if any(raw != 111 for raw in raws.values()):
        raise AssertionError(f"cone offsets: raw sums {raws}, wanted 111 each")

    return case(
        "cone_offsets",
        "Cone membership at offsets (0,4), (4,0), (3,3), (2,3), (1,4) and (4,1) on bank boundaries and across the phi seam; only the first, second and fourth are in the cone.",
        ["cone shape", "bank boundary", "phi seam", "DR-1"],
        [boundary, across, literal, both],
    )


def ties():
    rows = Event("equal towers in both halves of the window")
    groups = [[(5, 10), (5, 12)], [(15, 10), (18, 10)], [(30, 20), (34, 24)], [(40, 36), (36, 40)],
              [(25, 40), (25, 42), (25, 44)], [(10, 50), (10, 53), (10, 56)], [(2, 30), (2, 31)]]
    for n, group in enumerate(groups):
        for position in group:
            rows.set(*position, 60 + 10 * n)
    rows.set(42, 5, 77).set(42, 10, 77)
    expect_seeds(rows, [(42, 5), (42, 10)], ties=groups)

    banks = Event("equal towers across the bank boundaries")
    groups_banks = [[(10, 20), (11, 20)], [(21, 30), (22, 31)], [(32, 40), (36, 38)], [(29, 50), (33, 50)],
                    [(7, 60), (11, 62)], [(18, 5), (22, 2)]]
    for n, group in enumerate(groups_banks):
        for position in group:
            banks.set(*position, 80 + 10 * n)
    expect_seeds(banks, [], ties=groups_banks)

    across = Event("equal towers across the phi seam")
    groups_seam = [[(30, 63), (30, 0)], [(10, 62), (11, 2)], [(20, 60), (16, 0)], [(40, 1), (40, 61)],
                   [(2, 63), (2, 1), (4, 3)]]
    for n, group in enumerate(groups_seam):
        for position in group:
            across.set(*position, 90 + 10 * n)
    expect_seeds(across, [], ties=groups_seam)

    # Find raw sums that calibrate to one energy in different rows
    energies = {}
    for row in (3, 17, 29):
        for raw in range(150, 255):
            energies.setdefault(algorithm.calibrate(raw, row, TABLE), {})[row] = raw
    shared = [(e, rows_) for e, rows_ in sorted(energies.items(), reverse=True) if len(rows_) == 3]
    energy, shared_rows = shared[0]
    sort = Event(f"equal calibrated energies {energy} in rows 3, 17 and 29, and in one row")
    sort.set(3, 10, shared_rows[3]).set(17, 40, shared_rows[17]).set(29, 25, shared_rows[29])
    sort.set(3, 50, shared_rows[3]).set(40, 10, 200).set(40, 30, 200).set(40, 20, 200)
    sort.set(3, 43, 200).set(40, 43, 200).set(10, 60, 230).set(36, 60, 230).set(23, 55, 100)
    sort.set(10, 20, 150).set(25, 5, 120)
    sorted_jets = result_of(sort)["jets"]
    if len(sorted_jets) != 14:
        raise AssertionError(f"ties: sort event has {len(sorted_jets)} jets")

    threshold = Event("towers at the seed threshold and one count above")
    threshold.set(0, 0, 4).set(0, 20, 5).set(43, 40, 4).set(43, 50, 5).set(20, 30, 4)
    expect_seeds(threshold, [(0, 20), (43, 50)])

    return case(
        "ties",
        "Equal towers in each half of the seed window, across bank boundaries and across the phi seam, equal calibrated energies in the sort, and towers at the seed threshold.",
        ["tie", "bank boundary", "phi seam", "sort order", "seed threshold"],
        [rows, banks, across, sort, threshold],
    )


def saturation():
    settings = {"ht_threshold": 400}

    below = Event("flagged jet below the HT threshold with unflagged jets above it")
    below.set(20, 10, 255).jet(5, 40, 250, spread=0.5).jet(35, 50, 200, spread=0.6)
    result = result_of(below, ht_threshold=400)
    flagged = [j for j in result["jets"] if j["flag"]]
    if result["saturated"] or not flagged or flagged[0]["energy"] > 400 or result["ht"] == 0:
        raise AssertionError("saturation: first event needs a flagged jet below threshold and a normal sum")

    above = Event("flagged jet above the HT threshold, a 255 inside the cone and one outside")
    above.set(30, 40, 255).set(30, 39, 255).set(28, 40, 200).set(31, 41, 150).set(27, 37, 255)
    above.jet(8, 20, 180, spread=0.6)
    result = result_of(above, ht_threshold=400)
    if not result["saturated"] or result["ht_code"] != 255:
        raise AssertionError("saturation: second event must saturate")

    outside = Event("255 at the window corner, outside the seed's cone")
    outside.set(10, 30, 255).set(6, 26, 255).jet(30, 5, 120)
    expect_seeds(outside, [(30, 5)], ties=[[(10, 30), (6, 26)]])

    mixed = Event("one flagged jet below and one above the HT threshold")
    mixed.set(12, 12, 255).set(33, 45, 255).set(33, 44, 255).set(34, 45, 254).set(32, 45, 254)
    result = result_of(mixed, ht_threshold=400)
    if not result["saturated"] or [j["flag"] for j in result["jets"]].count(True) != 2:
        raise AssertionError("saturation: fourth event needs two flagged jets")

    overflow = Event("HT above 4,095 without a flag gives the top code by overflow")
    for n in range(12):
        overflow.jet(3 + 10 * (n % 4), 5 * n + 2, 240, spread=0.9)
    result = result_of(overflow, ht_threshold=400)
    if result["saturated"] or result["ht"] < 4096:
        raise AssertionError("saturation: overflow event must overflow without a flag")

    almost = Event("towers of 254 are not saturated")
    almost.set(20, 20, 254).set(20, 19, 254).set(19, 20, 254).set(21, 20, 253)
    result = result_of(almost, ht_threshold=400)
    if result["saturated"] or result["jets"][0]["flag"]:
        raise AssertionError("saturation: 254 must not flag")

    return case(
        "saturation",
        "Saturated towers inside and outside cones, flagged jets below and above the HT threshold of 400, HT overflow and 254 towers.",
        ["saturation", "flag", "HT threshold", "quad-linear overflow"],
        [below, above, outside, mixed, overflow, almost],
        settings=settings,
    )


def empty_full():
    column = Event("one column of 255")
    for row in range(ROWS):
        column.set(row, 37, 255)
    band = Event("every tower of link 2 at 255")
    for row in range(22, 33):
        for col in range(COLUMNS):
            band.set(row, col, 255)
    checker = Event("checkerboard of 255 and 0")
    for row in range(ROWS):
        for col in range(COLUMNS):
            if (row + col) % 2 == 0:
                checker.set(row, col, 255)
    events = [Event("empty"), Event("every tower 255", fill=255), Event("empty"), Event("every tower 255", fill=255),
              column, band, checker, Event("every tower 5, above the seed threshold", fill=5)]
    if [len(seeds_of(e)) for e in events] != [0, 0, 0, 0, 1, 0, 0, 0]:
        raise AssertionError("empty_full: unexpected seeds")
    return case(
        "empty_full",
        "Empty events and full events (every tower 255, which has no seed because every tower ties), a full column, a full link and a checkerboard.",
        ["empty event", "full event", "saturation", "tie"],
        events,
    )


def dense():
    rng = random.Random(202)
    rows = range(0, 44, 5)
    cols = range(0, 60, 5)

    lattice = Event("108 isolated seeds, several equal calibrated energies among the leading twelve")
    for row in rows:
        for col in cols:
            lattice.set(row, col, rng.randint(5, 180))

    # Give the leading jets equal energies in one row and across rows
    energies = {}
    for row in rows:
        for raw in range(200, 255):
            energies.setdefault(algorithm.calibrate(raw, row, TABLE), {})[row] = raw
    pairs = [(e, r) for e, r in sorted(energies.items(), reverse=True) if len(r) >= 2][:2]
    slots = iter([(r, c) for r in rows for c in cols][::7])
    for _, row_raws in pairs:
        for row, raw in row_raws.items():
            position = next(slots)
            lattice.set(row, position[1], raw)
    for col in (10, 25, 40):
        lattice.set(20, col, 245)
    expect_seeds(lattice, [(r, c) for r in rows for c in cols])

    small = Event("108 small seeds on a shifted lattice, HT below the top code")
    for row in range(2, 44, 5):
        for col in range(3, 63, 5):
            small.set(row, col, rng.randint(6, 30))
    expect_seeds(small, [(r, c) for r in range(2, 44, 5) for c in range(3, 63, 5)])
    if result_of(small)["ht"] >= 4096:
        raise AssertionError("dense: small lattice must not overflow HT")

    flagged = Event("108 isolated seeds of 255")
    for row in rows:
        for col in cols:
            flagged.set(row, col, 255)
    expect_seeds(flagged, [(r, c) for r in rows for c in cols])

    return case(
        "dense",
        "The densest seed pattern, 108 jets per event (9 rows by 12 columns five towers apart), three events back to back.",
        ["dense seeds", "sort order", "jet count", "saturation", "quad-linear overflow"],
        [lattice, small, flagged],
    )


def link_event(rng, note, extra=()):
    event = realistic_event(rng, note, jets=(3, 5), high=250)
    for row, col, value in extra:
        event.jet(row, col, value)
    return event


def link_parity():
    rng = random.Random(303)
    events = []
    for n in range(9):
        extra = [(16, 20, 120), (16, 40, 140), (9, 30, 90), (30, 8, 70)]
        events.append(link_event(rng, f"event {n}, jets in link 1 before and after column 28", extra))
    events[2].note = "parity fails on link 1 at column 29 and on link 3 at column 50: zeroed from columns 28 and 48"
    events[2].jet(14, 26, 110, spread=0.6).set(14, 28, 40).set(14, 29, 35)
    errors = [
        {"kind": "parity", "event": 2, "link": 1, "column": 29},
        {"kind": "parity", "event": 1, "link": 3, "column": 50, "line": 7, "word": 1},
    ]
    return case(
        "link_parity",
        "Link 1 fails parity at column 29 of event 2 (P flipped), link 3 fails parity and CRC at column 50 of event 1 (data bit flipped). Each link is zeroed from the failing block, flagged for four events and normal from the fifth.",
        ["link parity error", "zeroing", "link error flag", "retrain", "cone across zeroed columns"],
        events,
        link_errors=errors,
    )


def link_crc():
    rng = random.Random(404)
    events = []
    for n in range(8):
        extra = [(5, 38, 130), (5, 20, 100), (26, 54, 150), (26, 30, 90)]
        events.append(link_event(rng, f"event {n}, jets in links 0 and 2 around the failing blocks", extra))
    events[1].note = "CRC fails on link 0 in block 9: zeroed from column 36"
    events[3].note = "CRC fails on link 2 in block 13: zeroed from column 52"
    errors = [
        {"kind": "crc", "event": 1, "link": 0, "block": 9},
        {"kind": "crc", "event": 3, "link": 2, "block": 13},
    ]
    return case(
        "link_crc",
        "Link 0 fails CRC in block 9 of event 1 and link 2 in block 13 of event 3, every BC passing parity. The event number comes from link 1 while link 0 is bad.",
        ["link CRC error", "zeroing", "link error flag", "retrain", "event number rule"],
        events,
        link_errors=errors,
    )


def random_events():
    rng = random.Random(505)
    events = [realistic_event(rng, f"random event {n}", jets=(0, 6)) for n in range(32)]
    settings = {"first_bunch": 1000, "first_event": 40, **NARROW_CENTRAL}
    check_central_apart("random", events, settings, len(events) // 2)
    return case(
        "random",
        "Random events with a few jets of 20 to 400 GeV on a noise floor of 1 to 3 GeV, at central band 12 and central threshold 45.",
        ["random", "realistic spread", "central band 12"],
        events,
        settings=settings,
    )


def orbit_wrap():
    rng = random.Random(606)
    events = []
    for n in range(6):
        event = realistic_event(rng, f"event {n}", jets=(2, 4))
        event.jet(6, 62, 100).jet(30, 1, 80)
        events.append(event)
    events[2].note = "straddles the orbit wrap: column 19 at BCN 3563, column 20 at BCN 0"
    events[2].jet(15, 19, 130).jet(22, 20, 110).jet(38, 21, 90)
    return case(
        "orbit_wrap",
        "Events straddling the BCN wrap at ORBIT_LENGTH 3,564 with a BCR every orbit, and event numbers wrapping from 127 to 0.",
        ["orbit wrap", "event number wrap", "bunch number"],
        events,
        settings={"first_bunch": 3416, "first_event": 125},
    )


def custom_table(rng):
    table = []
    for n in range(256):
        g = n % 4
        table.append((rng.randint(-400, 400), rng.randint(600, 2047), rng.randint(-60, 60) if g else 0))

    # Make a few entries clamp at both ends
    table[4 * 10 + 1] = (-2048, 100, -2048)
    table[4 * 30 + 2] = (2047, 2047, 2047)
    table[4 * 20 + 3] = (-2048, 2047, -2048)
    return table


def calibration_custom():
    rng = random.Random(707)
    table = custom_table(rng)
    events = []

    ranges = Event("raw sums in every energy range")
    ranges.set(5, 5, 40).jet(15, 15, 150, spread=0.2).jet(25, 25, 200, spread=0.6).jet(35, 35, 250, spread=0.9)
    events.append(ranges)

    clamp = Event("rows with entries that clamp at 0 and at 4,095")
    clamp.jet(10, 10, 150, spread=0.1).jet(30, 30, 200, spread=0.65).jet(20, 50, 250, spread=0.9)
    events.append(clamp)
    result = result_of(clamp, table=table)
    energies = sorted(j["energy"] for j in result["jets"])
    if energies[0] != 0 or energies[-1] != 4095:
        raise AssertionError(f"calibration_custom: clamps not reached, {energies}")

    for n in range(3):
        events.append(realistic_event(rng, f"realistic event {n}", jets=(3, 6), high=400))
    return case(
        "calibration_custom",
        "A non-default calibration table with negative coefficients and entries that clamp at 0 and 4,095.",
        ["calibration", "clamp", "energy range"],
        events,
        settings={"calibration": [list(entry) for entry in table]},
    )


def thresholds():
    settings = {"seed_threshold": 30, "ht_threshold": 100}
    at_seed = Event("towers at the seed threshold of 30 and one above")
    at_seed.set(10, 10, 30).set(20, 20, 31).set(30, 30, 30).set(40, 40, 31).set(5, 50, 29)
    expect_seeds(at_seed, [(20, 20), (40, 40)], threshold=30)

    # Find raw sums that calibrate to exactly 100 and 101
    at_ht = Event("jets calibrated to exactly the HT threshold and one above")
    placed = []
    for row in (8, 18, 28, 38):
        for target in (100, 101):
            raw = next(r for r in range(31, 256) if algorithm.calibrate(r, row, TABLE) == target)
            col = 5 + (15 * len(placed)) % 60
            at_ht.set(row, col, raw)
            placed.append((row, col, target))
    result = result_of(at_ht, seed_threshold=30, ht_threshold=100)
    if result["ht"] != 101 * 4:
        raise AssertionError(f"thresholds: HT {result['ht']}, wanted 404")

    rng = random.Random(808)
    events = [at_seed, at_ht] + [realistic_event(rng, f"realistic event {n}", jets=(2, 5)) for n in range(2)]
    return case(
        "thresholds",
        "Seed threshold 30 and HT threshold 100, with towers and calibrated energies exactly at each threshold and one above.",
        ["seed threshold", "HT threshold", "register settings"],
        events,
        settings=settings,
    )


def playback():
    rng = random.Random(909)
    events = [realistic_event(rng, f"playback event {n}", jets=(2, 5)) for n in range(3)]
    events.append(Event("seam and boundary jets from playback").jet(10, 62, 140).jet(21, 2, 90).jet(33, 30, 255))
    return case(
        "playback",
        "Events run from the playback memories at full rate; the links carry the same events and the records have the playback bit set.",
        ["playback"],
        events,
        settings={"playback": True},
    )


def long_run(count=1000, seed=1010):
    # Draw a mix of quiet, realistic, busy and saturated events from one fixed seed
    rng = random.Random(seed)
    events = []
    for n in range(count):
        draw = rng.random()
        if draw < 0.05:
            event = Event(f"long event {n}, empty")
        elif draw < 0.15:
            event = realistic_event(rng, f"long event {n}, busy", jets=(8, 16), high=600)
        elif draw < 0.20:
            event = realistic_event(rng, f"long event {n}, saturated tower", jets=(1, 4))
            event.set(rng.randrange(ROWS), rng.randrange(COLUMNS), 255)
        else:
            event = realistic_event(rng, f"long event {n}", jets=(0, 8))
        events.append(event)
    settings = {"first_bunch": 0, "first_event": 0, **NARROW_CENTRAL}
    check_central_apart("long", events, settings, count // 2)
    return case(
        "long",
        f"{count} random events back to back from seed {seed}, at central band 12 and central threshold 45, written at run time for the full-length run.",
        ["full rate", "constant latency", "orbit wrap", "SDRAM ring", "central band 12"],
        events,
        settings=settings,
    )


# Central sums

def in_force(settings, writes, count):
    # Give each event the register values of the case, as the model applies them
    merged = dict(stimulus.DEFAULT_SETTINGS)
    merged.update(settings)
    return stimulus.event_values(merged, stimulus.normalise_writes(writes, count), count)


def central_results(events, settings, writes, table=TABLE):
    values = in_force(settings, writes, len(events))
    return [
        algorithm.process_event(event.grid(), settings.get("seed_threshold", 4), value["ht_threshold"], table,
                                central_band=value["central_band"], central_threshold=value["central_threshold"])
        for event, value in zip(events, values)
    ], values


def write(event, register, value):
    return {"event": event, "register": register, "value": value}


def central_energies(result, band, threshold):
    return sorted(j["energy"] for j in result["jets"] if algorithm.is_central(j["eta"], band) and j["energy"] > threshold)


def filler(note, row=21, col=32, seed=60):
    # Fill an event with one jet while the next write's SPI frame runs
    event = Event(f"{note}, one jet while the next write's frame runs").jet(row, col, seed)
    expect_seeds(event, [(row, col)])
    return event


def central_band_edges():
    settings = {"central_band": 10}
    writes = [write(3, "CENTRAL_BAND", 1), write(6, "CENTRAL_BAND", 22), write(9, "CENTRAL_BAND", 5)]

    # Put jets on the rows just outside and just inside each band
    layouts = [
        ("band 10: jets on rows 11 and 32 outside, 12 and 31 inside", [11, 12, 31, 32]),
        ("band 1: jets on rows 20 and 23 outside, 21 and 22 inside", [20, 21, 22, 23]),
        ("band 22: jets on rows 0 and 43 and on the band 10 edges, all inside", [0, 11, 12, 31, 32, 43]),
        ("band 5: jets on rows 16 and 27 outside, 17 and 26 inside", [16, 17, 26, 27]),
    ]
    edges = []
    for note, rows in layouts:
        event = Event(note)
        for n, row in enumerate(rows):
            event.jet(row, 6 + 10 * n, 60 + 17 * n)
        expect_seeds(event, [(row, 6 + 10 * n) for n, row in enumerate(rows)])
        edges.append(event)

    # Leave two one-jet events before each band write
    events = [edges[0]]
    for band, event in zip((10, 1, 22), edges[1:]):
        events += [filler(f"band {band}"), filler(f"band {band}"), event]

    # Check that exactly the inner rows enter the central sums
    results, values = central_results(events, settings, writes)
    wanted = [[12, 31], [21, 22], [0, 11, 12, 31, 32, 43], [17, 26]]
    for index, rows, band in zip((0, 3, 6, 9), wanted, (10, 1, 22, 5)):
        result, value = results[index], values[index]
        inside = sorted(j["eta"] for j in result["jets"] if algorithm.is_central(j["eta"], value["central_band"]))
        if value["central_band"] != band or inside != rows:
            raise AssertionError(f"central_band_edges: event {index} band {value['central_band']} takes rows {inside}")
        if result["central_ht"] != sum(central_energies(result, band, 30)):
            raise AssertionError(f"central_band_edges: event {index} central HT {result['central_ht']}")
        if band != 22 and result["central_ht"] == result["ht"]:
            raise AssertionError("central_band_edges: the rows outside the band must change the sums")

    return case(
        "central_band_edges",
        "Jets on the rows just inside and just outside the central band (rows 22 - B - 1, 22 - B, 21 + B and 21 + B + 1) at bands 10, 1, 22 and 5, the band written every third event with one-jet events between.",
        ["central band edge", "CENTRAL_BAND write", "band 1", "band 22"],
        events,
        settings=settings,
        writes=writes,
    )


def seam_jets(event, placed):
    for row, col, seed in placed:
        event.jet(row, col, seed, spread=0.3)
    return event


def central_seam():
    writes = [write(1, "CENTRAL_BAND", 1), write(4, "CENTRAL_BAND", 22)]

    # Mirror the design's failing case: a jet of E' 100 at row 5, column 1 under band 22
    first = Event("band 22: seam jets, one of E' 100 at row 5 column 1, central here but not under the next band")
    first.set(5, 1, 88)
    seam_jets(first, [(21, 60, 70), (12, 62, 90), (22, 2, 110), (30, 63, 80), (16, 3, 60), (40, 61, 130),
                      (35, 3, 75)])
    expect_seeds(first, [(5, 1), (21, 60), (12, 62), (22, 2), (30, 63), (16, 3), (40, 61), (35, 3)])

    second = Event("band 1: seam jets on rows 21 and 22 and outside the band, judged with band 1 after band 22")
    seam_jets(second, [(21, 1, 95), (22, 60, 85), (6, 63, 120), (33, 0, 100), (14, 2, 70), (40, 60, 65),
                       (27, 3, 90)])
    expect_seeds(second, [(21, 1), (22, 60), (6, 63), (33, 0), (14, 2), (40, 60), (27, 3)])

    before = Event("band 1 before the change back: seam jets on rows 21 and 22 and outside the band")
    seam_jets(before, [(22, 1, 90), (21, 60, 100), (5, 62, 115), (34, 0, 95), (13, 3, 75), (41, 61, 70),
                       (28, 2, 85)])
    expect_seeds(before, [(22, 1), (21, 60), (5, 62), (34, 0), (13, 3), (41, 61), (28, 2)])

    after = Event("band 22 again: seam jets outside band 1, central here")
    seam_jets(after, [(5, 1, 120), (21, 61, 90), (37, 63, 110), (12, 0, 80), (28, 3, 95)])
    expect_seeds(after, [(5, 1), (21, 61), (37, 63), (12, 0), (28, 3)])

    events = [first, second, filler("band 1"), before, after, Event("empty after the seam events")]

    # Check that the seam events on both sides of each change differ under each other's band
    results, values = central_results(events, {}, writes)
    bands = [value["central_band"] for value in values]
    if bands != [22, 1, 1, 1, 22, 22]:
        raise AssertionError(f"central_seam: bands per event {bands}")
    jet = next(j for j in results[0]["jets"] if (j["eta"], j["phi"]) == (5, 1))
    if not 95 <= jet["energy"] <= 105:
        raise AssertionError(f"central_seam: the row 5 jet has E' {jet['energy']}, wanted near 100")
    for change in (1, 4):
        for n, other in ((change - 1, bands[change]), (change, bands[change - 1])):
            own = bands[n]
            seam = [j for j in results[n]["jets"] if j["phi"] >= 60 or j["phi"] <= 3]
            marks = [j for j in seam if algorithm.is_central(j["eta"], own) != algorithm.is_central(j["eta"], other)]
            wrong = algorithm.process_event(events[n].grid(), 4, 30, TABLE, central_band=other)
            if not marks or wrong["central_ht_code"] == results[n]["central_ht_code"]:
                raise AssertionError(f"central_seam: event {n} is not changed by band {other}")

    return case(
        "central_seam",
        "Seam jets in columns 60 to 63 and 0 to 3 with CENTRAL_BAND written from 22 to 1 between back-to-back events 0 and 1 and back to 22 between events 3 and 4, so the seam jets of events 0 and 3 leave the lanes after the next event's band is sampled; event 0 holds a jet of E' 100 at row 5, column 1.",
        ["phi seam", "CENTRAL_BAND write", "band per event", "CR-2"],
        events,
        writes=writes,
    )


def central_flags():
    settings = {"central_band": 5, "ht_threshold": 100, "central_threshold": 100}
    writes = [write(3, "HT_THRESHOLD", 400), write(6, "CENTRAL_THRESHOLD", 400), write(9, "HT_THRESHOLD", 100)]

    # Step the thresholds one register at a time: (HT, central) 100/100, 400/100, 400/400, 100/400
    layouts = [
        ("flagged jet inside the band, above both thresholds", 21, (True, True)),
        ("flagged jet outside the band, above both thresholds", 8, (False, True)),
        None,
        ("flagged jet inside the band, above CENTRAL_THRESHOLD and below HT_THRESHOLD", 21, (True, False)),
        ("flagged jet outside the band, above CENTRAL_THRESHOLD and below HT_THRESHOLD", 35, (False, False)),
        None,
        ("flagged jet inside the band, below both thresholds", 22, (False, False)),
        ("flagged jet outside the band, below both thresholds", 35, (False, False)),
        None,
        ("flagged jet inside the band, below CENTRAL_THRESHOLD and above HT_THRESHOLD", 22, (False, True)),
        ("flagged jet outside the band, below CENTRAL_THRESHOLD and above HT_THRESHOLD", 8, (False, True)),
    ]
    events = []
    for layout in layouts:
        if layout is None:
            events.append(filler("no flag", row=30, col=50))
            continue
        event = Event(layout[0])
        event.set(layout[1], 20, 255).jet(25, 45, 150, spread=0.2).jet(10, 5, 120, spread=0.2)
        event.jet(18, 35, 200, spread=0.6)
        expect_seeds(event, [(layout[1], 20), (25, 45), (10, 5), (18, 35)])
        events.append(event)

    # Check which sums each flagged jet saturates
    results, values = central_results(events, settings, writes)
    for n, (result, layout) in enumerate(zip(results, layouts)):
        if layout is None:
            continue
        _, row, wanted = layout
        flagged = next(j for j in result["jets"] if j["flag"])
        central = algorithm.is_central(row, 5)
        states = (result["central_saturated"], result["saturated"])
        if states != wanted or flagged["energy"] <= 200 or central != (row in (21, 22)):
            raise AssertionError(f"central_flags: event {n} saturates {states}, wanted {wanted}")
        if not result["central_saturated"] and result["central_ht"] == 0:
            raise AssertionError(f"central_flags: event {n} needs a central sum beside the flag")
    pairs = {(value["ht_threshold"], value["central_threshold"]) for value in values}
    if pairs != {(100, 100), (400, 100), (400, 400), (100, 400)}:
        raise AssertionError(f"central_flags: threshold pairs {sorted(pairs)}")

    return case(
        "central_flags",
        "A flagged jet (one 255 tower) inside and outside band 5 under each order of CENTRAL_THRESHOLD and HT_THRESHOLD (100 and 400, one register written every third event), with unflagged jets in the sums beside it and one-jet events between the writes.",
        ["saturation", "central saturation", "flag outside band", "HT_THRESHOLD write", "CENTRAL_THRESHOLD write"],
        events,
        settings=settings,
        writes=writes,
    )


def calibrated_raw(row, energy):
    return next(raw for raw in range(1, 256) if algorithm.calibrate(raw, row, TABLE) == energy)


def central_thresholds():
    settings = {"ht_threshold": 100, "central_threshold": 60}
    writes = [write(3, "CENTRAL_THRESHOLD", 150), write(6, "CENTRAL_THRESHOLD", 100)]

    # Place lone towers whose calibrated energies sit at and around both thresholds
    energies = [(14, 50), (18, 60), (22, 61), (26, 100), (30, 101), (34, 150), (10, 151), (20, 220)]
    checked = []
    for note in ("CENTRAL_THRESHOLD 60 below HT_THRESHOLD 100", "CENTRAL_THRESHOLD 150 above HT_THRESHOLD 100",
                 "CENTRAL_THRESHOLD equal to HT_THRESHOLD at 100"):
        event = Event(f"{note}, jets of E' 50, 60, 61, 100, 101, 150, 151 and 220")
        for n, (row, energy) in enumerate(energies):
            event.set(row, 4 + 8 * n, calibrated_raw(row, energy))
        checked.append(event)
    events = [checked[0], filler("CENTRAL_THRESHOLD 60"), filler("CENTRAL_THRESHOLD 60"), checked[1],
              filler("CENTRAL_THRESHOLD 150"), filler("CENTRAL_THRESHOLD 150"), checked[2]]

    results, _ = central_results(events, settings, writes)
    wanted = [[61, 100, 101, 150, 151, 220], [151, 220], [101, 150, 151, 220]]
    for index, central in zip((0, 3, 6), wanted):
        result = results[index]
        got = sorted(j["energy"] for j in result["jets"])
        if got != sorted(e for _, e in energies) or result["central_ht"] != sum(central) or result["ht"] != 622:
            raise AssertionError(f"central_thresholds: energies {got}, central HT {result['central_ht']}")

    return case(
        "central_thresholds",
        "CENTRAL_THRESHOLD below, above and equal to HT_THRESHOLD 100 at band 22, with jets calibrated to exactly each threshold and one above, and one-jet events between the writes.",
        ["central threshold", "HT threshold", "CENTRAL_THRESHOLD write"],
        events,
        settings=settings,
        writes=writes,
    )


def central_whole_band():
    writes = [write(1, "CENTRAL_BAND", 1), write(4, "CENTRAL_BAND", 22)]
    rng = random.Random(1111)
    whole = realistic_event(rng, "band 22: jets anywhere and a flagged jet, central equal to full grid", jets=(4, 6))
    whole.set(2, 40, 255).set(2, 39, 200)

    narrow = Event("band 1: jets on rows 21 and 22 only, central equal to full grid")
    narrow.jet(21, 10, 150).jet(22, 30, 90).jet(21, 50, 200)
    expect_seeds(narrow, [(21, 10), (22, 30), (21, 50)])

    mixed = Event("band 1: jets on rows 20 to 23, central differs from full grid")
    mixed.jet(20, 5, 80).jet(21, 20, 120).jet(22, 35, 100).jet(23, 50, 140)
    expect_seeds(mixed, [(20, 5), (21, 20), (22, 35), (23, 50)])

    again = Event("band 22: the same jets on rows 20 to 23, central equal to full grid")
    again.towers = dict(mixed.towers)
    events = [whole, narrow, mixed, filler("band 1, central equal to full grid"), again]

    results, _ = central_results(events, {}, writes)
    same = [all(r["central_" + key] == r[key] for key in ("ht", "mhx", "mhy", "ht_code", "mht_code", "phi_code"))
            for r in results]
    if same != [True, True, False, True, True] or not results[0]["saturated"]:
        raise AssertionError(f"central_whole_band: central equals full grid {same}")

    return case(
        "central_whole_band",
        "Band 22 and band 1 with equal thresholds: central fields equal the full-grid fields when every jet lies in the band, and differ at band 1 when jets lie outside it.",
        ["band 1", "band 22", "central equals full grid", "CENTRAL_BAND write"],
        events,
        writes=writes,
    )


def central_hand():
    settings = {"central_band": 10}
    writes = [write(1, "CENTRAL_BAND", 22), write(4, "CENTRAL_BAND", 1), write(7, "CENTRAL_THRESHOLD", 101),
              write(10, "CENTRAL_THRESHOLD", 100)]

    # Work the codes out by hand, as in tests/model/test_central.py:
    # row 22 raw 100 calibrates to 101 and projects on column 16 (-50, 1,023) to (-5, 100),
    # row 5 raw 72 calibrates to 82 and projects on column 0 (1,023, 50) to (81, 4).
    # Full grid: HT 183 (code 109), MHT |(-76, -104)| = 129 (code 96), phi step 166.29 (166).
    # Row 22 alone: HT 101 (code 89), MHT |(5, -100)| = 100 (code 89), phi step 194.04 (194).
    full = dict(ht_code=109, mht_code=96, phi_code=166)
    alone = dict(central_ht_code=89, central_mht_code=89, central_phi_code=194)
    both = dict(central_ht_code=109, central_mht_code=96, central_phi_code=166)
    none = dict(central_ht_code=0, central_mht_code=0, central_phi_code=0)
    hands = (
        [("band 10: row 22 central, row 5 not", alone)]
        + [("band 22: both jets central", both)] * 3
        + [("band 1: row 22 central, row 5 not", alone)] * 3
        + [("band 1, CENTRAL_THRESHOLD 101: the row 22 jet of E' 101 is not above it", none)] * 3
        + [("band 1, CENTRAL_THRESHOLD 100: the row 22 jet enters", alone)]
    )
    events = []
    for note, central in hands:
        event = Event(f"{note}; codes worked out by hand").set(22, 16, 100).set(5, 0, 72)
        event.hand = dict(full, **central)
        events.append(event)

    # Check that the writes give each event the settings its note names
    _, values = central_results(events, settings, writes)
    given = [(value["central_band"], value["central_threshold"]) for value in values]
    if given != [(10, 30)] + [(22, 30)] * 3 + [(1, 30)] * 3 + [(1, 101)] * 3 + [(1, 100)]:
        raise AssertionError(f"central_hand: band and threshold per event {given}")

    return case(
        "central_hand",
        "One central jet (row 22, column 16) and one non-central jet (row 5, column 0) with their full-grid and central codes worked out by hand from the calibration and projection tables, under bands 10, 22 and 1 and central thresholds below, at and one below the central jet's E', one register written every third event.",
        ["hand-computed codes", "central and full-grid fields apart", "CR-3", "CENTRAL_BAND write",
         "CENTRAL_THRESHOLD write"],
        events,
        settings=settings,
        writes=writes,
    )


CENTRAL_CASES = [central_band_edges, central_seam, central_flags, central_thresholds, central_whole_band, central_hand]

CASES = [smoke, bank_boundaries, seam, cone_offsets, ties, saturation, empty_full, dense, link_parity, link_crc,
         random_events, orbit_wrap, calibration_custom, thresholds, playback] + CENTRAL_CASES


def dump(value, indent=0):
    pad = " " * indent
    if isinstance(value, (dict, list)) and not value:
        return pad + ("{}" if isinstance(value, dict) else "[]")
    if isinstance(value, dict):
        items = [f'{pad}  "{key}": {dump(item, indent + 2).lstrip()}' for key, item in value.items()]
        return pad + "{\n" + ",\n".join(items) + "\n" + pad + "}"
    if isinstance(value, list) and value and isinstance(value[0], dict):
        return pad + "[\n" + ",\n".join(dump(item, indent + 2) for item in value) + "\n" + pad + "]"
    if isinstance(value, list) and value and isinstance(value[0], list):
        rows = [", ".join(dump(item) for item in value[i:i + 8]) for i in range(0, len(value), 8)]
        return pad + "[\n" + ",\n".join(f"{pad}  {row}" for row in rows) + "\n" + pad + "]"
    if isinstance(value, str):
        return pad + '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    if isinstance(value, bool):
        return pad + ("true" if value else "false")
    if isinstance(value, list):
        return pad + "[" + ", ".join(dump(item) for item in value) + "]"
    return pad + str(value)


def main():
    parser = argparse.ArgumentParser(description="Write the committed test cases, or the full-length run's case")
    parser.add_argument("--long", metavar="FILE", help="write only the full-length case to FILE")
    parser.add_argument("--events", type=int, default=1000, help="events of the full-length case")
    parser.add_argument("--seed", type=int, default=1010, help="seed of the full-length case")
    arguments = parser.parse_args()
    if arguments.long:
        content = long_run(arguments.events, arguments.seed)
        pathlib.Path(arguments.long).write_text(dump(content) + "\n")
        print(f"wrote {arguments.long}: {len(content['events'])} events from seed {arguments.seed}")
        return 0

    for build in CASES:
        content = build()
        for error in content["link_errors"]:
            board.link_outage(error["event"], error.get("block", error.get("column", 0) // 4))
        path = HERE / f"{content['name']}.json"
        path.write_text(dump(content) + "\n")

        # Load the written case back, which checks the writes and the hand fields
        if build in CENTRAL_CASES:
            stimulus.build_run(stimulus.load_case(path))
        print(f"wrote {path.relative_to(ROOT)}: {len(content['events'])} events, {len(content.get('writes', []))} writes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
