"""Timing summary tests."""

import json
import shutil
from pathlib import Path

TIMING = Path(__file__).resolve().parents[1] / "cases" / "flow" / "timing"
PASSING = [TIMING / f"seed{seed}" for seed in (1, 2, 3, 4)]
FAILING = TIMING / "fast9"


# a hold list in the form nextpnr 0.11.1 prints it, from the late capture case
HOLD_BLOCK = """Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for path 'posedge $glbnet$clk_core' -> 'posedge gated_clock':
Info:       type curr  total name
Info: clk-to-clk  0.18  0.18 Net  (63,50) -> (64,50)
Info:                          Sink sorter.capture_TRELLIS_FF_Q_1.CLK
Info:   clk-skew -4.88 -4.70 Net  (63,50) -> (64,50)
Info:                          Sink sorter.capture_TRELLIS_FF_Q_1.CLK
Info:   clk-to-q  0.33 -4.37 Source sorter.launch_TRELLIS_FF_Q.Q
Info:    routing  0.38 -3.99 Net sorter.launch[3] (63,50) -> (64,50)
Info:                          Sink sorter.capture_TRELLIS_FF_Q_1.M
Info:       hold -0.23 -4.22 Source sorter.capture_TRELLIS_FF_Q_1.M
Info: 0.10 ns logic, -4.32 ns routing

"""


def copy_seed(tmp_path, source):
    target = tmp_path / source.name
    shutil.copytree(source, target)
    return target


def plant_hold(seed, block):
    log = seed / "nextpnr.log"
    text = log.read_text()
    assert "Info: Max frequency for clock" in text
    log.write_text(text.replace("Info: Max frequency for clock", block + "Info: Max frequency for clock", 1))


def fake_nextpnr(tmp_path, answer):
    binary = tmp_path / "nextpnr-fake"
    binary.write_text(f"#!/bin/sh\necho '{answer}'\n")
    binary.chmod(0o755)
    return binary


def test_committed_seeds_pass(run_script, tmp_path):
    summary = tmp_path / "summary.json"
    result = run_script("timing_summary.py", *PASSING, "--json", summary)
    assert result.returncode == 0
    assert "Release rule: pass" in result.stdout
    assert "| seed1 | 0 |" in result.stdout
    data = json.loads(summary.read_text())
    assert data["result"] == "pass"
    assert set(data["seeds"][0]["clocks"]) == {"clk_core", "clk_capture", "clk_tx", "spi_sck"}
    assert data["seeds"][0]["utilization"]["FF"]["used"] > 0


