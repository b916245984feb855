#!/usr/bin/env python3
"""Out-of-context timing summary."""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
UNITS = ROOT / "flow" / "ooc" / "units.csv"
FIELDS = ["unit", "top", "parameters", "sources", "cells", "clocks", "regions"]
CLOCK = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)=([0-9]+(?:\.[0-9]+)?)$")


class InputError(Exception):
    pass


def read_units(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != FIELDS:
            raise InputError(f"{path}: header must be {','.join(FIELDS)}")
        units = []
        for number, row in enumerate(reader, 2):
            if None in row or any(value is None for value in row.values()):
                raise InputError(f"{path}: row {number} has the wrong number of fields")
            clocks = []
            for item in row["clocks"].split():
                match = CLOCK.match(item)
                if not match:
                    raise InputError(f"{path}: row {number} clock '{item}' is not name=MHz")
                clocks.append((match[1], float(match[2])))
            if not row["unit"] or not clocks:
                raise InputError(f"{path}: row {number} needs a unit and at least one clock")
            units.append((row["unit"], clocks))
    if not units:
        raise InputError(f"{path}: no units")
    return units


def read_run(run):
    """Achieved frequency of every clock in one run, or the reason there is none."""
    report = run / "report.json"
    exit_file = run / "exit_code"
    if not report.is_file():
        return None, "no report"
    try:
        data = json.loads(report.read_text())
        fmax = {re.sub(r"^\$glbnet\$", "", name): float(entry["achieved"])
                for name, entry in data["fmax"].items()}
    except (ValueError, KeyError, TypeError) as error:
        return None, f"report not parsed ({error})"
    if not exit_file.is_file():
        return None, "no exit code"
    code = exit_file.read_text().strip()
    if code not in ("0", "1"):
        return None, f"nextpnr exit code {code}"
    return (fmax, code == "1"), ""


def summarize(units, build, seeds):
    rows = []
    failures = []
    for unit, clocks in units:
        runs = {seed: read_run(build / unit / f"seed{seed}") for seed in seeds}
        for clock, target in clocks:
            verdicts = []
            for seed in seeds:
                result, reason = runs[seed]
                achieved = None
                if result is not None:
                    fmax, _ = result
                    achieved = fmax.get(clock)
                    if achieved is None:
                        reason = "no figure for this clock"
                if achieved is None:
                    verdict = f"FAIL, {reason}"
                    failures.append(f"{unit} {clock} seed {seed}: {reason}")
                else:
                    verdict = "meets" if achieved >= target else "misses"
                verdicts.append(verdict)
                rows.append([unit, clock, f"{target:.0f}", str(seed),
                             "-" if achieved is None else f"{achieved:.1f}", verdict])
            if all(verdict == "misses" for verdict in verdicts):
                failures.append(f"{unit} {clock}: misses {target:.0f} MHz on every seed")

        # a nonzero exit must come from a missed clock, never from a crash
        for seed in seeds:
            result, _ = runs[seed]
            if result is None:
                continue
            fmax, failed = result
            missed = any(fmax.get(clock, 0.0) < target for clock, target in clocks)
            if failed and not missed:
                failures.append(f"{unit} seed {seed}: nextpnr failed with every clock met")
    return rows, failures


def main():
    parser = argparse.ArgumentParser(description="Judge the out-of-context runs against their targets.")
    parser.add_argument("build", type=Path, help="folder with one subfolder per unit")
    parser.add_argument("--units", type=Path, default=UNITS)
    parser.add_argument("--seeds", default="1 2")
    args = parser.parse_args()

    try:
        units = read_units(args.units)
        seeds = [int(seed) for seed in args.seeds.split()]
    except (InputError, ValueError) as error:
        print(f"ooc_summary: ERROR: {error}", file=sys.stderr)
        return 2
    print(f"ooc_summary: {len(units)} units on seeds {', '.join(map(str, seeds))}", flush=True)
    rows, failures = summarize(units, args.build, seeds)

    print("| Unit | Clock | Target (MHz) | Seed | Achieved (MHz) | Verdict |")
    print("|---|---|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    print()
    for failure in failures:
        print(f"ooc_summary: FAIL: {failure}")
    print(f"ooc_summary: {len(rows)} runs, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
