#!/usr/bin/env python3
"""Flow script test cases."""

import argparse
import importlib.util
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
GENERATOR = "tests/cases/flow/make_cases.py"
CASES = ROOT / "tests" / "cases" / "flow"
DESIGN = CASES / "design"
BUILD = ROOT / "build" / "flow" / "case"
SEEDS = [1, 2, 3, 4]
FAST_SEED = 9
RESET = CASES / "reset"
RESET_CASES = [("enable", "reset_enable", ""), ("clocked", "reset_enable", "-G CLOCKED=1"),
               ("clear", "reset_clear", ""), ("ebr", "reset_ebr", "")]
COVERAGE_RTL = ["rtl/cdc_bit_sync.sv", "rtl/cdc_reset_sync.sv", "rtl/cdc_handshake_sender.sv",
                "rtl/cdc_handshake_receiver.sv"]


def run(command, **options):
    print("running " + " ".join(map(str, command)))
    subprocess.run(list(map(str, command)), check=True, cwd=ROOT, **options)


def place(seed, lpf, out, netlist=BUILD / "flow_case.json"):
    out.mkdir(parents=True, exist_ok=True)
    pins = ["--lpf", str(lpf)] if lpf else []
    result = subprocess.run(
        ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
         "--json", str(netlist), *pins, "--placer", "static",
         "--seed", str(seed), "--report", str(out / "report.json"), "--write", str(out / "placed.json"),
         "--sdf", str(out / "placed.sdf"), "--log", str(out / "nextpnr.log")],
        cwd=ROOT, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    (out / "exit_code").write_text(f"{result.returncode}\n")
    print(f"seed {seed}: nextpnr exit code {result.returncode}")
    return result.returncode


def build():
    BUILD.mkdir(parents=True, exist_ok=True)
    # read_slang needs the primitives with their parameters
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    script = BUILD / "synth.ys"
    script.write_text(
        f"read_slang --empty-blackboxes {share}/lattice/cells_bb_ecp5.v {DESIGN / 'flow_case.sv'} --top flow_case\n"
        "hierarchy -check -top flow_case\n"
        f"synth_ecp5 -top flow_case -nowidelut -json {BUILD / 'flow_case.json'}\n")
    run(["yosys", "-q", "-l", BUILD / "yosys.log", "-s", script])
    for seed in SEEDS:
        place(seed, DESIGN / "flow_case.lpf", BUILD / f"seed{seed}")

    # raise the bunch clock so that clk_capture misses its target
    fast = BUILD / "fast.lpf"
    fast.write_text((DESIGN / "flow_case.lpf").read_text().replace('"bunch_clk" 40 MHZ', '"bunch_clk" 56 MHZ'))
    place(FAST_SEED, fast, BUILD / f"fast{FAST_SEED}")


def copy_timing(source, target):
    target.mkdir(parents=True, exist_ok=True)
    shutil.copy(source / "exit_code", target / "exit_code")

    # keep the same-clock critical paths
    report = json.loads((source / "report.json").read_text())
    report["critical_paths"] = [path for path in report["critical_paths"]
                                if path["from"].split(" ", 1)[-1] == path["to"].split(" ", 1)[-1]]
    (target / "report.json").write_text(json.dumps(report, separators=(",", ":")) + "\n")

    # keep the log from the end of routing
    lines = (source / "nextpnr.log").read_text().splitlines()
    start = max(i for i, line in enumerate(lines) if line.startswith("Info: Routing complete."))
    (target / "nextpnr.log").write_text("\n".join(lines[:3] + lines[start:]) + "\n")


