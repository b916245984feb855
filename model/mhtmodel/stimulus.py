# Case stimulus and expected records

import argparse
import json
import pathlib
import sys

from . import algorithm, board, link, record, tables
from .constants import (
    CENTRAL_BAND_BITS,
    COLUMNS,
    DEFAULT_CENTRAL_BAND,
    DEFAULT_CENTRAL_THRESHOLD,
    DEFAULT_HT_THRESHOLD,
    DEFAULT_ORBIT_LENGTH,
    DEFAULT_SEED_THRESHOLD,
    EVENT_BCS,
    EVENT_NUMBER_MODULUS,
    LINKS,
    ROWS,
    THRESHOLD_BITS,
    TOWER_MAX,
)

DEFAULT_SETTINGS = dict(
    seed_threshold=DEFAULT_SEED_THRESHOLD,
    ht_threshold=DEFAULT_HT_THRESHOLD,
    central_band=DEFAULT_CENTRAL_BAND,
    central_threshold=DEFAULT_CENTRAL_THRESHOLD,
    orbit_length=DEFAULT_ORBIT_LENGTH,
    first_bunch=0,
    first_event=0,
    warm_up=12,
    tail=2,
    calibration="default",
    playback=False,
    orbit_change=None,
)
DONT_CARE_INDEX = -1
DONT_CARE_RECORD = "x" * 108
PLAYBACK_BASE = 0x010000
PLAYBACK_EVENTS = 32

# Registers a case may write between events: setting, address, width
REGISTERS = {
    "HT_THRESHOLD": ("ht_threshold", 0x000015, THRESHOLD_BITS),
    "CENTRAL_BAND": ("central_band", 0x00001A, CENTRAL_BAND_BITS),
    "CENTRAL_THRESHOLD": ("central_threshold", 0x00001B, THRESHOLD_BITS),
}
# Keep case writes three events apart, because one SPI write frame takes at
# least 160 BC at the host's 20 MHz limit and an event only 64 BC. A playback
# case takes the SPI first for its playback start and read-back.
WRITE_SPACING = 3
PLAYBACK_FIRST_WRITE = 6
ORBIT_LENGTH_BITS = 12
ALIGN_DELAY_MIN = 7
HAND_FIELDS = ("ht_code", "mht_code", "phi_code", "central_ht_code", "central_mht_code", "central_phi_code")

# Where an injected error flips a bit: (column in block, line, word)
ERROR_DEFAULTS = {"parity": (None, link.FRAME_LINE, 3), "crc": (1, 5, 2)}


def event_grid(spec):
    fill = spec.get("fill", 0)
    if not 0 <= fill <= TOWER_MAX:
        raise ValueError(f"fill {fill} is not a tower value")
    grid = [[fill] * COLUMNS for _ in range(ROWS)]
    for row, col, value in spec.get("towers", []):
        if not (0 <= row < ROWS and 0 <= col < COLUMNS and 0 <= value <= TOWER_MAX):
            raise ValueError(f"tower {row}, {col} = {value} is out of range")
        grid[row][col] = value
    return grid


def normalise_error(error, event_count):
    kind = error["kind"]
    if kind not in ERROR_DEFAULTS:
        raise ValueError(f"unknown link error kind {kind}")
    offset, line, word = ERROR_DEFAULTS[kind]
    if kind == "parity":
        column = error["column"]
    else:
        column = 4 * error["block"] + error.get("offset", offset)
    normalised = dict(
        kind=kind,
        event=error["event"],
        link=error["link"],
        column=column,
        line=error.get("line", line),
        word=error.get("word", word),
    )
    if not 0 <= normalised["event"] < event_count or not 0 <= normalised["link"] < LINKS:
        raise ValueError(f"link error {error} names no event or link of the case")
    if not 0 <= column < COLUMNS:
        raise ValueError(f"link error {error} names no column")
    return normalised


def check_register_value(register, value):
    setting, _, width = REGISTERS[register]
    if isinstance(value, bool) or not isinstance(value, int) or not 0 <= value < (1 << width):
        raise ValueError(f"{setting} {value!r} does not fit the {width} bits of {register}")
    return value


