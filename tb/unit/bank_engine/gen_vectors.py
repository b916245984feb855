#!/usr/bin/env python3
# Bank engine test vectors

import argparse
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from mhtmodel import algorithm  # noqa: E402

ROWS = 44
COLUMNS = 64
LINK_ROWS = 11
LATENCY = 7
CLOSE_LATENCY = 8
CONE_STRIPS = {-4: 0, -3: 2, -2: 3, -1: 3, 0: 4, 1: 3, 2: 3, 3: 2, 4: 0}


# Independent reference written from the specification text
def reference_seed(towers, row, col, threshold):
    energy = towers[row][col]
    if energy <= threshold:
        return False
    for dc in range(-4, 5):
        for dr in range(-4, 5):
            r = row + dr
            if (dr, dc) == (0, 0) or not 0 <= r < ROWS:
                continue
            other = towers[r][(col + dc) % COLUMNS]
            strict = dc < 0 or (dc == 0 and dr < 0)
            if (strict and energy <= other) or (not strict and energy < other):
                return False
    return True


def reference_cone(towers, row, col):
    total, flag = 0, False
    for dc, half in CONE_STRIPS.items():
        for dr in range(-half, half + 1):
            if 0 <= row + dr < ROWS:
                value = towers[row + dr][(col + dc) % COLUMNS]
                total += value
                flag = flag or value == 255
    return total, flag


def expected_jets(towers, threshold):
    seeds = algorithm.find_seeds(towers, threshold)
    reference = [(r, c) for r in range(ROWS) for c in range(COLUMNS) if reference_seed(towers, r, c, threshold)]
    if sorted(seeds) != sorted(reference):
        raise SystemExit(f"model and reference disagree on seeds: {sorted(set(seeds) ^ set(reference))}")
    jets = []
    for row, col in seeds:
        raw, flag = algorithm.cone_sum(towers, row, col)
        if (raw, bool(flag)) != reference_cone(towers, row, col):
            raise SystemExit(f"model and reference disagree on the cone at {(row, col)}")
        jets.append((row, col, raw, int(bool(flag))))
    return jets


class Grid:
    def __init__(self, note, fill=0):
        self.note = note
        self.towers = [[fill] * COLUMNS for _ in range(ROWS)]

    def set(self, row, col, value):
        if 0 <= row < ROWS:
            self.towers[row][col % COLUMNS] = value
        return self

    def blob(self, row, col, seed, step=6):
        # Put a seed over a falling ring of neighbours
        for dr in range(-2, 3):
            for dc in range(-2, 3):
                if (dr, dc) != (0, 0):
                    self.set(row + dr, col + dc, max(0, seed - step * (abs(dr) + abs(dc))))
        return self.set(row, col, seed)