def test_failing_committed_seed_fails(run_script, tmp_path):
    result = run_script("timing_summary.py", FAILING, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 1
    assert "committed seed fast9 does not meet timing" in result.stdout
    assert "clk_capture: 205.80 MHz below 224.01 MHz" in result.stdout
    assert "nextpnr exit code 1" in result.stdout


def test_one_other_seed_is_enough(run_script, tmp_path):
    result = run_script("timing_summary.py", PASSING[0], FAILING, FAILING, PASSING[1],
                        "--json", tmp_path / "summary.json")
    assert result.returncode == 0


def test_no_other_seed_meets(run_script, tmp_path):
    result = run_script("timing_summary.py", PASSING[0], FAILING, FAILING, FAILING,
                        "--json", tmp_path / "summary.json")
    assert result.returncode == 1
    assert "no other seed meets timing" in result.stdout


def test_too_few_seeds(run_script, tmp_path):
    result = run_script("timing_summary.py", *PASSING[:2], "--json", tmp_path / "summary.json")
    assert result.returncode == 1
    assert "the release needs 4" in result.stdout


def test_missing_report(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    (seed / "report.json").unlink()
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "report.json: missing" in result.stderr


def test_unparsed_frequency_line(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    log = seed / "nextpnr.log"
    lines = log.read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if "Max frequency for clock" in line and "clk_core" in line)
    lines[index] = lines[index].replace(" MHz (PASS", " MHz? (PASS")
    log.write_text("\n".join(lines) + "\n")
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "unparsed line" in result.stderr


def test_missing_clock(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[1])
    report = json.loads((seed / "report.json").read_text())
    del report["fmax"]["$glbnet$clk_tx"]
    (seed / "report.json").write_text(json.dumps(report))
    log = seed / "nextpnr.log"
    log.write_text("\n".join(line for line in log.read_text().splitlines()
                             if not ("Max frequency" in line and "clk_tx" in line)) + "\n")
    result = run_script("timing_summary.py", PASSING[0], seed, *PASSING[2:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "clk_tx: clock missing" in result.stderr


def test_report_and_log_disagree(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    report = json.loads((seed / "report.json").read_text())
    report["fmax"]["$glbnet$clk_core"]["achieved"] += 5.0
    (seed / "report.json").write_text(json.dumps(report))
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "clk_core: achieved" in result.stderr


def test_hold_checked_without_violations(run_script, tmp_path):
    summary = tmp_path / "summary.json"
    result = run_script("timing_summary.py", *PASSING, "--json", summary)
    assert result.returncode == 0
    assert "| checked, 0 violations | meets |" in result.stdout
    assert "Hold is checked by nextpnr-0.11.1" in result.stdout
    data = json.loads(summary.read_text())
    assert data["nextpnr"] == "nextpnr-0.11.1"
    assert [seed["hold"] for seed in data["seeds"]] == ["checked, 0 violations"] * 4


def test_planted_hold_violation(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    plant_hold(seed, HOLD_BLOCK)
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 1
    assert "| checked, 1 violation | fails |" in result.stdout
    assert "1 hold violations" in result.stdout
    assert "at sorter.capture_TRELLIS_FF_Q_1.M, slack -4.22 ns" in result.stdout


def test_hold_count_without_paths(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    plant_hold(seed, HOLD_BLOCK.replace("Info: 1 Hold/min", "Info: 2 Hold/min"))
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "1 hold paths listed, the count line says 2" in result.stderr


def test_hold_path_without_count(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    plant_hold(seed, HOLD_BLOCK.split("\n", 2)[2])
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "unparsed line: ERROR: Hold/min time violation" in result.stderr


def test_hold_path_without_hold_line(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    plant_hold(seed, "\n".join(line for line in HOLD_BLOCK.splitlines() if "hold -0.23" not in line) + "\n")
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "hold path without a hold line" in result.stderr


def test_hold_list_after_fmax(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    log = seed / "nextpnr.log"
    log.write_text(log.read_text().replace("Info: Slack histogram:", HOLD_BLOCK + "Info: Slack histogram:", 1))
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "hold report after the Fmax lines" in result.stderr


def test_hold_without_path_report(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    log = seed / "nextpnr.log"
    log.write_text("\n".join(line for line in log.read_text().splitlines()
                             if not line.startswith("Info: Critical path report for ")) + "\n")
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "| not analyzed | error |" in result.stdout
    assert "no path report after routing" in result.stderr


def test_unknown_nextpnr_version(run_script, tmp_path):
    binary = fake_nextpnr(tmp_path, '"nextpnr-ecp5" -- Next Generation Place and Route (Version nextpnr-0.7)')
    result = run_script("timing_summary.py", *PASSING, "--nextpnr", binary, "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "| not analyzed | error |" in result.stdout
    assert "hold not analyzed: nextpnr-0.7 is not known to check hold" in result.stderr


def test_missing_nextpnr(run_script, tmp_path):
    result = run_script("timing_summary.py", *PASSING, "--nextpnr", tmp_path / "absent",
                        "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "hold not analyzed: nextpnr of unknown version" in result.stderr


def test_log_without_routing(run_script, tmp_path):
    seed = copy_seed(tmp_path, PASSING[0])
    log = seed / "nextpnr.log"
    log.write_text(log.read_text().replace("Info: Routing complete.", "Info: Routing stopped."))
    result = run_script("timing_summary.py", seed, *PASSING[1:], "--json", tmp_path / "summary.json")
    assert result.returncode == 2
    assert "no routed timing" in result.stderr