def normalise_writes(writes, event_count, playback=False):
    normalised = []
    for write in writes:
        if set(write) != {"event", "register", "value"}:
            raise ValueError(f"write {write} needs exactly event, register and value")
        register, event = write["register"], write["event"]
        if register not in REGISTERS:
            raise ValueError(f"write {write} names no register of {sorted(REGISTERS)}")
        if isinstance(event, bool) or not isinstance(event, int) or not 1 <= event < event_count:
            raise ValueError(f"write {write} must name case event 1 to {event_count - 1}")
        if playback and event < PLAYBACK_FIRST_WRITE:
            raise ValueError(f"write {write} comes before event {PLAYBACK_FIRST_WRITE}, which a playback case needs"
                             " for its playback start and read-back")
        normalised.append(dict(event=event, register=register, value=check_register_value(register, write["value"])))
    normalised.sort(key=lambda write: (write["event"], REGISTERS[write["register"]][1]))

    # Check the spacing of one SPI frame per write
    pairs = list(zip(normalised, normalised[1:]))
    for before, after in pairs:
        if before["event"] == after["event"]:
            raise ValueError(f"two writes take effect at event {after['event']} ({before['register']} and"
                             f" {after['register']}), but one SPI frame allows one write per event")
    for before, after in pairs:
        if after["event"] - before["event"] < WRITE_SPACING:
            raise ValueError(f"writes at events {before['event']} and {after['event']} are closer than"
                             f" {WRITE_SPACING} events, but one SPI frame takes longer than two events")
    return normalised


def normalise_orbit_change(change, settings, event_count):
    # Place the new orbit length at an orbit start of the old one, inside the case events
    if change is None:
        return None
    if not isinstance(change, dict) or set(change) != {"event", "column", "length"}:
        raise ValueError(f"orbit_change {change!r} needs exactly event, column and length")
    event, column, length = change["event"], change["column"], change["length"]
    for name, value in change.items():
        if isinstance(value, bool) or not isinstance(value, int):
            raise ValueError(f"orbit_change {name} {value!r} is not an integer")
    if not 0 <= event < event_count:
        raise ValueError(f"orbit_change names event {event}, outside case events 0 to {event_count - 1}")
    if not 0 <= column < COLUMNS:
        raise ValueError(f"orbit_change names column {column}, outside 0 to {COLUMNS - 1}")
    orbit = settings["orbit_length"]
    if not 0 < length < (1 << ORBIT_LENGTH_BITS) or length == orbit:
        raise ValueError(f"orbit_change length {length} must differ from {orbit} and fit the"
                         f" {ORBIT_LENGTH_BITS} bits of ORBIT_LENGTH")
    if 0 < length % 128 < ALIGN_DELAY_MIN:
        raise ValueError(f"orbit_change length {length} leaves {length % 128} BC modulo 128, below every ALIGN_DELAY")
    count = (settings["first_bunch"] + column) % orbit + EVENT_BCS * event
    if count % orbit != 0:
        raise ValueError(f"orbit_change at column {column} of event {event} falls on source count {count % orbit},"
                         f" not at an orbit start of {orbit} BC")
    bc = EVENT_BCS * (settings["warm_up"] + event) + column
    return dict(event=event, column=column, length=length, bc=bc)


def event_values(settings, writes, event_count):
    # Give every case event the register values in force when its column 0 enters
    current = {REGISTERS[register][0]: settings[REGISTERS[register][0]] for register in REGISTERS}
    values = []
    for index in range(event_count):
        for write in writes:
            if write["event"] == index:
                current[REGISTERS[write["register"]][0]] = write["value"]
        values.append(dict(current))
    return values


def check_hand(hand, index):
    if hand is None:
        return None
    if set(hand) != set(HAND_FIELDS):
        raise ValueError(f"event {index}: hand fields {sorted(hand)}, wanted exactly {list(HAND_FIELDS)}")
    for name, value in hand.items():
        if isinstance(value, bool) or not isinstance(value, int) or not 0 <= value < 256:
            raise ValueError(f"event {index}: hand {name} {value!r} is not an 8-bit code")
    return dict(hand)


