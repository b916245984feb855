#!/usr/bin/env python3
"""Routed SDRAM pin delays from a placed SDF: read data pad to capture register, and I/O logic to pad."""

import argparse
import re
import sys
from pathlib import Path

DATA_BITS = 16
INTERCONNECT = re.compile(r"^\s*\(INTERCONNECT\s+(\S+)\s+(\S+)\s+\((\d+):(\d+):(\d+)\)")
DATA_PAD = re.compile(r"^sdram_pins\.data_pin\[(\d+)\]\.pad/O$")
OUTPUT_PIN = re.compile(r"^(sdram_\w+(?:\[\d+\])?|sdram_pins\.data_pin\[\d+\]\.pad)\$tr_io\$IOL/IOLDO$"
                        r"|^(sdram_\w+(?:\[\d+\])?|sdram_pins\.data_pin\[\d+\]\.pad)\$IOL/IOLDO$")


def unescape(name):
    return name.replace("\\", "")


def read(path):
    """Data pad to capture register delays by bit, and I/O logic to pad delays by pin, in ns."""
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"{path}: missing")
    capture, output = {}, {}
    with path.open() as handle:
        for line in handle:
            match = INTERCONNECT.match(line)
            if not match:
                continue
            source, sink = unescape(match[1]), unescape(match[2])
            low, high = int(match[3]) / 1000, int(match[5]) / 1000
            pad = DATA_PAD.match(source)
            if pad and "captured" in sink:
                bit = int(pad[1])
                if bit in capture:
                    raise ValueError(f"{path}: data bit {bit} reaches more than one capture register")
                capture[bit] = (low, high, sink)
            elif OUTPUT_PIN.match(source):
                output[source.split("$")[0]] = (low, high)
    missing = sorted(set(range(DATA_BITS)) - set(capture))
    if missing:
        raise ValueError(f"{path}: no routed delay from the pad to a capture register for data bits "
                         f"{', '.join(map(str, missing))}")
    if not output:
        raise ValueError(f"{path}: no I/O logic to pad delay of an SDRAM output")
    return capture, output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdf", help="placed.sdf of one seed")
    args = parser.parse_args()
    try:
        capture, output = read(args.sdf)
    except ValueError as error:
        print(f"sdram_pins: FAIL: {error}", file=sys.stderr)
        return 1
    print("| Data bit | Pad to capture register (ns) | Register |")
    print("|---|---|---|")
    for bit in sorted(capture):
        low, high, sink = capture[bit]
        print(f"| {bit} | {low:.2f} to {high:.2f} | {sink} |")
    lows = [value[0] for value in capture.values()]
    highs = [value[1] for value in capture.values()]
    print(f"pad to capture register: {min(lows):.2f} to {max(highs):.2f} ns, "
          f"spread over the {DATA_BITS} bits {max(highs) - min(lows):.2f} ns")
    out_lows = [value[0] for value in output.values()]
    out_highs = [value[1] for value in output.values()]
    print(f"I/O logic to pad: {min(out_lows):.2f} to {max(out_highs):.2f} ns over {len(output)} outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
