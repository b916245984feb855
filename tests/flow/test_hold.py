"""Hold check of nextpnr on the routed case designs."""

import csv
import importlib.util
import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow" / "hold"
BUILD = ROOT / "build" / "flow" / "hold"
SEED = 1


def read_expected():
    with open(CASES / "expected.csv", newline="") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    assert rows, "expected.csv has no cases"
    return {row["case"]: row for row in rows}


EXPECTED = read_expected()


def load_summary():
    spec = importlib.util.spec_from_file_location("timing_summary", ROOT / "scripts" / "timing_summary.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run(command, **options):
    print("running " + " ".join(map(str, command)), flush=True)
    return subprocess.run(list(map(str, command)), cwd=ROOT, timeout=600, **options)


def build_case(row, share):
    out = BUILD / row["case"]
    out.mkdir(parents=True, exist_ok=True)

    # synthesize the case with its parameters
    script = out / "synth.ys"
    script.write_text(
        f"read_slang --empty-blackboxes {share}/lattice/cells_bb_ecp5.v {CASES / 'hold_case.sv'} --top hold_case "
        f"-G LATE_CAPTURE={row['late_capture']} -G GLOBAL_GATE={row['global_gate']}\n"
        "hierarchy -check -top hold_case\n"
        f"synth_ecp5 -top hold_case -json {out / 'hold_case.json'}\n")
    run(["yosys", "-q", "-l", out / "yosys.log", "-s", script], check=True)

    # place and route it as the release flow does
    command = ["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8",
               "--json", out / "hold_case.json", "--lpf", CASES / "hold_case.lpf", "--placer", "static",
               "--seed", SEED, "--threads", 1, "--report", out / "report.json", "--log", out / "nextpnr.log"]
    if row["pre_place"]:
        command += ["--pre-place", CASES / row["pre_place"]]
    result = run(command, capture_output=True, text=True)
    (out / "nextpnr.out").write_text(result.stdout + result.stderr)
    (out / "exit_code").write_text(f"{result.returncode}\n")
    print(f"{row['case']}: nextpnr exit code {result.returncode}", flush=True)
    return out, result.stdout + result.stderr


@pytest.fixture(scope="module")
def routed():
    share = run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    return {name: build_case(row, share) for name, row in EXPECTED.items()}


@pytest.mark.parametrize("name", sorted(EXPECTED))
def test_hold_result(routed, name):
    row = EXPECTED[name]
    out, output = routed[name]
    assert (out / "exit_code").read_text().strip() == row["exit_code"]
    if row["pre_place"]:
        assert "gate_place: " in output and " bound to X2..5 Y2..5" in output

    # parse the routed report exactly
    log = load_summary().read_log(out / "nextpnr.log")
    assert log["path_reports"] > 0
    assert log["hold_count"] == int(row["hold_violations"])
    for hold in log["holds"]:
        print(f"{name}: hold {hold['from']} -> {hold['to']} at {hold['endpoint']}, slack {hold['slack']:.2f} ns")
        assert f"{hold['from']} -> {hold['to']}" == row["pair"]
        assert hold["slack"] < 0


def test_summary_of_cases(routed, run_script, tmp_path):
    seeds = [routed[name][0] for name in ("direct", "late", "global")]
    summary = tmp_path / "summary.json"
    result = run_script("timing_summary.py", *seeds, "--clocks", "clk_global", "--min-seeds", "1",
                        "--json", summary)
    data = {seed["name"]: seed for seed in json.loads(summary.read_text())["seeds"]}
    assert data["direct"]["hold"] == "checked, 0 violations" and not data["direct"]["failures"]
    assert data["late"]["hold"] == "checked, 4 violations"
    assert "4 hold violations" in data["late"]["failures"]

    # the late capture on a global passes, which is the gap of the model
    assert data["global"]["hold"] == "checked, 0 violations" and not data["global"]["failures"]
    assert result.returncode == 0
