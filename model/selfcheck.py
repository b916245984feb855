#!/usr/bin/env python3
# Model self-check

import argparse
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent
sys.path.insert(0, str(HERE))

from mhtmodel import algorithm, board, record, stimulus, tables  # noqa: E402
from mhtmodel.constants import COLUMNS, EVENT_BCS, LINK_ROWS, LINKS  # noqa: E402

INVERTED_WORDS = (1, 3)


class Checker:
    def __init__(self, name):
        self.name = name
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
        return condition


def division_crc(bits, width, poly, init):
    # Take the remainder of M x^w + init x^n, which the bit-serial register computes
    message = 0
    for bit in bits:
        message = (message << 1) | bit
    value = (message << width) ^ (init << len(bits))
    divisor = (1 << width) | poly
    for shift in range(len(bits) + width - 1, width - 1, -1):
        if (value >> shift) & 1:
            value ^= divisor << (shift - width)
    return value


def frame_bits(words):
    data = []
    for i in range(96):
        bit = (words[i // 24] >> (i % 24)) & 1
        data.append(bit ^ (1 if i // 24 in INVERTED_WORDS else 0))
    return data, [(w >> 24) & 1 for w in words]


def read_stimulus(path, check):
    lines = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        parts = text.split()
        if not check.expect(len(parts) == 17, f"stimulus line {number}: {len(parts)} fields, not 17"):
            continue
        try:
            count = int(parts[0])
            words = [int(p, 16) for p in parts[1:]]
        except ValueError:
            check.expect(False, f"stimulus line {number}: not a number")
            continue
        check.expect(all(len(p) == 7 and w < (1 << 25) for p, w in zip(parts[1:], words)),
                     f"stimulus line {number}: a word is not 25 bits in 7 digits")
        lines.append((count, [words[4 * n:4 * n + 4] for n in range(LINKS)]))
    return lines


def read_expected(path, check):
    rows = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        parts = text.split()
        if not check.expect(len(parts) == 3 and len(parts[2]) == 108, f"expected line {number}: bad layout"):
            continue
        rows.append((int(parts[0]), int(parts[1]), parts[2]))
    return rows


def read_settings(path, case, check):
    # Rebuild each case event's register values from settings.txt alone
    values = {}
    writes = []
    for number, text in enumerate(path.read_text().splitlines(), 1):
        parts = text.split()
        if parts and parts[0] == "write":
            if not check.expect(len(parts) == 4, f"settings line {number}: write needs K, ADDRESS and VALUE"):
                continue
            try:
                writes.append((int(parts[1]), int(parts[2], 16), int(parts[3])))
            except ValueError:
                check.expect(False, f"settings line {number}: write is not decimal, hex, decimal")
            continue
        if check.expect(len(parts) == 2, f"settings line {number}: not a name and a value"):
            values[parts[0]] = parts[1]

    addresses = {address: setting for setting, address, _ in stimulus.REGISTERS.values()}
    current = {}
    for setting in addresses.values():
        if check.expect(setting in values, f"settings.txt has no {setting}"):
            current[setting] = int(values[setting])
            check.expect(current[setting] == case["settings"][setting], f"settings.txt {setting} differs from the case")
    for event, address, _ in writes:
        check.expect(address in addresses, f"settings.txt writes unknown address {address:06x}")
        check.expect(1 <= event < len(case["grids"]), f"settings.txt writes at event {event}, not a later case event")
    check.expect(len(writes) == len(case["writes"]), f"settings.txt has {len(writes)} writes, the case {len(case['writes'])}")

    # Check that the testbench can make every write in time
    events = sorted(event for event, _, _ in writes)
    for before, after in zip(events, events[1:]):
        check.expect(after - before >= stimulus.WRITE_SPACING,
                     f"settings.txt writes at events {before} and {after}, fewer than {stimulus.WRITE_SPACING} apart")
    if events and values.get("playback") == "1":
        check.expect(events[0] >= stimulus.PLAYBACK_FIRST_WRITE,
                     f"settings.txt writes at event {events[0]} of a playback case, before {stimulus.PLAYBACK_FIRST_WRITE}")

    per_event = []
    for index in range(len(case["grids"])):
        for event, address, value in writes:
            if event == index and address in addresses:
                current[addresses[address]] = value
        per_event.append(dict(current))
    return per_event


def expected_failures(errors, warm_up):
    parity, crc = set(), set()
    for error in errors:
        event = error["event"] + warm_up
        if error["kind"] == "parity":
            parity.add((event, error["link"], error["column"]))
            if error["line"] < 24:
                crc.add((event, error["link"], error["column"] // 4))
        else:
            crc.add((event, error["link"], error["column"] // 4))
    return parity, crc


def check_stimulus(case, lines, check):
    settings = case["settings"]
    orbit = settings["orbit_length"]
    warm_up = settings["warm_up"]
    total = warm_up + len(case["grids"]) + settings["tail"]
    if not check.expect(len(lines) == EVENT_BCS * total, f"stimulus has {len(lines)} BCs, not {EVENT_BCS * total}"):
        return []

    # Check send counts run on without a gap, wrapping at the orbit length in force
    change = case["orbit_change"] or {}
    wanted, length = lines[0][0], orbit
    for i, (count, _) in enumerate(lines):
        if i == change.get("bc"):
            check.expect(wanted == 0, f"BC {i}: the orbit of {change['length']} BC starts at send count {wanted}")
            length = change["length"]
        check.expect(count == wanted, f"BC {i}: send count {count}, not {wanted}")
        wanted = (wanted + 1) % length

    parity_wanted, crc_wanted = expected_failures(case["errors"], warm_up)
    parity_seen, crc_seen = set(), set()
    decoded = []
    for e in range(total):
        bunch = lines[EVENT_BCS * e][0]
        grid = [[0] * COLUMNS for _ in range(LINKS * LINK_ROWS)]
        numbers = set()
        for n in range(LINKS):
            frames = []
            for c in range(COLUMNS):
                bits, frame = frame_bits(lines[EVENT_BCS * e + c][1][n])
                frames.append(bits)
                check.expect(frame[:3] == [1, 1, 0], f"event {e} link {n} column {c}: frame line {frame}")
                if (sum(bits) + frame[3]) % 2 != 1:
                    parity_seen.add((e, n, c))
                for j in range(LINK_ROWS):
                    grid[LINK_ROWS * n + j][c] = sum(bits[8 * j + i] << i for i in range(8))

            # Check each block's fields and CRC
            for k in range(16):
                group = frames[4 * k:4 * k + 4]
                block_bits = sum((group[m][88:96] for m in range(4)), [])
                value = sum(bit << i for i, bit in enumerate(block_bits))
                covered = group[0] + group[1] + group[2] + group[3][:88]
                crc = division_crc(covered, 8, 0x07, 0xFF)
                if crc != value >> 24:
                    crc_seen.add((e, n, k))
                    continue
                check.expect(value & 1 == (k == 0), f"event {e} link {n} block {k}: start bit")
                check.expect((value >> 1) & 0xFFF == bunch, f"event {e} link {n} block {k}: bunch")
                check.expect((value >> 13) & 0xF == k, f"event {e} link {n} block {k}: block index")
                numbers.add((value >> 17) & 0x7F)
        check.expect(len(numbers) == 1, f"event {e}: event numbers {sorted(numbers)}")
        decoded.append(dict(bunch=bunch, event_number=min(numbers) if numbers else None, grid=grid))

    check.expect(parity_seen == parity_wanted, f"parity failures {sorted(parity_seen)}, injected {sorted(parity_wanted)}")
    check.expect(crc_seen == crc_wanted, f"CRC failures {sorted(crc_seen)}, injected {sorted(crc_wanted)}")

    # Compare towers with the case, away from injected bit flips
    flipped = {(error["event"] + warm_up, error["column"]) for error in case["errors"]}
    for e, event in enumerate(decoded):
        index = e - warm_up
        source = case["grids"][index] if 0 <= index < len(case["grids"]) else None
        for c in range(COLUMNS):
            if (e, c) in flipped:
                continue
            column = [row[c] for row in event["grid"]]
            wanted = [row[c] for row in source] if source else [0] * len(column)
            check.expect(column == wanted, f"event {e} column {c}: towers differ from the case")
    return decoded


def check_records(case, decoded, rows, values, check):
    settings = case["settings"]
    warm_up = settings["warm_up"]
    count = len(case["grids"])
    if not check.expect(len(rows) == len(decoded), f"expected.hex has {len(rows)} records, not {len(decoded)}"):
        return
    states = board.link_states(case["errors"], count)
    previous = None
    for e, ((bunch, index, text), event) in enumerate(zip(rows, decoded)):
        check.expect(bunch == event["bunch"], f"record {e}: bunch {bunch}, stimulus {event['bunch']}")
        case_index = e - warm_up if warm_up <= e < warm_up + count else -1
        check.expect(index == case_index, f"record {e}: index {index}, wanted {case_index}")
        if case_index < 0:
            check.expect(text == "x" * 108, f"record {e}: don't-care record is not all x")
            previous = event["event_number"]
            continue

        value = int(text, 16)
        bits = [(value >> i) & 1 for i in range(432)]
        check.expect(division_crc(bits[:416], 16, 0x1021, 0xFFFF) == value >> 416, f"record {e}: CRC-16")

        # Rebuild the record from the decoded wire towers
        state = states[case_index]
        in_force = values[case_index]
        result = algorithm.process_event(
            board.zero_links(event["grid"], state), settings["seed_threshold"], in_force["ht_threshold"], case["table"],
            central_band=in_force["central_band"], central_threshold=in_force["central_threshold"])
        number = board.record_event_number(state, [event["event_number"]] * LINKS, previous)
        central = {name: result[name] for name in ("central_ht_code", "central_mht_code", "central_phi_code")}
        rebuilt = record.build_record(
            event["bunch"], number, board.link_error_flags(state), result["ht_code"], result["mht_code"],
            result["phi_code"], result["jet_count"], result["jets"], settings["playback"], **central)
        check.expect(rebuilt == value, f"record {e}: differs from the model run on the decoded stimulus")
        previous = number

        # Check field decode and the output and SDRAM images
        fields = record.unpack_record(value)
        check.expect(fields["crc_good"] and fields["reserved"] == 0, f"record {e}: CRC or reserved bits")
        check.expect(fields["bunch"] == event["bunch"], f"record {e}: bunch field")
        check.expect(fields["jet_count"] == min(result["jet_count"], 127), f"record {e}: jet count field")
        again = record.build_record(
            fields["bunch"], fields["event_number"], fields["link_error"], fields["ht_code"], fields["mht_code"],
            fields["phi_code"], fields["jet_count"], fields["jets"], fields["playback"],
            central_ht_code=fields["central_ht_code"], central_mht_code=fields["central_mht_code"],
            central_phi_code=fields["central_phi_code"])
        check.expect(again == value, f"record {e}: unpack and build do not round-trip")

        # Compare the fields worked out by hand
        hand = case["hands"][case_index]
        for name in hand or {}:
            check.expect(fields[name] == hand[name], f"record {e}: {name} {fields[name]}, by hand {hand[name]}")
        words = record.output_link_words(value)
        serial = [(words[j][p] >> b) & 1 for j in range(6) for p in range(6) for b in range(12)]
        check.expect(serial == bits, f"record {e}: output link words do not carry the record in order")
        sdram = record.sdram_words(value)
        check.expect(sum(w << (16 * i) for i, w in enumerate(sdram)) == value & ((1 << 384) - 1),
                     f"record {e}: SDRAM words")


def check_tables(check):
    memory = ROOT / "rtl" / "mem"
    try:
        calibration = tables.parse_calibration(tables.read_memory(memory / "calibration_default.hex"))
        cos, sin = tables.parse_cos_sin(tables.read_memory(memory / "cos_sin.hex"))
    except (OSError, ValueError) as error:
        check.expect(False, f"memory files: {error}")
        return
    check.expect(calibration == algorithm.default_calibration(), "calibration_default.hex differs from the model")
    check.expect(cos == algorithm.COS and sin == algorithm.SIN, "cos_sin.hex differs from the model")
    check.expect(record.IDLE_WORD ^ record.START_WORD == 0xFFF and record.IDLE_WORD & 1, "idle and start words")


def check_anchors(check):
    # Compare with values worked by hand from the rules
    strips = [sum(1 for dr, dc in algorithm.CONE_OFFSETS if dc == d) for d in range(-4, 5)]
    check.expect(strips == [1, 5, 7, 7, 9, 7, 7, 5, 1], f"cone strips {strips}")
    message = [(byte >> (7 - i)) & 1 for byte in b"123456789" for i in range(8)]
    check.expect(record.crc16(message) == 0x29B1, "CRC-16 check value of 123456789")
    check.expect(algorithm.calibrate(1000, 0, algorithm.default_calibration()) == 1168, "calibrate(1000, row 0)")
    check.expect([algorithm.quad_linear(v) for v in (63, 64, 300, 1000, 4095, 4096)] == [63, 80, 146, 190, 255, 255],
                 "quad-linear codes")
    check.expect((algorithm.COS[0], algorithm.SIN[0], algorithm.COS[16], algorithm.SIN[16]) == (1023, 50, -50, 1023),
                 "cos and sin of columns 0 and 16")
    for mhx, mhy, phi in ((1000, 0, 0), (0, 1000, 64), (-1000, 0, 128), (0, -1000, 192)):
        mht, code = algorithm.cordic(mhx, mhy)
        check.expect(abs(mht - 1000) <= 8 and code == phi, f"cordic({mhx}, {mhy}) = {mht}, {code}")
    central_rows = {band: [r for r in range(44) if algorithm.is_central(r, band)] for band in (0, 1, 10, 22, 31)}
    check.expect(central_rows[0] == [] and central_rows[1] == [21, 22] and central_rows[10] == list(range(12, 32))
                 and central_rows[22] == central_rows[31] == list(range(44)), "central rows of bands 0, 1, 10, 22, 31")
    towers = [[0] * COLUMNS for _ in range(44)]
    towers[10][63] = towers[11][0] = towers[30][5] = towers[30][7] = 50
    check.expect(len(algorithm.find_seeds(towers, 4)) == 2, "one seed from each pair of equal towers")


def check_case(case_path, out_dir, regenerate):
    check = Checker(pathlib.Path(case_path).stem)
    try:
        case = stimulus.load_case(case_path)
        check.name = case["name"]
        if regenerate:
            stimulus.run_case(case_path, out_dir, progress=lambda text: None)
        lines = read_stimulus(out_dir / "stimulus.hex", check)
        rows = read_expected(out_dir / "expected.hex", check)
        values = read_settings(out_dir / "settings.txt", case, check)
        decoded = check_stimulus(case, lines, check)
        if decoded:
            check_records(case, decoded, rows, values, check)
    except Exception as error:  # noqa: BLE001
        # Report a crash on bad input as a failure of this case
        check.expect(False, f"{type(error).__name__}: {error}")
    return check


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run cases through the model and decode the results back")
    parser.add_argument("cases", nargs="*", help="case files (default: every case in tests/cases)")
    parser.add_argument("--out", default=str(ROOT / "build" / "model" / "selfcheck"), help="scratch directory")
    parser.add_argument("--existing", help="check the files already in this directory (one case)")
    arguments = parser.parse_args(argv)

    paths = [pathlib.Path(p) for p in arguments.cases] or sorted((ROOT / "tests" / "cases").glob("*.json"))
    if not paths or (arguments.existing and len(paths) != 1):
        print("error: give one case with --existing, and at least one case in all", file=sys.stderr)
        return 2

    # Check the memory files and hand-worked values once
    tables_check = Checker("tables")
    check_tables(tables_check)
    anchors = Checker("anchors")
    check_anchors(anchors)
    checks = [tables_check, anchors]

    for path in paths:
        out_dir = pathlib.Path(arguments.existing) if arguments.existing else pathlib.Path(arguments.out) / path.stem
        print(f"checking {path.name}", flush=True)
        checks.append(check_case(path, out_dir, regenerate=not arguments.existing))

    failed = 0
    for check in checks:
        print(f"{'PASS' if not check.failures else 'FAIL'} {check.name}")
        for message in check.failures[:10]:
            print(f"    {message}")
        if len(check.failures) > 10:
            print(f"    and {len(check.failures) - 10} more")
        failed += bool(check.failures)
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