def load_case(path):
    with open(path) as handle:
        case = json.load(handle)
    for key in ("description", "covers", "events"):
        if key not in case:
            raise ValueError(f"{path}: case has no {key}")
    unknown = set(case.get("settings", {})) - set(DEFAULT_SETTINGS)
    if unknown:
        raise ValueError(f"{path}: unknown settings {sorted(unknown)}")

    # Merge settings with defaults
    settings = dict(DEFAULT_SETTINGS)
    settings.update(case.get("settings", {}))
    for register, (setting, _, _) in REGISTERS.items():
        check_register_value(register, settings[setting])
    if settings["calibration"] == "default":
        table = algorithm.default_calibration()
    else:
        table = algorithm.check_calibration(settings["calibration"])

    grids = [event_grid(spec) for spec in case["events"]]
    errors = [normalise_error(error, len(grids)) for error in case.get("link_errors", [])]
    writes = normalise_writes(case.get("writes", []), len(grids), settings["playback"])
    orbit_change = normalise_orbit_change(settings["orbit_change"], settings, len(grids))
    if settings["playback"] and errors:
        raise ValueError(f"{path}: link errors in a playback case are not modelled")
    if settings["playback"] and orbit_change:
        raise ValueError(f"{path}: an orbit change in a playback case is not modelled")
    if settings["playback"] and len(grids) > PLAYBACK_EVENTS:
        raise ValueError(f"{path}: a playback case holds at most {PLAYBACK_EVENTS} events")
    return dict(
        name=case.get("name", pathlib.Path(path).stem),
        description=case["description"],
        covers=case["covers"],
        settings=settings,
        table=table,
        grids=grids,
        notes=[spec.get("note", "") for spec in case["events"]],
        hands=[check_hand(spec.get("hand"), i) for i, spec in enumerate(case["events"])],
        errors=errors,
        writes=writes,
        values=event_values(settings, writes, len(grids)),
        orbit_change=orbit_change,
    )


def corrupt_bcs(bcs, errors):
    for error in errors:
        if error["kind"] == "parity":
            bcs[error["column"]] = link.corrupt_parity(bcs[error["column"]], error["line"], error["word"])
        else:
            bcs[error["column"]] = link.corrupt_crc(bcs[error["column"]], error["line"], error["word"])
    return bcs


def run_counts(case):
    # Give the source count of every stimulus BC, following an orbit change
    settings = case["settings"]
    orbit = settings["orbit_length"]
    total = settings["warm_up"] + len(case["grids"]) + settings["tail"]
    first = (settings["first_bunch"] - EVENT_BCS * settings["warm_up"]) % orbit
    change = case["orbit_change"] or {}
    return board.source_counts(first, EVENT_BCS * total, orbit, change.get("bc"), change.get("length"))


