#!/usr/bin/env python3
"""Planted faults for the checks."""

import argparse
import concurrent.futures
import csv
import os
import pathlib
import random
import re
import shutil
import signal
import subprocess
import sys
import time

TABLE_FIELDS = ["id", "file", "line", "operator", "original", "mutated", "check", "status", "note"]

# fixed operator list: name, pattern, replacement, file kinds
OPERATORS = [
    ("equal_to_not_equal", r"==", "!=", "rtl"),
    ("not_equal_to_equal", r"!=", "==", "rtl"),
    ("less_to_less_equal", r"(?<![<=])<(?![<=])(?=[^;]*\))", "<=", "rtl"),
    ("less_equal_to_less", None, "<", "rtl"),
    ("greater_to_greater_equal", r"(?<![>=-])>(?![>=])(?=[^;]*\))", ">=", "rtl"),
    ("plus_to_minus", r"(?<=\w) \+ (?=[\w(])", " - ", "rtl"),
    ("minus_to_plus", r"(?<=\w) - (?=[\w(])", " + ", "rtl"),
    ("and_to_or", r"&&", "||", "rtl"),
    ("or_to_and", r"\|\|", "&&", "rtl"),
    ("drop_not", r"!(?=[\w(])", "", "rtl"),
    ("constant_plus_one", r"(?<=')d(\d+)\b", None, "rtl"),
    ("pin_moved", r'SITE "([A-Z]+)(\d+)"', None, "lpf"),
    ("io_type_changed", r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", "lpf"),
    ("frequency_changed", r"(?<=FREQUENCY PORT \"bunch_clk\" )40", "80", "lpf"),
    ("speed_grade_changed", r"--speed 8", "--speed 6", "flow"),
    ("package_changed", r"--package CABGA381", "--package CABGA554", "flow"),
    ("timing_waived", r"--placer static", "--placer static --timing-allow-fail", "flow"),
]

CHECKS = [
    (r"rtl/bank_engine.*\.sv|rtl/engine_.*\.sv", "bash tb/unit/bank_engine/run.sh"),
    (r"rtl/(calib_lane|jet_sorter.*|ht_mht|quad_linear|mht_cordic)\.sv", "bash tb/unit/lanes/run.sh"),
    (r"rtl/(link_|line_).*\.sv", "bash tb/unit/link_rx/run.sh"),
    (r"rtl/(cdc_|spi_slave|register_block|sdram_|output_spy).*\.sv", "bash tb/unit/control/run.sh"),
    (r"constraints/mht_top\.lpf", "python3 scripts/check_pins.py constraints/mht_top.lpf"),
    (r"flow/.*|Makefile", "python3 scripts/check_flow.py"),
    (r"rtl/.*\.sv", "bash tb/top/run.sh --case smoke"),
]


def kind_of(path):
    if path.endswith(".lpf"):
        return "lpf"
    if path.startswith("flow/") or path == "Makefile":
        return "flow"
    return "rtl"


def check_for(path):
    for pattern, command in CHECKS:
        if re.fullmatch(pattern, path):
            return command
    raise SystemExit(f"mutants: no check for {path}")


def is_code(line):
    stripped = line.strip()
    return stripped and not stripped.startswith(("//", "#", "`"))


def comparison_inside_parentheses(line):
    depth = 0
    for index, character in enumerate(line):
        if character == "(":
            depth += 1
        elif character == ")":
            depth -= 1
        elif line.startswith("<=", index) and depth > 0 and line[index - 1] != "<":
            return index
    return None


def apply(operator, line):
    name, pattern, replacement, _ = operator
    if name == "less_equal_to_less":
        index = comparison_inside_parentheses(line)
        return None if index is None else line[:index] + "<" + line[index + 2:]
    match = re.search(pattern, line)
    if not match:
        return None
    if name == "constant_plus_one":
        value = int(match.group(1)) + 1
        return line[:match.start()] + f"d{value}" + line[match.end():]
    if name == "pin_moved":
        number = int(match.group(2)) + 1
        return line[:match.start()] + f'SITE "{match.group(1)}{number}"' + line[match.end():]
    return line[:match.start()] + replacement + line[match.end():]


def read_table(path):
    if not path.exists():
        return []
    with path.open() as handle:
        return list(csv.DictReader(handle))


def write_table(path, rows):
    path.parent.mkdir(parents=True, exist_ok=True)
    with path.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=TABLE_FIELDS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def draw(arguments):
    table = pathlib.Path(arguments.table)
    rows = read_table(table)
    generator = random.Random(arguments.seed)
    files = arguments.files
    next_id = max([int(row["id"][1:]) for row in rows] + [0]) + 1

    # draw a file, then a line, then one operator that applies to it
    added = 0
    while added < arguments.count:
        path = generator.choice(files)
        kind = kind_of(path)
        lines = pathlib.Path(path).read_text().splitlines()
        candidates = []
        for number, line in enumerate(lines, start=1):
            if not is_code(line):
                continue
            for operator in OPERATORS:
                if operator[3] == kind and apply(operator, line) is not None:
                    candidates.append((number, operator))
        if not candidates:
            continue
        number, operator = generator.choice(candidates)
        original = lines[number - 1]
        if any(row["file"] == path and row["line"] == str(number) and row["operator"] == operator[0]
               for row in rows):
            continue
        rows.append({
            "id": f"M{next_id}",
            "file": path,
            "line": str(number),
            "operator": operator[0],
            "original": original.strip(),
            "mutated": apply(operator, original).strip(),
            "check": check_for(path),
            "status": "open",
            "note": "",
        })
        print(f"mutants: drew M{next_id} {path}:{number} {operator[0]}", flush=True)
        next_id += 1
        added += 1
    write_table(table, rows)
    return 0


def tracked_files():
    output = subprocess.run(["git", "ls-files"], capture_output=True, text=True, check=True)
    return [line for line in output.stdout.splitlines() if line]


def copy_checkout(files, copy):
    shutil.rmtree(copy, ignore_errors=True)
    for name in files:
        target = copy / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target)


