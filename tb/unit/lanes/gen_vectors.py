#!/usr/bin/env python3
# Lane, sorter and sum test vectors

import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from mhtmodel import algorithm, constants, tables  # noqa: E402

ROWS = 44
COLUMNS = 64
LANES = 16
ENGINES = 4
LINK_ROWS = 11
LANE_LATENCY = 6
SUMS_LATENCY = 10
SEAM = (60, 61, 62, 63, 0, 1, 2, 3)
SORTER_BCS = 4
FIELDS = 13
BANDS = 32


# Independent reference written from the specification text
def reference_range(raw):
    return 0 if raw < 64 else 1 if raw < 256 else 2 if raw < 1024 else 3


def reference_calibrate(raw, row, table):
    c0, c1, c2 = table[4 * row + reference_range(raw)]
    t = c0 * 256 + c1 * raw + c2 * ((raw * raw) >> 10)
    return min(4095, max(0, t >> 10))


def reference_trig():
    half_up = lambda v: int(math.floor(v + 0.5))  # noqa: E731
    angles = [2 * math.pi * (c + 0.5) / 64 for c in range(COLUMNS)]
    return [half_up(1024 * math.cos(a)) for a in angles], [half_up(1024 * math.sin(a)) for a in angles]


COS, SIN = reference_trig()
ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def reference_project(energy, col):
    return (energy * COS[col]) >> 10, (energy * SIN[col]) >> 10


