#!/usr/bin/env python3
"""Place-and-route timing summary."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCKS = ["clk_core", "clk_capture", "clk_tx", "spi_sck"]
RESOURCES = [("LUT4", "TRELLIS_COMB"), ("FF", "TRELLIS_FF"), ("DP16KD", "DP16KD"),
             ("MULT18X18D", "MULT18X18D"), ("IO", "TRELLIS_IO")]

# nextpnr log lines
FMAX_START = "Max frequency for"
FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock\s+'([^']+)': "
                  r"(\d+\.\d+) MHz \((PASS|FAIL) at (\d+\.\d+) MHz\)$")
FMAX_PAIR = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for\s+(.+?) -> (.+?): "
                       r"(\d+\.\d+) MHz \((PASS|FAIL) at (\d+\.\d+) MHz\)$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH = re.compile(r"^(?:Warning|ERROR): Hold/min time violation for "
                       r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")
HOLD_END = re.compile(r"^Info: +hold +(-?\d+\.\d+) +(-?\d+\.\d+) Source (\S+)$")
HOLD_SHOWN = 10
REPORT_START = "Info: Critical path report for "
PATH_START = re.compile(r"^Info: Critical path report for clock '([^']+)' \((\w+) -> (\w+)\):$")
PATH_SHARE = re.compile(r"^Info: (-?\d+\.\d+) ns logic, (-?\d+\.\d+) ns routing$")
ROUTED = "Info: Routing complete."

# nextpnr versions whose last timing report checks hold
# nextpnr 0.11.1 lists hold violations between the path reports and the Fmax lines,
# and prints nothing there when it finds none. So a missing list counts as zero only
# for these versions and only with both neighbours of the list in the log.
HOLD_VERSIONS = {"nextpnr-0.11.1"}
VERSION = re.compile(r"\(Version (nextpnr-[^)\s]+)\)")

# tolerances of the two decimals in the log
MHZ_TOLERANCE = 0.011
NS_TOLERANCE = 0.011


class InputError(Exception):
    pass


def clock_name(net):
    name = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", name)


def edge_clock(event):
    parts = event.split(" ", 1)
    if len(parts) != 2 or parts[0] not in ("posedge", "negedge"):
        return None, None
    return parts[0], clock_name(parts[1])


def read_exit_code(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    text = path.read_text().strip()
    if not re.fullmatch(r"-?\d+", text):
        raise InputError(f"{path}: not an exit code: {text!r}")
    return int(text)


def read_report(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    for key in ("fmax", "utilization", "critical_paths"):
        if key not in report:
            raise InputError(f"{path}: no '{key}' section")
    return report


def read_log(path):
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text(errors="replace").splitlines()

    # keep the timing after routing only
    routed = [i for i, line in enumerate(lines) if line.startswith(ROUTED)]
    if not routed:
        raise InputError(f"{path}: no '{ROUTED}' line, so no routed timing")
    lines = lines[routed[-1]:]

    fmax = {}
    pairs = []
    holds = []
    hold_count = None
    open_hold = None
    path_reports = 0
    shares = {}
    current_path = None
    for number, line in enumerate(lines, routed[-1] + 1):
        if line.startswith(REPORT_START):
            if fmax or pairs:
                raise InputError(f"{path}:{number}: path report after the Fmax lines")
            path_reports += 1
        if FMAX_START in line:
            if open_hold:
                raise InputError(f"{path}:{open_hold['line']}: hold path without its end")
            match = FMAX.match(line)
            pair = FMAX_PAIR.match(line)
            if match:
                fmax[clock_name(match.group(1))] = {
                    "achieved": float(match.group(2)), "result": match.group(3),
                    "constraint": float(match.group(4))}
            elif pair:
                pairs.append({"from": pair.group(1).strip(), "to": pair.group(2).strip(),
                              "achieved": float(pair.group(3)), "result": pair.group(4),
                              "constraint": float(pair.group(5))})
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            continue

        # take each hold violation and its slack
        if "Hold/min time violation" in line:
            count = HOLD_COUNT.match(line)
            single = HOLD_PATH.match(line)
            if fmax or pairs:
                raise InputError(f"{path}:{number}: hold report after the Fmax lines")
            if count and hold_count is None:
                hold_count = int(count.group(1))
            elif single and hold_count is not None and open_hold is None:
                start = single.group(1) or single.group(2)
                end = single.group(1) or single.group(3)
                open_hold = {"from": start, "to": end, "line": number}
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            continue
        if open_hold:
            end = HOLD_END.match(line)
            if end:
                open_hold["slack"] = float(end.group(2))
                open_hold["endpoint"] = end.group(3)
            elif PATH_SHARE.match(line):
                if "slack" not in open_hold:
                    raise InputError(f"{path}:{open_hold['line']}: hold path without a hold line")
                holds.append(open_hold)
                open_hold = None
            continue

        start = PATH_START.match(line)
        if start:
            current_path = clock_name(start.group(1))
            continue
        if current_path and line.startswith("Info:") and "ns logic" in line:
            share = PATH_SHARE.match(line)
            if not share:
                raise InputError(f"{path}:{number}: unparsed line: {line}")
            shares[current_path] = (float(share.group(1)), float(share.group(2)))
            current_path = None

    if not fmax:
        raise InputError(f"{path}: no '{FMAX_START}' line after routing")
    if open_hold:
        raise InputError(f"{path}:{open_hold['line']}: hold path without its end")
    shown = min(hold_count or 0, HOLD_SHOWN)
    if len(holds) != shown:
        raise InputError(f"{path}: {len(holds)} hold paths listed, the count line says {hold_count}")
    return {"fmax": fmax, "pairs": pairs, "holds": holds, "hold_count": hold_count or 0,
            "path_reports": path_reports, "shares": shares}


def worst_paths(report, fmax):
    worst = {}
    for entry in report["critical_paths"]:
        start_edge, start = edge_clock(entry.get("from", ""))
        end_edge, end = edge_clock(entry.get("to", ""))
        if start is None or start != end or start not in fmax:
            continue
        steps = entry.get("path", [])
        if not steps:
            raise InputError(f"critical path of {start} has no steps")

        # sum the path by kind
        logic = routing = 0.0
        for step in steps:
            if "delay" not in step or "type" not in step:
                raise InputError(f"critical path of {start}: step without delay or type")
            if step["type"] == "routing":
                routing += step["delay"]
            else:
                logic += step["delay"]
        total = logic + routing
        period = 1000.0 / fmax[start]["constraint"]
        budget = period if start_edge == end_edge else period / 2
        first = steps[0].get("from", {})
        last = steps[-1].get("to", {})
        candidate = {
            "clock": start, "edges": f"{start_edge} -> {end_edge}",
            "start": f"{first.get('cell', '?')}.{first.get('port', '?')}",
            "end": f"{last.get('cell', '?')}.{last.get('port', '?')}",
            "delay": total, "logic": logic, "routing": routing, "slack": budget - total}
        if start not in worst or candidate["slack"] < worst[start]["slack"]:
            worst[start] = candidate
    return worst


def nextpnr_version(binary):
    # The logs do not name the version, so ask the nextpnr that the flow runs.
    try:
        result = subprocess.run([binary, "--version"], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"hold: cannot run {binary} --version ({error})", file=sys.stderr)
        return None
    match = VERSION.search(result.stdout + result.stderr)
    version = match.group(1) if match else None
    print(f"hold: {binary} is {version or 'of unknown version'}", file=sys.stderr)
    return version


def hold_status(count):
    return f"checked, {count} violation{'' if count == 1 else 's'}"


def summarize_seed(directory, clocks, version):
    print(f"reading {directory}", file=sys.stderr)
    seed = {"name": directory.name, "directory": str(directory), "errors": [], "failures": [],
            "hold": "not analyzed"}
    try:
        seed["exit_code"] = read_exit_code(directory / "exit_code")
        report = read_report(directory / "report.json")
        log = read_log(directory / "nextpnr.log")
    except InputError as error:
        seed["errors"].append(str(error))
        return seed

    # compare report and log Fmax
    fmax = {}
    for net, values in report["fmax"].items():
        name = clock_name(net)
        try:
            fmax[name] = {"achieved": float(values["achieved"]),
                          "constraint": float(values["constraint"])}
        except (KeyError, TypeError, ValueError):
            seed["errors"].append(f"{name}: report.json fmax entry without numbers")
    for name, values in fmax.items():
        logged = log["fmax"].get(name)
        if logged is None:
            seed["errors"].append(f"{name}: in report.json but not in the log")
            continue
        for key in ("achieved", "constraint"):
            if abs(logged[key] - values[key]) > MHZ_TOLERANCE:
                seed["errors"].append(
                    f"{name}: {key} {values[key]:.3f} MHz in report.json, {logged[key]:.2f} MHz in the log")
    for name in log["fmax"]:
        if name not in fmax:
            seed["errors"].append(f"{name}: in the log but not in report.json")
    for name in clocks:
        if name not in fmax:
            seed["errors"].append(f"{name}: clock missing")
    seed["clocks"] = {name: dict(values, met=values["achieved"] >= values["constraint"])
                      for name, values in fmax.items()}
    seed["extra_clocks"] = sorted(set(fmax) - set(clocks))

    # worst setup path per clock
    try:
        seed["worst_paths"] = worst_paths(report, fmax)
    except InputError as error:
        seed["errors"].append(str(error))
        seed["worst_paths"] = {}
    for name, path in seed["worst_paths"].items():
        share = log["shares"].get(name)
        if share and (abs(share[0] - path["logic"]) > NS_TOLERANCE or abs(share[1] - path["routing"]) > NS_TOLERANCE):
            seed["errors"].append(f"{name}: critical path split differs between report.json and the log")

    # utilization
    seed["utilization"] = {}
    for label, key in RESOURCES:
        entry = report["utilization"].get(key)
        if not entry or "used" not in entry or "available" not in entry:
            seed["errors"].append(f"report.json utilization has no {key}")
            continue
        seed["utilization"][label] = {"used": int(entry["used"]), "available": int(entry["available"])}

    # accept the hold result only where the analysis is known to run
    seed["clock_pairs"] = log["pairs"]
    seed["holds"] = log["holds"]
    seed["hold_count"] = log["hold_count"]
    if version not in HOLD_VERSIONS:
        seed["errors"].append(f"hold not analyzed: {version or 'nextpnr of unknown version'} "
                              f"is not known to check hold")
    elif not log["path_reports"]:
        seed["errors"].append("hold not analyzed: no path report after routing, where the hold list belongs")
    else:
        seed["hold"] = hold_status(log["hold_count"])

    # decide the seed
    if seed["exit_code"] != 0:
        seed["failures"].append(f"nextpnr exit code {seed['exit_code']}")
    for name, values in seed["clocks"].items():
        if not values["met"]:
            seed["failures"].append(
                f"{name}: {values['achieved']:.2f} MHz below {values['constraint']:.2f} MHz")
    for pair in seed["clock_pairs"]:
        if pair["result"] != "PASS":
            seed["failures"].append(f"{pair['from']} -> {pair['to']}: {pair['achieved']:.2f} MHz "
                                    f"below {pair['constraint']:.2f} MHz")
    if seed["hold_count"]:
        seed["failures"].append(f"{seed['hold_count']} hold violations")
    return seed


def meets(seed):
    return not seed["errors"] and not seed["failures"]


def markdown(seeds, clocks, version):
    lines = ["## Timing by seed", ""]
    header = ["Seed", "Exit"] + [f"{name} (MHz)" for name in clocks] + ["Hold", "Result"]
    lines.append("| " + " | ".join(header) + " |")
    lines.append("|" + "---|" * len(header))
    for seed in seeds:
        row = [seed["name"], str(seed.get("exit_code", "missing"))]
        for name in clocks:
            values = seed.get("clocks", {}).get(name)
            if values:
                mark = "" if values["met"] else " FAIL"
                row.append(f"{values['achieved']:.2f} / {values['constraint']:.2f}{mark}")
            else:
                row.append("missing")
        row.append(seed["hold"])
        row.append("meets" if meets(seed) else "error" if seed["errors"] else "fails")
        lines.append("| " + " | ".join(row) + " |")
    if version in HOLD_VERSIONS:
        lines += ["", f"Hold is checked by {version} within each clock edge and between related clocks. "
                  "Its model gives global clock nets no delay."]

    lines += ["", "## Worst setup path", ""]
    lines.append("| Seed | Clock | Start | End | Delay (ns) | Logic | Routing | Slack (ns) |")
    lines.append("|---|---|---|---|---|---|---|---|")
    for seed in seeds:
        for name, path in sorted(seed.get("worst_paths", {}).items()):
            share = path["logic"] / path["delay"] * 100 if path["delay"] else 0.0
            lines.append(
                f"| {seed['name']} | {name} | {path['start']} | {path['end']} | {path['delay']:.2f} | "
                f"{share:.0f}% | {100 - share:.0f}% | {path['slack']:.2f} |")

    lines += ["", "## Utilization", ""]
    labels = [label for label, _ in RESOURCES]
    lines.append("| Seed | " + " | ".join(labels) + " |")
    lines.append("|---|" + "---|" * len(labels))
    for seed in seeds:
        cells = []
        for label in labels:
            entry = seed.get("utilization", {}).get(label)
            cells.append(f"{entry['used']} / {entry['available']}" if entry else "missing")
        lines.append(f"| {seed['name']} | " + " | ".join(cells) + " |")

    notes = []
    for seed in seeds:
        notes += [f"- {seed['name']}: {text}" for text in seed["errors"]]
        notes += [f"- {seed['name']}: {text}" for text in seed["failures"]]
        notes += [f"- {seed['name']}: hold violation {hold['from']} -> {hold['to']} at {hold['endpoint']}, "
                  f"slack {hold['slack']:.2f} ns" for hold in seed.get("holds", [])]
        notes += [f"- {seed['name']}: unexpected clock {name}" for name in seed.get("extra_clocks", [])]
    if notes:
        lines += ["", "## Findings", ""] + notes
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("seeds", nargs="+", type=Path, help="seed directories, the committed seed first")
    parser.add_argument("--json", type=Path, default=ROOT / "build" / "flow" / "timing_summary.json")
    parser.add_argument("--clocks", default=",".join(CLOCKS), help="clocks that every seed must report")
    parser.add_argument("--min-seeds", type=int, default=4, help="seeds that a release must report")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5", help="nextpnr binary that wrote the logs")
    args = parser.parse_args()
    clocks = [name for name in args.clocks.split(",") if name]

    version = nextpnr_version(args.nextpnr)
    seeds = [summarize_seed(directory, clocks, version) for directory in args.seeds]

    # apply the release rule
    reasons = []
    if len(seeds) < args.min_seeds:
        reasons.append(f"{len(seeds)} seeds given, the release needs {args.min_seeds}")
    committed, others = seeds[0], seeds[1:]
    if not meets(committed):
        reasons.append(f"committed seed {committed['name']} does not meet timing")
    if not any(meets(seed) for seed in others):
        reasons.append("no other seed meets timing")
    input_errors = [f"{seed['name']}: {text}" for seed in seeds for text in seed["errors"]]

    print(markdown(seeds, clocks, version))
    print()
    verdict = "pass" if not reasons and not input_errors else "fail"
    print(f"Release rule: {verdict}" + ("" if verdict == "pass" else " (" + "; ".join(input_errors + reasons) + ")"))

    summary = {"committed": committed["name"], "clocks": clocks, "nextpnr": version, "seeds": seeds,
               "input_errors": input_errors, "rule_failures": reasons, "result": verdict}
    args.json.parent.mkdir(parents=True, exist_ok=True)
    args.json.write_text(json.dumps(summary, indent=2) + "\n")
    print(f"wrote {args.json}", file=sys.stderr)

    if input_errors:
        for text in input_errors:
            print(f"error: {text}", file=sys.stderr)
        return 2
    return 1 if reasons else 0


if __name__ == "__main__":
    sys.exit(main())