def start_check(command, copy, environment):
    """Start a check in its own session, so that a time-out can stop the whole tree."""
    handle = (copy / "mutant_check.log").open("w")
    process = subprocess.Popen(command, shell=True, cwd=copy, stdout=handle, stderr=subprocess.STDOUT,
                               env=environment, start_new_session=True)
    return process, handle


def finish_check(process, handle, deadline):
    """Exit code of a started check, or None when it outlives the deadline."""
    try:
        returncode = process.wait(timeout=max(deadline - time.monotonic(), 0))
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        returncode = None
    handle.close()
    return returncode


def start_baseline(rows, files):
    """Start every check once on an unplanted copy, side by side with each other and the planted checks.

    A check that fails without a planted fault would count every fault as caught, so its catches
    would show nothing. The baseline also keeps the checks themselves running on the tree as it is.
    """
    started = []
    for index, command in enumerate(dict.fromkeys(row["check"] for row in rows), start=1):
        copy = pathlib.Path("build/mutants") / f"baseline-{index}"
        copy_checkout(files, copy)
        print(f"mutants: baseline {index} running {command}", flush=True)
        started.append((index, copy, *start_check(command, copy, dict(os.environ))))
    return started


def finish_baseline(started, deadline, timeout):
    """Number of checks that failed or timed out without a planted fault."""
    failed = 0
    for index, copy, process, handle in started:
        returncode = finish_check(process, handle, deadline)
        log = copy / "mutant_check.log"
        if returncode is None:
            print(f"mutants: FAIL baseline {index} timed out after {timeout} s without a planted fault, see {log}",
                  flush=True)
            failed += 1
        elif returncode != 0:
            print(f"mutants: FAIL baseline {index} fails without a planted fault (exit code {returncode}), "
                  f"see {log}", flush=True)
            failed += 1
        else:
            print(f"mutants: baseline {index} passed", flush=True)
    return failed


def run(arguments):
    rows = read_table(pathlib.Path(arguments.table))
    if not rows:
        print("mutants: FAIL the table is empty")
        return 1
    files = tracked_files()
    chosen = []
    for row in rows:
        if row["status"] in ("equivalent", "gone", "no-build"):
            print(f"mutants: {row['id']} listed as {row['status']}: {row['note']}", flush=True)
            continue
        if arguments.only and row["id"] not in arguments.only:
            continue
        chosen.append(row)
    if not chosen:
        print("mutants: FAIL no row to plant")
        return 1

    # every check must pass on the unplanted tree; it runs beside the planted checks
    baseline_started = start_baseline(chosen, files)
    baseline_deadline = time.monotonic() + arguments.timeout

    # copy the checkout and plant each fault
    planted = []
    missed = 0
    caught = 0
    for row in chosen:
        copy = pathlib.Path("build/mutants") / row["id"]
        copy_checkout(files, copy)
        path = copy / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        number = int(row["line"])
        if number > len(lines) or lines[number - 1].strip() != row["original"]:
            print(f"mutants: FAIL {row['id']} line {row['file']}:{number} no longer matches the table")
            missed += 1
            continue
        original = lines[number - 1]
        indent = original[:len(original) - len(original.lstrip())]
        lines[number - 1] = indent + row["mutated"] + "\n"
        path.write_text("".join(lines))
        planted.append((row, copy))

    # the check must fail on the planted fault; a time-out is no catch
    def check_planted(entry):
        row, copy = entry
        environment = dict(os.environ, STOP_AT_FIRST_FAILURE="1")
        return finish_check(*start_check(row["check"], copy, environment), time.monotonic() + arguments.timeout)

    for row, copy in planted:
        print(f"mutants: {row['id']} {row['file']}:{row['line']} {row['operator']}: running {row['check']}",
              flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        returncodes = list(pool.map(check_planted, planted))
    failed = finish_baseline(baseline_started, baseline_deadline, arguments.timeout)
    if failed:
        print(f"mutants: FAIL {failed} checks fail without a planted fault, so no catch counts")
        return 1
    for (row, copy), returncode in zip(planted, returncodes):
        log = copy / "mutant_check.log"
        if returncode is None:
            print(f"mutants: FAIL {row['id']} check timed out after {arguments.timeout} s, see {log}", flush=True)
            missed += 1
        elif returncode != 0:
            print(f"mutants: {row['id']} caught (exit code {returncode})", flush=True)
            caught += 1
        else:
            print(f"mutants: {row['id']} MISSED, see {log}", flush=True)
            missed += 1
    print(f"mutants: {caught} passed, {missed} failed")
    return 1 if missed or caught == 0 else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--table", required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--count", type=int, default=1)
    draw_parser.add_argument("files", nargs="+")
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--table", required=True)
    run_parser.add_argument("--only", nargs="*")
    run_parser.add_argument("--timeout", type=int, default=900, help="seconds each check may take")
    run_parser.add_argument("--jobs", type=int, default=3, help="planted faults checked side by side")
    arguments = parser.parse_args()
    return draw(arguments) if arguments.command == "draw" else run(arguments)


if __name__ == "__main__":
    sys.exit(main())
