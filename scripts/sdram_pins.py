#!/usr/bin/env python3
"""SDRAM read capture spread of every seed, against the timing budget's bound."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUDGET = ROOT / "doc" / "timing_budget.rst"
BOUND_ROW = re.compile(r"^Largest read data spread\s+(\d+(?:\.\d+)?) ns(?:\s|$)")
DATA_BITS = 16

# lines of an SDF written by nextpnr
DELAY = r"\((-?\d+):(-?\d+):(-?\d+)\)"
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT (\S+) (\S+) " + DELAY + " " + DELAY + r"\)$")
IOPATH = re.compile(r"^\s*\(IOPATH \S+ \S+ " + DELAY + " " + DELAY + r"\)$")
SETUPHOLD = re.compile(r"^\s*\(SETUPHOLD \((?:pos|neg)edge \S+\) \((?:pos|neg)edge \S+\) " + DELAY + " " + DELAY + r"\)$")
OPEN = re.compile(r"^\s*\((?:DELAYFILE|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")
HEADER = re.compile(r'^\s*\((?:(?:SDFVERSION|DESIGN|VENDOR|PROGRAM|CELLTYPE) "[^"]*"|DIVIDER [./]|TIMESCALE \d+[munp]?s'
                    r'|INSTANCE(?: \S+)?|INSTANCE )\)$')
CLOSE = re.compile(r"^\s*(\)+)$")
COMMENT = re.compile(r"^\s*(?://.*)?$")

DATA_PAD = re.compile(r"^sdram_pins\.data_pin\[(\d+)\]\.pad/O$")
OUTPUT_PIN = re.compile(r"^(sdram_\w+(?:\[\d+\])?|sdram_pins\.data_pin\[\d+\]\.pad)(?:\$tr_io)?\$IOL/IOLDO$")


class CheckError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_bound(path):
    """The largest read data spread that the timing budget allows, in ns."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    values = [float(match[1]) for match in map(BOUND_ROW.match, path.read_text().splitlines()) if match]
    if len(values) != 1:
        raise CheckError(f"{path}: the row 'Largest read data spread' is there {len(values)} times, not once")
    return values[0]


def read(path):
    """Data pad to capture register delays by bit, and I/O logic to pad delays by pin, in ns.
    Every line of the SDF must be one that nextpnr writes."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path}: missing")
    capture, output = {}, {}
    depth = 0
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            match = INTERCONNECT.match(line)
            if match:
                source, sink = unescape(match[1]), unescape(match[2])
                values = [int(match[index]) for index in range(3, 9)]
                low, high = min(values), max(values)
                pad = DATA_PAD.match(source)
                if pad and sink.rsplit("/", 1)[-1] in ("M", "DI"):
                    bit = int(pad[1])
                    if bit in capture:
                        raise CheckError(f"{path}: data bit {bit} reaches more than one register")
                    capture[bit] = (low, high, sink)
                elif OUTPUT_PIN.match(source):
                    output[source.split("$")[0]] = (low, high)
                continue
            if IOPATH.match(line) or SETUPHOLD.match(line) or HEADER.match(line) or COMMENT.match(line):
                continue
            if OPEN.match(line):
                depth += 1
                continue
            match = CLOSE.match(line)
            if match:
                depth -= len(match[1])
                if depth < 0:
                    raise CheckError(f"{path}: line {number} closes a group that is not open")
                continue
            raise CheckError(f"{path}: line {number} cannot be parsed: {line.strip()[:120]}")
    if depth != 0:
        raise CheckError(f"{path}: ends with {depth} groups open")
    missing = sorted(set(range(DATA_BITS)) - set(capture))
    if missing:
        raise CheckError(f"{path}: no routed delay from the pad to a register for data bits "
                         f"{', '.join(map(str, missing))}")
    extra = sorted(set(capture) - set(range(DATA_BITS)))
    if extra:
        raise CheckError(f"{path}: data bits {', '.join(map(str, extra))} are not on the SDRAM")
    if not output:
        raise CheckError(f"{path}: no I/O logic to pad delay of an SDRAM output")
    return capture, output


def run_name(path):
    path = Path(path)
    return path.parent.name or str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", nargs="+", help="placed.sdf of each seed")
    parser.add_argument("--budget", default=BUDGET, help="timing budget that gives the bound")
    args = parser.parse_args()
    try:
        bound = read_bound(args.budget)
    except CheckError as error:
        print(f"sdram_pins: FAIL: {error}", file=sys.stderr)
        return 1
    print(f"sdram_pins: bound {bound:.2f} ns from {args.budget}")

    # read every seed before judging any
    rows, failures = [], 0
    for sdf in args.sdf:
        name = run_name(sdf)
        print(f"sdram_pins: reading {sdf}", flush=True)
        try:
            capture, output = read(sdf)
        except CheckError as error:
            print(f"sdram_pins: FAIL: {error}", file=sys.stderr)
            rows.append((name, "-", "-", "-", "FAIL (unread)"))
            failures += 1
            continue
        print(f"| {name} bit | Pad to register (ns) | Register |")
        print("|---|---|---|")
        for bit in sorted(capture):
            low, high, sink = capture[bit]
            print(f"| {bit} | {low / 1000:.2f} to {high / 1000:.2f} | {sink} |")

        # compare in whole picoseconds, as the SDF gives them
        low = min(value[0] for value in capture.values())
        high = max(value[1] for value in capture.values())
        spread = high - low
        out_low = min(value[0] for value in output.values()) / 1000
        out_high = max(value[1] for value in output.values()) / 1000
        print(f"{name}: pad to capture register {low / 1000:.2f} to {high / 1000:.2f} ns, spread over the "
              f"{DATA_BITS} bits {spread / 1000:.2f} ns; I/O logic to pad {out_low:.2f} to {out_high:.2f} ns "
              f"over {len(output)} outputs")
        if spread > round(bound * 1000):
            print(f"sdram_pins: FAIL: {name}: spread {spread / 1000:.2f} ns above the bound of {bound:.2f} ns",
                  file=sys.stderr)
            failures += 1
            result = "FAIL"
        else:
            result = "pass"
        rows.append((name, f"{low / 1000:.2f} to {high / 1000:.2f}", f"{spread / 1000:.2f}",
                     f"{(round(bound * 1000) - spread) / 1000:.2f}", result))

    print("| Run | Pad to capture register (ns) | Spread (ns) | Below the bound (ns) | Result |")
    print("|---|---|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    print(f"sdram_pins: {len(rows) - failures} of {len(rows)} runs within {bound:.2f} ns")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