def build_run(case):
    settings = case["settings"]
    orbit = settings["orbit_length"]
    warm_up = settings["warm_up"]
    count = len(case["grids"])
    total = warm_up + count + settings["tail"]
    first_bunch = (settings["first_bunch"] - EVENT_BCS * warm_up) % orbit
    first_event = (settings["first_event"] - warm_up) % EVENT_NUMBER_MODULUS
    sequence = board.event_sequence(first_bunch, first_event, total, orbit)

    # Take each bunch number from the source count at column 0, which an orbit change moves
    counts = run_counts(case)
    sequence = [(counts[EVENT_BCS * i], number) for i, (_, number) in enumerate(sequence)]
    states = board.link_states(case["errors"], count)
    empty = [[0] * COLUMNS for _ in range(ROWS)]

    events = []
    previous_number = (first_event - 1) % EVENT_NUMBER_MODULUS
    for i, (bunch, event_number) in enumerate(sequence):
        index = i - warm_up if warm_up <= i < warm_up + count else DONT_CARE_INDEX
        grid = case["grids"][index] if index >= 0 else empty
        errors = [error for error in case["errors"] if error["event"] == index] if index >= 0 else []
        links = [
            corrupt_bcs(
                link.encode_link_event(grid, n, bunch, event_number),
                [error for error in errors if error["link"] == n],
            )
            for n in range(LINKS)
        ]
        event = dict(index=index, bunch=bunch, event_number=event_number, links=links, errors=errors)

        # Model the record of a case event
        if index >= 0:
            link_state = states[index]
            values = case["values"][index]
            result = algorithm.process_event(
                board.zero_links(grid, link_state),
                settings["seed_threshold"],
                values["ht_threshold"],
                case["table"],
                central_band=values["central_band"],
                central_threshold=values["central_threshold"],
            )
            number = board.record_event_number(link_state, [event_number] * LINKS, previous_number)
            event.update(
                result=result,
                values=values,
                link_error=board.link_error_flags(link_state),
                record_event_number=number,
                record=record.build_record(
                    bunch,
                    number,
                    board.link_error_flags(link_state),
                    result["ht_code"],
                    result["mht_code"],
                    result["phi_code"],
                    result["jet_count"],
                    result["jets"],
                    settings["playback"],
                    central_ht_code=result["central_ht_code"],
                    central_mht_code=result["central_mht_code"],
                    central_phi_code=result["central_phi_code"],
                ),
            )
            check_record_by_hand(event["record"], case["hands"][index], index)
            previous_number = number
        else:
            previous_number = event_number
        events.append(event)
    return events


def check_record_by_hand(value, hand, index):
    if hand is None:
        return
    fields = record.unpack_record(value)
    differ = [f"{name} {fields[name]} (hand {hand[name]})" for name in HAND_FIELDS if fields[name] != hand[name]]
    if differ:
        raise ValueError(f"event {index}: the model's record differs from the hand values: " + ", ".join(differ))


def stimulus_lines(events, counts):
    for i, event in enumerate(events):
        for c in range(COLUMNS):
            words = [event["links"][n][c][w] for n in range(LINKS) for w in range(4)]
            yield f"{counts[EVENT_BCS * i + c]} " + " ".join(f"{word:07x}" for word in words)


def expected_lines(events):
    for event in events:
        if event["index"] < 0:
            yield f"{event['bunch']} {DONT_CARE_INDEX} {DONT_CARE_RECORD}"
        else:
            yield f"{event['bunch']} {event['index']} {record.format_record(event['record'])}"


def describe_record(event, note):
    if event["index"] < 0:
        return [f"event -1  bunch {event['bunch']}  warm-up or tail, don't care", ""]
    fields = record.unpack_record(event["record"])
    result = event["result"]
    lines = [
        f"event {event['index']}  bunch {fields['bunch']}  event number {fields['event_number']}"
        f"  link errors {fields['link_error']:04b}  playback {int(fields['playback'])}"
        f"  CRC {fields['crc']:04x} {'good' if fields['crc_good'] else 'BAD'}",
    ]
    if note:
        lines.append(f"  note: {note}")
    lines += [
        f"  HT {result['ht']} code {fields['ht_code']}  MHx {result['mhx']}  MHy {result['mhy']}"
        f"  MHT {result['mht']} code {fields['mht_code']}  phi code {fields['phi_code']}"
        f"  saturated {'yes' if result['saturated'] else 'no'}",
        f"  central band {event['values']['central_band']} threshold {event['values']['central_threshold']}"
        f"  HT {result['central_ht']} code {fields['central_ht_code']}  MHx {result['central_mhx']}"
        f"  MHy {result['central_mhy']}  MHT {result['central_mht']} code {fields['central_mht_code']}"
        f"  phi code {fields['central_phi_code']}  saturated {'yes' if result['central_saturated'] else 'no'}",
        f"  jets {fields['jet_count']}, leading {len(fields['jets'])}",
    ]
    if fields["jets"]:
        lines.append("     n  energy  row  col  flag    raw     Ex     Ey  central")
    for n, jet in enumerate(result["jets"][:len(fields["jets"])]):
        lines.append(
            f"    {n:2d}  {jet['energy']:6d}  {jet['eta']:3d}  {jet['phi']:3d}  {int(jet['flag']):4d}"
            f"  {jet['raw']:5d}  {jet['ex']:5d}  {jet['ey']:5d}"
            f"  {'yes' if algorithm.is_central(jet['eta'], event['values']['central_band']) else 'no':>7}"
        )
    lines += [f"  record {record.format_record(event['record'])}", ""]
    return lines