def directed_events(rng):
    events = []

    # Tie pairs inside each half, on rows inside one engine
    ties = Grid("ties in each half")
    for k, (dr, dc) in enumerate([(1, 0), (0, 1), (2, 3), (-3, 2), (4, 4), (-4, 1), (3, -1)]):
        col = 2 + 8 * k
        row = 5 + (k % 3) * 11
        ties.set(row, col, 60).set(row + dr, col + dc, 60)
    events.append((ties, 4, 30))

    # Ties across every bank boundary and across the seam
    boundary_ties = Grid("ties across banks and the seam")
    for k, row in enumerate((10, 21, 32)):
        boundary_ties.set(row, 10 + 12 * k, 77).set(row + 1, 10 + 12 * k, 77)
        boundary_ties.set(row + 1, 15 + 12 * k, 88).set(row - 2, 18 + 12 * k, 88)
    boundary_ties.set(30, 63, 90).set(30, 0, 90).set(7, 62, 45).set(9, 1, 45)
    events.append((boundary_ties, 4, 30))

    # Seeds on the first and last row of every engine, and halo rivals
    banks = Grid("bank boundaries")
    for k, row in enumerate((0, 10, 11, 21, 22, 32, 33, 43)):
        banks.blob(row, 4 + 7 * k, 100 + k)
    for k, row in enumerate((10, 21, 32)):
        banks.set(row, 50 + 4 * k, 70).set(row + 3, 51 + 4 * k, 71)
        banks.set(row + 1, 60 - k, 40).set(row - 3, 61 - k, 39)
    events.append((banks, 4, 30))

    # Jets in the seam columns of one event, then columns 4 to 8 of the next
    seam = Grid("seam columns 60 to 3")
    for k, col in enumerate((60, 61, 62, 63, 0, 1, 2, 3)):
        seam.blob(2 + 5 * k, col, 50 + 3 * k, step=4)
    seam.set(40, 62, 12).set(41, 2, 13)
    follow = Grid("columns 4 to 8 after a seam")
    for k, col in enumerate((4, 5, 6, 7, 8)):
        follow.blob(3 + 8 * k, col, 60 + k, step=5)
    events.append((seam, 9, 40))
    events.append((follow, 50, 20))

    # Cone offsets from the design review: (0, 4), (4, 0), (3, 3) and (2, 3)
    offsets = Grid("cone offsets")
    for k, (dr, dc) in enumerate([(0, 4), (4, 0), (3, 3), (2, 3), (-2, -3), (-3, -3), (0, -4), (-4, 0)]):
        row, col = 6 + (k % 4) * 10, 4 + 15 * (k // 4) + (k % 2) * 7
        offsets.set(row, col, 100).set(row + dr, col + dc, 50)
    offsets.set(21, 60, 100).set(21, 0, 50).set(24, 63, 40).set(22, 1, 30)
    events.append((offsets, 4, 30))

    # Densest packing: seeds five rows and five columns apart
    dense = Grid("dense seeds")
    for row in range(0, ROWS, 5):
        for col in range(0, 60, 5):
            dense.set(row, col, 30 + rng.randrange(200))
    events.append((dense, 4, 30))

    # Saturated seeds, a full 255 event and an empty one
    saturated = Grid("saturation")
    saturated.set(17, 20, 255).set(17, 24, 255).set(20, 20, 200).set(40, 40, 255).set(41, 44, 254)
    events.append((saturated, 4, 30))
    events.append((Grid("full 255", fill=255), 4, 30))
    events.append((Grid("empty"), 0, 30))
    return events


def random_event(rng, index):
    kind = index % 4
    if kind == 3:
        grid = Grid(f"random high {index}")
        for row in range(ROWS):
            for col in range(COLUMNS):
                grid.set(row, col, rng.randrange(180, 256))
    elif kind == 0:
        grid = Grid(f"random sparse {index}")
        for _ in range(rng.randrange(20, 80)):
            grid.set(rng.randrange(ROWS), rng.randrange(COLUMNS), rng.randrange(1, 256))
    elif kind == 1:
        grid = Grid(f"random noise {index}")
        for row in range(ROWS):
            for col in range(COLUMNS):
                grid.set(row, col, rng.choice((0, 0, 1, 2, 3, rng.randrange(256))))
    else:
        grid = Grid(f"random plateaus {index}")
        for row in range(ROWS):
            for col in range(COLUMNS):
                grid.set(row, col, rng.choice((0, 7, 7, 12, 200)))
    return grid, rng.choice((0, 3, 4, 10, 60)), rng.randrange(4096)


class Schedule:
    def __init__(self):
        self.lines = []
        self.jets = []
        self.closes = []
        self.tag = 0
        self.events = 0
        self.jet_total = 0

    def gap(self, count, reset=0, cycles=3):
        for _ in range(count):
            self.lines.append(f"{cycles} {reset} 0 0 0 0 0 " + "0" * (2 * ROWS))

    def column(self, grid, col, threshold, ht, valid=1, reset=0, cycles=3):
        word = "".join(f"{grid.towers[row][col]:02x}" for row in reversed(range(ROWS)))
        self.lines.append(f"{cycles} {reset} {valid} {col} {self.tag} {threshold} {ht} {word}")

    def reset(self, count):
        # Drop what a core reset in BC R flushes: decisions from BC R - 2 on
        start = len(self.lines)
        self.jets = [jet for jet in self.jets if jet[0] <= start - 3]
        self.closes = [close for close in self.closes if close[0] <= start - 3]
        self.gap(count, reset=1)
        print(f"core reset in BCs {start} to {start + count - 1}")

    def short_bc(self):
        # A BCR off schedule restarts the pass count after two cycles
        self.gap(1, cycles=2)
        print(f"pass count restarted in BC {len(self.lines) - 1}")

    def event(self, grid, threshold, ht, first=0, last=63, flushed=False):
        # Present columns first..last; the event counts only from column 0.
        # An event cut after its column 8 ends with a drop close, given in
        # the BC after its last column, which the caller must fill with a
        # column that does not follow. A flushed event has no close.
        if first == 0:
            self.tag = (self.tag + 1) % 4
        start = len(self.lines) - first
        for col in range(first, last + 1):
            self.column(grid, col, threshold, ht)
        if first != 0:
            return
        jets = expected_jets(grid.towers, threshold)
        for row, col, raw, flag in jets:
            decide = start + ((col - 4) % COLUMNS) + 8
            if last == 63 or (4 <= col and col + 4 <= last):
                lane = (row % LINK_ROWS) // 3
                self.jets.append((decide, row // LINK_ROWS, lane, row, col, raw, flag, self.tag))
        if last == 63:
            self.closes.append((start + 71, self.tag, ht, 0))
            ending = "closed"
        elif flushed:
            ending = "flushed"
        elif last >= 8:
            self.closes.append((start + last + 1, self.tag, ht, 1))
            ending = f"broken in BC {start + last + 1}"
        else:
            ending = "no close"
        self.events += 1
        print(f"event {self.events}: {grid.note}, threshold {threshold}, columns {first} to {last}, "
              f"{len(jets)} seeds, {ending}")

    def check_breaks(self):
        # Every drop close needs a column in its BC that does not follow
        for bc, _, _, drop in self.closes:
            if not drop:
                continue
            fields = self.lines[bc].split()
            previous = self.lines[bc - 1].split()
            if fields[2] == "1" and fields[3] != "0" and int(fields[3]) == int(previous[3]) + 1:
                raise SystemExit(f"the drop close in BC {bc} has a following column")

    def write(self, directory):
        self.check_breaks()
        directory.mkdir(parents=True, exist_ok=True)
        (directory / "stimulus.txt").write_text("\n".join(self.lines) + "\n")
        rows = [f"J {d} {e} {k} {r} {c} {raw} {f} {t}" for d, e, k, r, c, raw, f, t in self.jets]
        rows += [f"C {b} {t} {h} {drop}" for b, t, h, drop in self.closes]
        header = f"{len(self.lines)} {len(self.jets)} {len(self.closes)} {LATENCY} {CLOSE_LATENCY}"
        (directory / "expected.txt").write_text(header + "\n" + "\n".join(rows) + "\n")


def every_column(note, rng, columns=range(COLUMNS)):
    # One seed per column, rows five apart within any nine columns
    grid = Grid(note)
    for col in columns:
        grid.set(2 + (5 * col) % 40, col, rng.choice((rng.randrange(5, 255),) * 3 + (255,)))
    return grid


def broken_events(schedule, rng):
    # Skip from column 30 to 33, then column 0 of an event at column 41
    grid = every_column("skip after column 30", rng)
    schedule.event(grid, 4, 30, last=30)
    schedule.event(grid, 4, 30, first=33)
    schedule.event(every_column("column 0 at column 41", rng), 4, 40, last=40)
    schedule.event(every_column("after a column 0 mid-event", rng), 4, 50)

    # Column 8 again in place of column 9, two BCs after the seam close
    grid = every_column("column 8 twice", rng)
    schedule.event(grid, 4, 60, last=8)
    schedule.column(grid, 8, 4, 60)
    schedule.gap(3)

    # Column 63 in place of column 62, then the next column 0 at once
    grid = every_column("skip column 62", rng)
    schedule.event(grid, 4, 70, last=61)
    schedule.column(grid, 63, 4, 70)
    schedule.event(every_column("after a skipped column 62", rng), 4, 80)

    # Breaks before column 8, by a gap and by a column 0
    schedule.event(every_column("gap at column 8", rng), 4, 90, last=7)
    schedule.gap(2)
    schedule.event(every_column("column 0 at column 5", rng), 4, 100, last=4)
    schedule.event(every_column("after a column 0 at column 5", rng), 4, 110)

    # A column 0 at column 4, while the previous event's seam reads the store
    schedule.event(every_column("column 0 at column 4 in a seam", rng), 4, 115, last=3)

    # Column 46 with its valid low, then columns 47 to 63
    grid = every_column("valid low at column 46", rng)
    schedule.event(grid, 4, 120, last=45)
    schedule.column(grid, 46, 4, 120, valid=0)
    schedule.event(grid, 4, 120, first=47)
    schedule.event(every_column("after valid low", rng), 4, 130)

    # Column 63 missing, the last column that can break an event
    schedule.event(every_column("gap at column 63", rng), 4, 140, last=62)
    schedule.gap(2)

    # A core reset while an event is open gives no close
    grid = every_column("core reset at column 36", rng)
    schedule.event(grid, 4, 150, last=35, flushed=True)
    start = len(schedule.lines)
    schedule.jets = [jet for jet in schedule.jets if jet[0] <= start - 3]
    for col in (36, 37):
        schedule.column(grid, col, 4, 150, reset=1)
    print(f"core reset in BCs {start} to {start + 1}")
    schedule.event(grid, 4, 150, first=38)
    schedule.gap(2)
    schedule.event(every_column("after a core reset", rng), 4, 160)

    # The pass count restarted while an event is open gives no close. Seeds
    # lie in columns 4 to 28 only, so none is decided near the restart.
    grid = every_column("pass count restarted at column 41", rng, range(4, 29))
    schedule.event(grid, 4, 170, last=40, flushed=True)
    schedule.column(grid, 41, 4, 170, cycles=2)
    print(f"pass count restarted in BC {len(schedule.lines) - 1}")
    schedule.event(grid, 4, 170, first=42)
    schedule.gap(2)
    schedule.event(every_column("after a restarted pass count", rng), 4, 180)


def main():
    parser = argparse.ArgumentParser(description="Write bank engine stimulus and expected jets")
    parser.add_argument("directory", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-events", type=int, default=12)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    schedule = Schedule()

    # Start in reset, then mid-event: no seam for an event never seen whole
    schedule.gap(3, reset=1)
    schedule.gap(5)
    directed = directed_events(rng)
    schedule.event(directed[0][0], 4, 30, first=37)

    # Directed events back to back
    for grid, threshold, ht in directed:
        schedule.event(grid, threshold, ht)

    # Random events, one cut short and one followed by a gap after column 63
    for index in range(args.random_events):
        grid, threshold, ht = random_event(rng, index)
        if index == 4:
            schedule.event(grid, threshold, ht, last=41)
            schedule.gap(3)
        elif index == 8:
            schedule.event(grid, threshold, ht)
            schedule.gap(11)
        elif index == 10:
            schedule.event(grid, threshold, ht)
            schedule.gap(3)
            schedule.reset(2)
            schedule.gap(6)
            schedule.short_bc()
            schedule.gap(4)
        else:
            schedule.event(grid, threshold, ht)

    # Events cut short while open, and the events after them
    broken_events(schedule, rng)
    schedule.gap(30)
    schedule.write(args.directory)
    print(f"wrote {len(schedule.lines)} BCs, {len(schedule.jets)} jets, {len(schedule.closes)} closes")


if __name__ == "__main__":
    main()