def reference_rotation(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, a in enumerate(ANGLES):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + a
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - a
    return x, z


def reference_cordic(mhx, mhy):
    if mhx == 0 and mhy == 0:
        return 0, 0
    x = reference_rotation(16 * mhx, 16 * mhy)[0]
    scale = 2 ** (23 - len(format(max(abs(mhx), abs(mhy)), "b")))
    z = reference_rotation(mhx * scale, mhy * scale)[1]
    return (min(x, 262143) * 39797 + 524288) >> 20, ((z % 65536 + 128) >> 8) % 256


def reference_quad(v):
    for limit, shift, base in ((64, 0, 0), (256, 2, 64), (1024, 4, 128), (4096, 6, 192)):
        if v < limit:
            return base + (v >> shift)
    return 255


def reference_central(row, band):
    return 22 - band <= row <= 21 + band


def agree(what, model, reference):
    if model != reference:
        raise SystemExit(f"model and reference disagree on {what}: {model} != {reference}")
    return model


def calibrate(raw, row, table):
    return agree(f"calibrate({raw}, {row})", algorithm.calibrate(raw, row, table),
                 reference_calibrate(raw, row, table))


def project(energy, col):
    return agree(f"project({energy}, {col})", algorithm.project(energy, col), reference_project(energy, col))


def cordic(mhx, mhy):
    return agree(f"cordic({mhx}, {mhy})", algorithm.cordic(mhx, mhy), reference_cordic(mhx, mhy))


def quad(v):
    return agree(f"quad_linear({v})", algorithm.quad_linear(v), reference_quad(v))


def central(row, band):
    return agree(f"is_central({row}, {band})", bool(algorithm.is_central(row, band)), reference_central(row, band))


def word(c0, c1, c2):
    return ((c2 & 0xFFF) << 24) | ((c1 & 0xFFF) << 12) | (c0 & 0xFFF)


def line(*values):
    values = list(values) + [0] * (FIELDS - len(values))
    return " ".join(str(v) for v in values)


# Calibration lane: host writes, jets and closes, one operation per line
def lane_vectors(rng, table_file):
    table = list(algorithm.default_calibration())
    hex_table = tables.parse_calibration(tables.read_memory(table_file))
    agree("the default table file", hex_table, table)
    lines = []
    cycle = 5
    counts = dict(jets=0, writes=0, closes=0, drops=0, either=0)

    def jet(raw, row, col, flag=0, tag=0, gap=1, before=None):
        nonlocal cycle
        energy = calibrate(raw, row, table)
        ex, ey = project(energy, col)
        first = (energy, ex, ey)
        second = first
        if before is not None:
            other = calibrate(raw, row, before)
            second = (other,) + project(other, col)
            counts["either"] += first != second
        lines.append(line(2, cycle, raw, row, col, flag, tag, *first, *second))
        counts["jets"] += 1
        cycle += gap

    def write(address, c0, c1, c2, gap=1):
        nonlocal cycle
        table[address] = (c0, c1, c2)
        lines.append(line(1, cycle, address, word(c0, c1, c2)))
        counts["writes"] += 1
        cycle += gap

    # Range boundaries with the default table, every row and column
    for raw in (0, 1, 63, 64, 65, 255, 256, 257, 1023, 1024, 1025, 4095, 8191, 12495, 16383):
        for row in (0, 21, 43):
            jet(raw, row, rng.randrange(COLUMNS), tag=raw & 3)
    for col in range(COLUMNS):
        jet(rng.randrange(12496), rng.randrange(ROWS), col, flag=col & 1, tag=col & 3)

    # Back-to-back jets and a close in the stream
    for n in range(40):
        jet(rng.randrange(16384), rng.randrange(ROWS), rng.randrange(COLUMNS), flag=n & 1, tag=n & 3, gap=1)
        if n % 7 == 3:
            lines.append(line(3, cycle - 1, n & 3, rng.randrange(4096), (n // 7) % 2))
            counts["closes"] += 1
            counts["drops"] += (n // 7) % 2

    # Clamps at both ends through host-written entries
    write(4 * 10 + 3, -2048, -2048, -2048)
    write(4 * 11 + 3, 2047, 2047, 2047)
    write(4 * 12 + 0, -2048, 0, 0)
    write(4 * 13 + 1, 2047, 2047, 0, gap=2)
    for raw in (1024, 5000, 12495, 16383):
        jet(raw, 10, 5)
        jet(raw, 11, 40)
    for raw in (0, 1, 63):
        jet(raw, 12, 17)
    for raw in (64, 100, 255):
        jet(raw, 13, 50)

    # Random tables and jets
    for _ in range(300):
        address = rng.randrange(256)
        write(address, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(-2048, 2048),
              gap=1)
    for n in range(600):
        row = rng.randrange(ROWS)
        raw = rng.choice((rng.randrange(64), rng.randrange(64, 1024), rng.randrange(1024, 16384)))
        jet(raw, row, rng.randrange(COLUMNS), flag=rng.randrange(2), tag=rng.randrange(4), gap=rng.choice((1, 1, 3)))

    # A write and a read of one entry in the same cycle may give either word
    for n in range(20):
        row, raw = rng.randrange(ROWS), rng.randrange(1024, 12496)
        before = list(table)
        write(4 * row + 3, rng.randrange(-2048, 2048), rng.randrange(-2048, 2048), rng.randrange(-2048, 2048),
              gap=0)
        jet(raw, row, rng.randrange(COLUMNS), before=before, gap=2)

    # Restore the default table for the later tests
    for address, entry in enumerate(algorithm.default_calibration()):
        if table[address] != entry:
            write(address, *entry)
    return lines, counts


# Place an event's jets on the lanes: one jet per lane per BC, three per engine
def lane_of(row):
    engine = row // LINK_ROWS
    return 4 * engine + min((row % LINK_ROWS) // 3, 3)


def schedule(rng, jets, first_bc, spread):
    busy = {}
    placed = []
    for jet in jets:
        lane = lane_of(jet["eta"])
        bc = first_bc + (rng.randrange(spread) if spread else 0)
        while (lane in busy.get(bc, set()) or len(busy.get(bc, set())) >= 9
               or sum(1 for k in busy.get(bc, set()) if k // 4 == lane // 4) >= 3):
            bc += 1
        busy.setdefault(bc, set()).add(lane)
        placed.append((bc, lane, jet))
    return placed


def distinct_seeds(rng, count):
    cells = set()
    while len(cells) < count:
        cells.add((rng.randrange(ROWS), rng.randrange(COLUMNS)))
    return sorted(cells, key=lambda cell: rng.random())


def make_jets(rng, count, energies=None, flags=0.05, rows=None):
    jets = []
    cells = [(row, rng.randrange(COLUMNS)) for row in rows] if rows else distinct_seeds(rng, count)
    for n, (row, col) in enumerate(cells):
        energy = energies[n % len(energies)] if energies else rng.randrange(4096)
        ex, ey = project(energy, col)
        jets.append(dict(energy=energy, eta=row, phi=col, flag=int(rng.random() < flags), ex=ex, ey=ey))
    return jets


# Event stream shared by the sorter and the sums: BC and pass of every jet
def event_stream(rng):
    events = []

    def add(jets, threshold=30, spread=56, close_pass=None, gap_bcs=None, sums=True, jet_pass=None):
        events.append(dict(jets=jets, threshold=threshold, spread=spread, close_pass=close_pass, gap_bcs=gap_bcs,
                           sums=sums, jet_pass=jet_pass))

    add([])
    add(make_jets(rng, 1))
    add(make_jets(rng, 108, flags=0.0), spread=12)
    add(make_jets(rng, 108, flags=0.0), spread=1)
    add(make_jets(rng, 30, energies=[500, 500, 500, 77, 77, 4095, 0]))
    add(make_jets(rng, 20, energies=[31, 30, 29]), threshold=30)
    add(make_jets(rng, 12, energies=[100]), threshold=99)
    add(make_jets(rng, 13, energies=[4095]), close_pass=0, gap_bcs=0)
    add(make_jets(rng, 11), close_pass=2, gap_bcs=0)
    add(make_jets(rng, 9, energies=[50, 60]), spread=1, close_pass=1, gap_bcs=0)

    # Seven to nine jets in the close's BC push the event boundary into the
    # next BC, where the next event's jets follow at once
    for count, jet_pass in ((9, 0), (8, 1), (7, 0), (9, 1)):
        rows = [0, 3, 6, 11, 14, 17, 22, 25, 28][:count]
        add(make_jets(rng, count, rows=rows), spread=1, close_pass=2, gap_bcs=0, jet_pass=jet_pass)
        add(make_jets(rng, 9, rows=[33, 36, 39, 1, 4, 7, 12, 15, 18]), spread=1)

    # More jets than an event can hold, for the saturating count only
    add(make_jets(rng, 140), spread=1, sums=False)
    for n in range(36):
        count = rng.choice((0, 3, 11, 12, 13, 40, 80, 108))
        add(make_jets(rng, count, flags=rng.choice((0.0, 0.02, 0.3))), threshold=rng.choice((0, 30, 200, 1000)),
            spread=rng.choice((1, 8, 56)), close_pass=rng.choice((None, 0, 1, 2)), gap_bcs=rng.choice((None, 0, 1)))
    return events


# Central band and threshold of each event of the shared stream. A separate
# generator draws them, so that the sorter vectors stay as they were.
def random_band(rng):
    return rng.choice((0, 1, 22, 31, rng.randrange(2, 22), rng.randrange(2, 22), rng.randrange(23, 31)))


def random_central_threshold(rng, threshold):
    return rng.choice((threshold, min(threshold + 1, 4095), max(threshold - 1, 0), 0, 30, rng.randrange(4096)))


def add_central_settings(rng, events):
    for event in events:
        event.setdefault("band", random_band(rng))
        event.setdefault("central_threshold", random_central_threshold(rng, event["threshold"]))


# Events for the central sums only, after the shared stream
def central_stream(rng):
    events = []

    def add(jets, threshold=30, band=22, central_threshold=30, spread=8, close_pass=None, gap_bcs=None, info=None):
        events.append(dict(jets=jets, threshold=threshold, band=band, central_threshold=central_threshold,
                           spread=spread, close_pass=close_pass, gap_bcs=gap_bcs, info=info, sorter=False))

    def jet_at(row, energy, flag=0, col=None):
        col = rng.randrange(COLUMNS) if col is None else col
        ex, ey = project(energy, col)
        return dict(energy=energy, eta=row, phi=col, flag=flag, ex=ex, ey=ey)

    # Jets on both edges of the band and just outside, each with its own
    # energy so that every wrong choice changes the codes
    for band in (1, 2, 3, 7, 11, 16, 21, 22):
        rows = (22 - band, 21 + band, 21 - band, 22 + band, 21, 22)
        energies = (101, 203, 407, 809, 1613, 57)
        cells = [(row, energy) for row, energy in zip(rows, energies) if 0 <= row < ROWS]
        add([jet_at(row, energy) for row, energy in cells], band=band)
        add([jet_at(row, energy) for row, energy in cells], band=band, threshold=1000, central_threshold=100)
        add([jet_at(row, energy) for row, energy in cells], band=band, threshold=0, central_threshold=450)

    # Bands 0, 1, 22 and above 22 on one set of jets
    rows = (0, 3, 7, 11, 15, 19, 21, 22, 24, 28, 32, 36, 40, 43)
    energies = [rng.randrange(40, 1500) for _ in rows]
    for band in (0, 1, 22, 23, 30, 31):
        add([jet_at(row, energy) for row, energy in zip(rows, energies)], band=band)
    add([jet_at(row, energy) for row, energy in zip(rows, energies)], band=0, central_threshold=0)

    # Central threshold above, equal to and below the HT threshold, with jets
    # at and beside both
    for threshold, central_threshold in ((30, 100), (100, 30), (50, 50), (0, 4095), (4095, 0), (200, 199),
                                         (199, 200), (0, 0), (4094, 4094)):
        values = sorted({min(max(t + d, 0), 4095) for t in (threshold, central_threshold) for d in (-1, 0, 1)})
        for band in (22, 8):
            add([jet_at(rng.randrange(ROWS), energy) for energy in values], threshold=threshold, band=band,
                central_threshold=central_threshold)

    # One flagged jet inside or outside the band, below both thresholds,
    # between them or above both
    for threshold, central_threshold in ((100, 50), (50, 100)):
        for row in (20, 26, 17, 3, 16, 27):
            for energy in (30, 75, 150):
                others = [jet_at(rng.choice((4, 19, 24, 40)), rng.randrange(200, 800)) for _ in range(4)]
                add([jet_at(row, energy, flag=1)] + others, threshold=threshold, band=5,
                    central_threshold=central_threshold)

    # Band and thresholds changed at full rate, with every jet of an event
    # after the next event's column 0. Rows 5 and 38 lie outside band 1 and
    # inside band 22, and the jets sit on the phi seam.
    settings = ((22, 30, 10), (1, 200, 4000), (22, 0, 0), (1, 4095, 30), (11, 30, 500), (3, 20, 20),
                (0, 30, 0), (31, 30, 30), (1, 30, 30), (22, 30, 30))
    for repeat in range(3):
        for band, threshold, central_threshold in settings:
            jets = [jet_at(row, rng.randrange(20, 1200), flag=int(rng.random() < 0.1), col=rng.choice(SEAM))
                    for row in (5, 38, 21, 22, 12, 31, 0, 43)]
            add(jets, threshold=threshold, band=band, central_threshold=central_threshold, spread=rng.choice((1, 4)),
                close_pass=rng.choice((0, 1, 2)), gap_bcs=0, info="early" if repeat < 2 else None)

    # The next event's jets in the cycle after the close
    for n in range(12):
        for band, central_threshold in ((22, 30), (rng.randrange(1, 22), rng.randrange(0, 300))):
            add(make_jets(rng, 9, flags=0.1), band=band, central_threshold=central_threshold, spread=1,
                close_pass=n % 2, gap_bcs=0)

    # Random events with random bands and thresholds
    for n in range(80):
        threshold = rng.choice((0, 30, 200, 1000))
        add(make_jets(rng, rng.choice((0, 1, 3, 11, 12, 13, 40, 80, 108)), flags=rng.choice((0.0, 0.05, 0.3))),
            threshold=threshold, band=random_band(rng), central_threshold=random_central_threshold(rng, threshold),
            spread=rng.choice((1, 8, 56)), close_pass=rng.choice((None, 0, 1, 2)), gap_bcs=rng.choice((None, 0, 1)),
            info=rng.choice((None, "early")))
    return events


# Events whose close is a drop, each followed by normal events. The dropped
# events are loud (strong, flagged and central jets), so that any of their
# jets that reaches the next result changes it.
def drop_stream(rng):
    events = []

    def add(jets, drop=False, threshold=30, band=5, central_threshold=20, spread=8, close_pass=None, gap_bcs=None):
        events.append(dict(jets=jets, threshold=threshold, band=band, central_threshold=central_threshold,
                           spread=spread, close_pass=close_pass, gap_bcs=gap_bcs, drop=drop))

    def loud(count, spread=8, close_pass=None, gap_bcs=None):
        jets = make_jets(rng, count, energies=[4095, 3000, 2500, 2000, 1500, 31, 21], flags=0.3)
        used = {(jet["eta"], jet["phi"]) for jet in jets}

        # Put a flagged jet of 4,095 and one of 100 in band 5
        for jet, row, energy in zip(jets, (21, 24), (4095, 100)):
            col = next(c for c in range(COLUMNS) if (row, c) not in used)
            used.add((row, col))
            ex, ey = project(energy, col)
            jet.update(eta=row, phi=col, energy=energy, flag=1, ex=ex, ey=ey)
        add(jets, drop=True, spread=spread, close_pass=close_pass, gap_bcs=gap_bcs)

    def quiet(count, spread=1, close_pass=None, gap_bcs=None, band=5):
        add(make_jets(rng, count, energies=[300, 200, 120, 60, 25, 15], flags=0.0), band=band, spread=spread,
            close_pass=close_pass, gap_bcs=gap_bcs)

    # The next event's jets in the BC after the drop close
    add(make_jets(rng, 20, flags=0.2), spread=4, gap_bcs=1)
    loud(60, gap_bcs=1)
    quiet(11)

    # The next event's jets in the drop close's own BC
    loud(108, spread=12, close_pass=0, gap_bcs=0)
    quiet(9, band=11)

    # No jets after the drop, in the BC after it and two BCs later
    loud(40, gap_bcs=1)
    quiet(0, gap_bcs=0)
    quiet(0, gap_bcs=3)
    quiet(13, spread=3)

    # A drop close two BCs after a normal close, the next jets later
    quiet(12, spread=2, close_pass=2, gap_bcs=1)
    loud(9, spread=1, gap_bcs=3)
    quiet(12, spread=2, band=22)

    # An empty dropped event, two drops in a row, nine jets per BC
    loud(0, gap_bcs=1)
    quiet(7, close_pass=1, gap_bcs=1)
    loud(27, spread=1, close_pass=1, gap_bcs=1)
    loud(30, spread=4, close_pass=2, gap_bcs=1)
    quiet(27, spread=1, band=22)
    quiet(0)
    return events


def timeline(rng, events, info_rng):
    # An event starts after the previous close, in the close's BC only when
    # the previous jets ended in an earlier BC, and never shares a BC with them
    timed = []
    bc, first_pass = 4, 0
    closes = [0, 1]
    for n, event in enumerate(events):
        if first_pass > 2:
            bc, first_pass = bc + 1, 0
        if event.get("jet_pass") is not None and bc < closes[-1] // 3 + 2:
            bc, first_pass = closes[-1] // 3 + 2, 0
        placed = schedule(rng, event["jets"], bc, event["spread"])
        passes = {}
        jet_lines = []
        for jet_bc, lane, jet in placed:
            low = first_pass if jet_bc == bc else 0
            p = passes.setdefault(jet_bc, max(low, event["jet_pass"]) if event.get("jet_pass") is not None
                                  else rng.randrange(low, 3))
            jet_lines.append((3 * jet_bc + p, lane, jet))
        last = max([c for c, _, _ in jet_lines] + [3 * bc + first_pass - 1])
        # Closes come at least two BCs apart, as events are 64 BCs apart
        last = max(last, 3 * (closes[-1] // 3 + 2) - 1)
        if event["close_pass"] is None:
            close_cycle = last + 1
        else:
            close_cycle = 3 * (last // 3) + event["close_pass"]
            if close_cycle <= last:
                close_cycle += 3
        # Send column 0 after the close two events back, at the latest with
        # the previous close, so that it often comes before the previous jets
        if event.get("info") == "early":
            info_cycle = closes[-2] + 1
        else:
            info_cycle = info_rng.randint(closes[-2] + 1, closes[-1])
        timed.append(dict(event, tag=n % 4, info_cycle=info_cycle, jet_lines=jet_lines, close_cycle=close_cycle))
        closes.append(close_cycle)
        last_bc = max([c // 3 for c, _, _ in jet_lines] + [-1])
        if event["gap_bcs"] == 0 and close_cycle // 3 > last_bc:
            bc, first_pass = close_cycle // 3, close_cycle % 3 + 1
        else:
            bc, first_pass = close_cycle // 3 + (event["gap_bcs"] or 1), 0
    return timed


# Sums: full-grid and central HT, MHT and phi codes of each event
def codes(jets):
    ht = mhx = mhy = 0
    saturated = False
    for jet in jets:
        ht, mhx, mhy = ht + jet["energy"], mhx - jet["ex"], mhy - jet["ey"]
        saturated = saturated or bool(jet["flag"])
    mht, phi = cordic(mhx, mhy)
    return (255 if saturated else quad(ht), 255 if saturated else quad(mht), phi), saturated


def sums_vectors(timed):
    lines = []
    for event in timed:
        if not event.get("sums", True):
            continue
        lines.append(line(1, event["info_cycle"], event["tag"], event["threshold"], event["band"],
                          event["central_threshold"]))
        for cycle, lane, jet in event["jet_lines"]:
            lines.append(line(2, cycle, lane, jet["energy"], jet["ex"], jet["ey"], jet["flag"], event["tag"],
                              jet["eta"], jet["phi"]))
        if event.get("drop"):
            lines.append(line(3, event["close_cycle"], event["tag"], event["threshold"], 1))
            continue
        event["codes"], event["saturated"] = codes([jet for jet in event["jets"]
                                                   if jet["energy"] > event["threshold"]])
        event["central_codes"], event["central_saturated"] = codes(
            [jet for jet in event["jets"]
             if central(jet["eta"], event["band"]) and jet["energy"] > event["central_threshold"]])
        lines.append(line(3, event["close_cycle"], event["tag"], event["threshold"]))
        lines.append(line(4, event["close_cycle"], *event["codes"], event["tag"], *event["central_codes"]))
    return lines


# Count what the central vectors cover and stop when a listed case is missing
def central_coverage(timed):
    summed = [event for event in timed if event.get("sums", True) and not event.get("drop")]
    count = dict(edges=set(), flagged=set(), relation=set(), seam=0, after_close=0, differ=0, saturated=0)
    bands = {event["band"] for event in summed}
    for n, event in enumerate(summed):
        band, limit, threshold = event["band"], event["central_threshold"], event["threshold"]
        for jet in event["jets"]:
            inside = central(jet["eta"], band)
            if 1 <= band <= 21 and jet["energy"] > limit and jet["eta"] in (21 - band, 22 - band, 21 + band, 22 + band):
                count["edges"].add((band, jet["eta"]))
            if jet["flag"]:
                count["flagged"].add((inside, jet["energy"] > limit, jet["energy"] > threshold))
        count["relation"].add((limit > threshold) - (limit < threshold))
        count["differ"] += event["codes"] != event["central_codes"]
        count["saturated"] += event["central_saturated"]

        # Jets of this event judged after the next column 0, which would
        # be judged otherwise against the next event's values
        following = summed[n + 1] if n + 1 < len(summed) else None
        if following:
            for cycle, _, jet in event["jet_lines"]:
                if cycle >= following["info_cycle"] and (
                        central(jet["eta"], band) != central(jet["eta"], following["band"])
                        or (jet["energy"] > limit) != (jet["energy"] > following["central_threshold"])):
                    count["seam"] += 1
        previous = summed[n - 1] if n > 0 else None
        if previous and event["jet_lines"] and min(c for c, _, _ in event["jet_lines"]) == previous["close_cycle"] + 1:
            count["after_close"] += 1

    both_edges = {band for band, _ in count["edges"]
                  if all((band, row) in count["edges"] for row in (21 - band, 22 - band, 21 + band, 22 + band))}
    missing = []
    missing += [f"band {band}" for band in (0, 1, 22, 31) if band not in bands]
    missing += ["both band edges in three bands"] if len(both_edges) < 3 else []
    missing += [f"central threshold {word} the HT threshold" for word, key in (("above", 1), ("equal to", 0),
                                                                              ("below", -1))
                if key not in count["relation"]]
    missing += [f"flagged jet {'inside' if inside else 'outside'} the band, "
                f"{'above' if over_central else 'not above'} the central threshold, "
                f"{'above' if over_ht else 'not above'} the HT threshold"
                for inside in (True, False) for over_central in (True, False) for over_ht in (True, False)
                if (inside, over_central, over_ht) not in count["flagged"]]
    missing += ["seam jets judged after the next column 0"] if count["seam"] == 0 else []
    missing += ["jets in the cycle after the previous close"] if count["after_close"] == 0 else []
    if missing:
        raise SystemExit("central vectors miss: " + "; ".join(missing))
    return (f"{len(summed)} events, bands {sorted(bands)}, both edges of bands {sorted(both_edges)}, "
            f"{len(count['flagged'])} of 8 flagged-jet classes, {count['seam']} seam jets judged after the next "
            f"column 0, {count['after_close']} events starting in the cycle after the close, {count['differ']} "
            f"with central codes unlike the full-grid codes, {count['saturated']} centrally saturated")


# Sums on chosen vectors: axes, zero, code boundaries and clamps
def directed_sums(rng, start_bc):
    cases = []
    for mhx, mhy in ((0, 0), (1, 0), (-1, 0), (0, 1), (0, -1), (-1, -1), (5, -3), (1000, 0), (-1000, 0),
                     (0, 1000), (0, -1000), (700, 700), (-700, 700), (-700, -700), (700, -700)):
        cases.append((mhx, mhy, False))
    for target in (63, 64, 255, 256, 1023, 1024, 4095, 4096, 9949):
        mhx = next(m for m in range(target - 5, 10 * target + 10) if cordic(m, 0)[0] >= target)
        cases += [(mhx - 1, 0, False), (mhx, 0, False), (0, -mhx, False)]
    cases += [(400000, 400000, False), (-440000, 3, False), (3, -440000, False), (200, 100, True)]

    # Every small vector, where the phi rotation's normalization matters most,
    # and random vectors of every size up to the largest sums
    cases += [(mhx, mhy, False) for mhx in range(-64, 65) for mhy in range(-64, 65)]
    for _ in range(2000):
        size = 1 << rng.randrange(20)
        cases.append((rng.randrange(-size, size), rng.randrange(-size, size), False))
    cases = [(mhx, mhy, saturate) for mhx, mhy, saturate in cases if max(abs(mhx), abs(mhy)) <= 441000]

    # HT on each quad-linear boundary, since MHT is coded apart from HT
    totals = {}
    for ht in (63, 64, 255, 256, 1023, 1024, 4031, 4032, 4095, 4096, 4097):
        totals[len(cases)] = ht
        cases.append((rng.randrange(-50, 51), rng.randrange(-50, 51), False))

    # Put each vector on one of the two sums and a second vector beside it.
    # The vector's jets lie in band 11 (rows 11 to 32). In odd events a jet
    # outside the band adds R to the full-grid sums only, and in even events
    # a pair of jets adds R inside and -R outside, which moves only the
    # central sums. HT boundary events have every jet central.
    timed = []
    bc = start_bc
    for n, (mhx, mhy, saturate) in enumerate(cases):
        jets = split_vector(rng, mhx, mhy)
        for k, jet in enumerate(jets):
            jet["eta"] = 11 + k % 22
        if saturate:
            jets[0]["flag"] = 1
        band = 11
        if n in totals:
            band = 22
            jets.append(dict(energy=0, eta=ROWS - 1, phi=COLUMNS - 1, flag=0, ex=0, ey=0))
            jets[0]["energy"] = min(totals[n] - 1, 4095)
            jets[-1]["energy"] = totals[n] - jets[0]["energy"]
        else:
            rx, ry = beside(rng, mhx, mhy)
            outside = rng.choice((rng.randrange(11), rng.randrange(33, ROWS)))
            jets.append(dict(energy=1 + rng.randrange(4095), eta=outside, phi=0, flag=0, ex=-rx, ey=-ry))
            if n % 2 == 0:
                jets[-1].update(ex=rx, ey=ry)
                jets.append(dict(energy=1 + rng.randrange(4095), eta=rng.randrange(11, 33), phi=0, flag=0, ex=-rx,
                                 ey=-ry))
        tag = n % 4
        jet_lines = [(3 * (bc + 1 + k // 9) + 1, k % 9, jet) for k, jet in enumerate(jets)]
        close_cycle = max(c for c, _, _ in jet_lines) + 1
        timed.append(dict(jets=jets, threshold=0, band=band, central_threshold=0, tag=tag, info_cycle=3 * bc,
                          jet_lines=jet_lines, close_cycle=close_cycle))
        bc = close_cycle // 3 + 2
    return timed


def beside(rng, mhx, mhy):
    # Draw R with both sums inside the largest vector of the directed set
    while True:
        size = 1 << rng.randrange(12)
        rx, ry = rng.randrange(-size, size), rng.randrange(-size, size)
        if max(abs(mhx + rx), abs(mhy + ry)) <= 441000:
            return rx, ry


def split_vector(rng, mhx, mhy):
    # Spread -MHx and -MHy over jets with projections of at most 4000
    parts = max(1, math.ceil(max(abs(mhx), abs(mhy)) / 4000))
    jets = []
    for k in range(parts):
        ex = -(mhx // parts + (1 if k < mhx % parts else 0))
        ey = -(mhy // parts + (1 if k < mhy % parts else 0))
        jets.append(dict(energy=1 + rng.randrange(4095), eta=k % ROWS, phi=k // ROWS, flag=0, ex=ex, ey=ey))
    return jets


# Sorter: jets, closes, and the expected twelve leading jets
def sorter_vectors(timed):
    stimulus = []
    lines = []
    for event in timed:
        if not event.get("sorter", True):
            continue
        for cycle, lane, jet in event["jet_lines"]:
            stimulus.append(line(2, cycle, lane, jet["energy"], jet["eta"], jet["phi"], jet["flag"], event["tag"]))
        stimulus.append(line(3, event["close_cycle"], event["tag"], int(event.get("drop", False))))
        if event.get("drop"):
            continue
        ordered = algorithm.sort_jets([dict(jet) for jet in event["jets"]])
        reference = sorted(event["jets"], key=lambda j: (-j["energy"], j["eta"], j["phi"]))
        agree("the sort order", [(j["eta"], j["phi"]) for j in ordered], [(j["eta"], j["phi"]) for j in reference])
        deadline = 3 * (event["close_cycle"] // 3 + SORTER_BCS)
        lines.append(line(4, event["close_cycle"], min(len(ordered), 127), event["tag"], deadline))
        for n in range(12):
            if n < len(ordered):
                j = ordered[n]
                lines.append(line(5, n, j["energy"], j["eta"], j["phi"], int(bool(j["flag"]))))
            else:
                lines.append(line(5, n))
    stimulus.sort(key=lambda text: int(text.split()[1]))
    return stimulus + lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--table", type=pathlib.Path, default=ROOT / "rtl" / "mem" / "calibration_default.hex")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    args.out.mkdir(parents=True, exist_ok=True)

    # Check the trig table file against the reference
    trig = tables.read_memory(ROOT / "rtl" / "mem" / "cos_sin.hex")
    agree("the cos and sin table file", [(tables.signed(w >> 12, 12), tables.signed(w & 0xFFF, 12)) for w in trig],
          list(zip(COS, SIN)))

    lane_lines, counts = lane_vectors(rng, args.table)
    lane_lines.sort(key=lambda text: int(text.split()[1]))
    (args.out / "lane.txt").write_text("\n".join(lane_lines) + "\n")
    print(f"lane: {counts['jets']} jets, {counts['writes']} table writes, {counts['closes']} closes "
          f"({counts['drops']} dropped), "
          f"{counts['either']} jets that may see either word")

    # Check the central selection of every row and band against the reference
    for row in range(ROWS):
        for band in range(BANDS):
            central(row, band)
    agree("the default band", constants.DEFAULT_CENTRAL_BAND, 22)
    agree("the default central threshold", constants.DEFAULT_CENTRAL_THRESHOLD, 30)

    # Draw the central settings and events from generators of their own, so
    # that the lane and sorter vectors stay as they were
    settings_rng = random.Random(args.seed + 7919)
    central_rng = random.Random(args.seed + 104729)
    shared = event_stream(rng)
    add_central_settings(settings_rng, shared)
    drops = drop_stream(random.Random(args.seed + 15485863))
    timed = timeline(rng, shared + central_stream(central_rng) + drops, settings_rng)
    sorted_events = [e for e in timed if e.get("sorter", True) and not e.get("drop")]
    sorter = sorter_vectors(timed)
    (args.out / "sorter.txt").write_text("\n".join(sorter) + "\n")
    print(f"sorter: {len(sorted_events)} events, {sum(len(e['jets']) for e in sorted_events)} jets, "
          f"{sum(1 for e in sorted_events if len(e['jets']) > 12)} with more than twelve, "
          f"{sum(1 for e in sorted_events if len(set(j['energy'] for j in e['jets'])) < len(e['jets']))} "
          f"with equal energies, {sum(1 for e in timed if e.get('drop'))} dropped")

    directed = directed_sums(rng, timed[-1]["close_cycle"] // 3 + 3)
    sums = sums_vectors(timed + directed)
    sums.sort(key=lambda text: int(text.split()[1]))
    (args.out / "sums.txt").write_text("\n".join(sums) + "\n")
    summed = [e for e in timed if e.get("sums", True) and not e.get("drop")] + directed
    print(f"sums: {len(summed)} events ({len(directed)} directed vectors, "
          f"{sum(1 for e in summed if e['saturated'])} saturated), "
          f"{sum(1 for e in timed if e.get('drop'))} dropped")
    print(f"central: {central_coverage(timed + directed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