def playback_lines(case):
    for n in range(LINKS):
        for e, grid in enumerate(case["grids"]):
            for c in range(COLUMNS):
                for w in range(3):
                    data = 0
                    for i in range(4):
                        row = 4 * w + i
                        if row < 11:
                            data |= grid[11 * n + row][c] << (8 * i)
                    address = PLAYBACK_BASE | (n << 13) | (e << 8) | (c << 2) | w
                    yield f"{address:06x} {data:08x}"


def settings_lines(case, events):
    settings = case["settings"]
    calibration = "default" if settings["calibration"] == "default" else "calibration.hex"
    return [
        f"name {case['name']}",
        f"events {len(case['grids'])}",
        f"warm_up {settings['warm_up']}",
        f"tail {settings['tail']}",
        f"bcs {EVENT_BCS * len(events)}",
        f"first_send_count {events[0]['bunch']}",
        f"orbit_length {settings['orbit_length']}",
        f"seed_threshold {settings['seed_threshold']}",
        f"ht_threshold {settings['ht_threshold']}",
        f"central_band {settings['central_band']}",
        f"central_threshold {settings['central_threshold']}",
        f"playback {int(bool(settings['playback']))}",
        f"calibration {calibration}",
    ] + ([
        f"orbit_change_bc {case['orbit_change']['bc']}",
        f"orbit_change_length {case['orbit_change']['length']}",
    ] if case["orbit_change"] else []) + [
        f"write {write['event']} {REGISTERS[write['register']][1]:06X} {write['value']}" for write in case["writes"]
    ]


def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def run_case(case_json_path, out_dir, progress=print):
    case = load_case(case_json_path)
    settings = case["settings"]
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    progress(
        f"{case['name']}: {len(case['grids'])} events after {settings['warm_up']} warm-up,"
        f" {settings['tail']} tail, {len(case['errors'])} link errors, {len(case['writes'])} register writes"
    )
    if case["orbit_change"]:
        change = case["orbit_change"]
        progress(f"  orbit of {change['length']} BC from column {change['column']} of event {change['event']}"
                 f" (stimulus BC {change['bc']}) on, {settings['orbit_length']} BC before")

    events = build_run(case)
    for event in events:
        if event["index"] >= 0:
            result = event["result"]
            progress(
                f"  event {event['index']:3d}  bunch {event['bunch']:4d}  jets {result['jet_count']:3d}"
                f"  HT {result['ht']:6d}  MHT {result['mht']:6d}  central HT {result['central_ht']:6d}"
                f"  MHT {result['central_mht']:6d}  links {event['link_error']:04b}"
            )

    # Write the output files
    write_lines(out / "stimulus.hex", stimulus_lines(events, run_counts(case)))
    write_lines(out / "expected.hex", expected_lines(events))
    notes = {i: note for i, note in enumerate(case["notes"])}
    records = [f"case {case['name']}: {case['description']}", ""]
    for event in events:
        records += describe_record(event, notes.get(event["index"], ""))
    write_lines(out / "records.txt", records)
    write_lines(out / "settings.txt", settings_lines(case, events))
    if settings["calibration"] != "default":
        write_lines(out / "calibration.hex", tables.calibration_lines(case["table"]))
    if settings["playback"]:
        write_lines(out / "playback.hex", playback_lines(case))

    progress(f"  wrote {EVENT_BCS * len(events)} BCs and {len(events)} records to {out}")
    return dict(case=case, events=events)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write stimulus.hex and expected.hex for a test case")
    parser.add_argument("case", help="case JSON file")
    parser.add_argument("out_dir", help="output directory")
    arguments = parser.parse_args(argv)
    try:
        run_case(arguments.case, arguments.out_dir)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"error: {arguments.case}: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