def load_crossing_report():
    spec = importlib.util.spec_from_file_location("crossing_report", ROOT / "scripts" / "crossing_report.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def reduce_crossings(source, target):
    # keep the cells on crossing paths and their clock trees
    report = load_crossing_report()
    design = report.Design(source / "placed.json")
    arcs, wires = report.read_sdf(source / "placed.sdf")
    bounds = report.read_bounds(CASES / "crossings.csv")
    pins = sorted({b["from_clock"][4:] for b in bounds if b["from_clock"].startswith("pin:")})
    crossings = report.Crossings(design, arcs, wires, pins)
    rows = crossings.find()

    keep = set()
    for row in rows:
        keep.update((row["source_cell"], row["destination_cell"]))
        destination = design.cells[row["destination_cell"]]
        if destination["type"] == "TRELLIS_FF":
            sinks = design.sinks.get(design.bit(row["destination_cell"], "Q"), [])
            keep.update(cell for cell, port in sinks
                        if design.cells[cell]["type"] == "TRELLIS_FF" and port in ("DI", "M"))
    keep.update(name for name, _, _ in crossings.internal)
    for memo in crossings.delay_memo.values():
        for bit, sources in memo.items():
            if sources and bit in design.driver:
                keep.add(design.driver[bit][0])
    for name in list(keep):
        for port in ("CLK", "CLKA", "CLKB", "WCK", "ECLK"):
            bit = design.bit(name, port)
            while bit is not None and bit in design.driver:
                driver = design.driver[bit][0]
                keep.add(driver)
                kind = design.cells[driver]["type"]
                bit = design.bit(driver, report.CLOCK_BUFFERS[kind]) if kind in report.CLOCK_BUFFERS else None

    target.mkdir(parents=True, exist_ok=True)
    cells = write_placed(source / "placed.json", target / "placed.json", keep)
    write_sdf(source / "placed.sdf", target / "placed.sdf", keep, report)
    flops = [name for name in cells if cells[name]["type"] == "TRELLIS_FF"]
    write_netlist(BUILD / "flow_case.json", target / "netlist.json", flops, report)
    print(f"kept {len(cells)} of {len(design.cells)} cells for {len(rows)} crossing paths")


def write_placed(source, target, keep):
    data = json.loads(source.read_text())
    module = next(iter(data["modules"].values()))
    cells = {}
    bits = set()
    for name in sorted(keep):
        cell = module["cells"][name]
        connections = {port: value for port, value in cell["connections"].items() if value}
        bits.update(b for value in connections.values() for b in value if isinstance(b, int))
        cells[name] = {
            "hide_name": cell.get("hide_name", 0), "type": cell["type"],
            "parameters": {k: v for k, v in cell["parameters"].items() if not k.startswith("INITVAL")},
            "attributes": {k: v for k, v in cell["attributes"].items() if k in ("NEXTPNR_BEL", "hdlname")},
            "port_directions": {port: cell["port_directions"][port] for port in connections},
            "connections": connections}
    netnames = {name: {"hide_name": net.get("hide_name", 0), "bits": net["bits"]}
                for name, net in module["netnames"].items() if any(b in bits for b in net["bits"])}
    settings = {k: v for k, v in module["settings"].items() if k.startswith("arch.")}
    reduced = {"creator": f"{data['creator']}, cut down by {GENERATOR}", "modules": {"top": {
        "settings": settings, "attributes": {}, "ports": {}, "cells": cells, "netnames": netnames}}}
    target.write_text(json.dumps(reduced, separators=(",", ":")) + "\n")
    return cells


def write_sdf(source, target, keep, report):
    # keep the cells without their timing checks
    output = []
    block = []
    depth = 0
    for line in source.read_text().splitlines():
        opening = line.count("(") - line.count(")")
        if depth == 1 and line.strip().startswith("(CELL"):
            block = [line]
        elif block:
            block.append(line)
        else:
            output.append(re.sub(r'^(\s*\(PROGRAM "[^"]*)"', rf'\1, cut down by {GENERATOR}"', line))
        depth += opening
        if block and depth == 1:
            output += filter_cell(block, keep, report)
            block = []
    target.write_text("\n".join(output) + "\n")


def reset_cone(netlist):
    # cells that the reset check reads from each asynchronously asserted flip-flop
    cells = netlist.cells
    combinational = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
    cone = set()
    for name, cell in cells.items():
        if (cell["type"] != "TRELLIS_FF" or cell["parameters"].get("SRMODE") != "ASYNC"
                or not isinstance(netlist.pin(name, "LSR"), int)):
            continue
        cone.add(name)
        stack = [netlist.pin(name, "Q")]
        seen = set()
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for sink, port in netlist.sinks.get(bit, []):
                if cells[sink]["type"] in combinational:
                    cone.add(sink)
                    stack += [b for output, bits in cells[sink]["connections"].items()
                              if cells[sink]["port_directions"].get(output) == "output"
                              for b in bits if isinstance(b, int)]

                # the check passes over reset and clock pins, so their cells can go
                elif port not in ("LSR", "RST", "RSTA", "RSTB", "SCLK", "ECLK") and not port.startswith("CLK"):
                    cone.add(sink)
    return cone


def write_netlist(source, target, flops, report, everything=False):
    # keep the placed flip-flops and the cells of the reset check, with what the check reads
    netlist = report.ResetNetlist(source)
    keep = set(netlist.cells) if everything else set(flops) | reset_cone(netlist)
    read = {"TRELLIS_FF": ("SRMODE", "REGSET", "LSRMUX", "CEMUX", "CLKMUX"), "LUT4": ("INIT",)}
    cells = {}
    bits = set()
    for name in sorted(keep):
        cell = netlist.cells[name]
        parameters = cell.get("parameters", {})
        cells[name] = {
            "type": cell["type"],
            "parameters": {k: parameters[k] for k in read.get(cell["type"], ()) if k in parameters},
            "port_directions": cell["port_directions"], "connections": cell["connections"]}
        bits.update(b for value in cell["connections"].values() for b in value if isinstance(b, int))
    data = json.loads(source.read_text())
    top_name, top = next((name, m) for name, m in data["modules"].items() if m.get("attributes", {}).get("top"))
    names = {}
    for name, net in top["netnames"].items():
        chosen = [b if b in bits else "x" for b in net["bits"]]
        if any(b != "x" for b in chosen):
            names[name] = {"hide_name": net.get("hide_name", 0), "bits": chosen}
    small = {"creator": f"{data['creator']}, cut down by {GENERATOR}",
             "modules": {top_name: {"attributes": {"top": "00000000000000000000000000000001"},
                                    "cells": cells, "netnames": names}}}
    target.write_text(json.dumps(small, separators=(",", ":")) + "\n")

    # compare the reset check on both netlists
    whole = report.reset_assertion(netlist)
    reduced = report.reset_assertion(report.ResetNetlist(target))
    if whole != reduced:
        raise SystemExit(f"{target}: the reset check differs from the whole netlist")
    print(f"kept {len(cells)} of {len(netlist.cells)} netlist cells, {whole['checked']} asynchronously "
          f"asserted flip-flops traced, {len(whole['rows'])} failing")


def filter_cell(block, keep, report):
    instance = next(line for line in block if line.strip().startswith("(INSTANCE"))
    name = report.sdf_unescape(re.match(r"^\s*\(INSTANCE\s*(.*)\)\s*$", instance).group(1).strip())
    if not name:
        kept = []
        for line in block:
            if line.strip().startswith("(INTERCONNECT"):
                parts = line.split()
                source = report.sdf_split_pin(parts[1])[0]
                sink = report.sdf_split_pin(parts[2])[0]
                if source not in keep or sink not in keep:
                    continue
            kept.append(line)
        return kept
    if name not in keep:
        return []
    kept = []
    skipping = 0
    for line in block:
        if line.strip().startswith("(TIMINGCHECK"):
            skipping = 1
            continue
        if skipping:
            skipping += line.count("(") - line.count(")")
            continue
        kept.append(line)
    return kept


def reset_cases():
    # synthesize and place each reset assertion design on its own
    share = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    report = load_crossing_report()
    for name, top, options in RESET_CASES:
        print(f"reset case {name}: {top} {options}".rstrip())
        work = BUILD / "reset" / name
        work.mkdir(parents=True, exist_ok=True)
        netlist = work / "netlist.json"
        script = work / "synth.ys"
        script.write_text(
            f"read_slang --empty-blackboxes {share}/lattice/cells_bb_ecp5.v {RESET / 'reset_case.sv'} "
            f"--top {top} {options}\n"
            f"hierarchy -check -top {top}\n"
            f"synth_ecp5 -top {top} -nowidelut -json {netlist}\n")
        run(["yosys", "-q", "-l", work / "yosys.log", "-s", script])
        if place(1, None, work, netlist) != 0:
            raise SystemExit(f"{name}: nextpnr failed, see {work / 'nextpnr.log'}")

        # keep every cell
        target = RESET / name
        target.mkdir(parents=True, exist_ok=True)
        placed = json.loads((work / "placed.json").read_text())
        keep = set(next(iter(placed["modules"].values()))["cells"])
        write_placed(work / "placed.json", target / "placed.json", keep)
        write_sdf(work / "placed.sdf", target / "placed.sdf", keep, report)
        write_netlist(netlist, target / "netlist.json", [], report, everything=True)


def coverage(target):
    work = ROOT / "build" / "flow" / "coverage"
    shutil.rmtree(work / "obj", ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    run(["verilator", "--binary", "--coverage-line", "-Wno-fatal", "--top-module", "coverage_tb",
         "tests/cases/flow/design/coverage_tb.sv", *COVERAGE_RTL, "-Mdir", work / "obj"],
        stdout=subprocess.DEVNULL)
    data = work / "coverage.dat"
    data.unlink(missing_ok=True)
    run([work / "obj" / "Vcoverage_tb", f"+verilator+coverage+file+{data}"])
    shutil.copy(data, target / "coverage.dat")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reuse", action="store_true", help="reuse the place-and-route runs in build/flow/case")
    args = parser.parse_args()

    if not args.reuse:
        build()
    for seed in SEEDS:
        copy_timing(BUILD / f"seed{seed}", CASES / "timing" / f"seed{seed}")
    copy_timing(BUILD / f"fast{FAST_SEED}", CASES / "timing" / f"fast{FAST_SEED}")
    reduce_crossings(BUILD / "seed1", CASES / "crossing")
    reset_cases()
    coverage(CASES)
    return 0


if __name__ == "__main__":
    sys.exit(main())
