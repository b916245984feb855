"""SDRAM read capture spread check."""

import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow" / "sdram"
BUDGET = ROOT / "doc" / "timing_budget.rst"
GOOD = [CASES / "good" / f"seed{seed}" / "placed.sdf" for seed in (1, 2, 3, 4)]
BIT_ROW = re.compile(r"^\| (\d+) \| (-?\d+\.\d+) to (-?\d+\.\d+) \| (\S+) \|$")
SUMMARY_ROW = re.compile(r"^\| (\S+) \| ([^|]*) \| ([^|]*) \| ([^|]*) \| ([^|]*) \|$")
LAST_LINE = re.compile(r"^sdram_pins: (\d+) of (\d+) runs within (\d+(?:\.\d+)?) ns$")

# spread of each case seed in ns, from the figures in make_cases.py
SPREADS = {"good/seed1": 2.40, "good/seed2": 2.05, "good/seed3": 1.60, "good/seed4": 1.35,
           "over/seed3": 2.95, "at_bound/seed1": 2.70, "above_1ps/seed1": 2.701, "above_10ps/seed1": 2.71}


def summary(stdout):
    """Rows of the summary table by seed: low to high, spread, below the bound, result."""
    rows = {}
    for line in stdout.splitlines():
        match = SUMMARY_ROW.match(line)
        if match and re.fullmatch(r"[\w.-]+", match[1]) and match[5].split()[0] in ("pass", "FAIL"):
            rows[match[1]] = [match[index].strip() for index in range(2, 6)]
    return rows


def bit_rows(stdout):
    return [BIT_ROW.match(line).groups() for line in stdout.splitlines() if BIT_ROW.match(line)]


def last_line(stdout):
    lines = stdout.strip().splitlines()
    assert lines, "no output"
    match = LAST_LINE.match(lines[-1])
    assert match, f"last line is {lines[-1]!r}"
    return int(match[1]), int(match[2]), float(match[3])


def failures(stderr):
    return [line for line in stderr.splitlines() if line.startswith("sdram_pins: FAIL: ")]


# budget bound

def test_committed_budget_gives_one_bound_of_2_7_ns():
    rows = [line for line in BUDGET.read_text().splitlines() if line.startswith("Largest read data spread")]
    print(rows)
    assert len(rows) == 1
    assert re.match(r"^Largest read data spread\s+2\.7 ns\s", rows[0])


@pytest.mark.parametrize("budget, reason", [
    ("budget_no_row.rst", "no bound row"),
    ("budget_twice.rst", "two bound rows"),
    ("budget_absent.rst", "no budget file"),
])
def test_budget_without_one_bound_fails(run_script, budget, reason):
    path = CASES / budget
    result = run_script("sdram_pins.py", "--budget", path, *GOOD)
    assert result.returncode == 1, reason
    assert any(str(path) in line for line in failures(result.stderr)), reason


# seeds within and above the bound

def test_good_seeds_pass(run_script):
    result = run_script("sdram_pins.py", *GOOD)
    assert result.returncode == 0
    assert not failures(result.stderr)
    assert last_line(result.stdout) == (4, 4, 2.7)

    # check one summary row per seed
    rows = summary(result.stdout)
    assert list(rows) == ["seed1", "seed2", "seed3", "seed4"]
    assert rows["seed1"] == ["0.90 to 3.30", "2.40", "0.30", "pass"]
    for seed, name in enumerate(["good/seed1", "good/seed2", "good/seed3", "good/seed4"], 1):
        low_high, spread, below, result_cell = rows[f"seed{seed}"]
        assert float(spread) == pytest.approx(SPREADS[name], abs=0.005)
        assert float(below) == pytest.approx(2.7 - SPREADS[name], abs=0.005)
        assert result_cell == "pass"

    # check a per-bit table of each seed
    bits = bit_rows(result.stdout)
    assert len(bits) == 4 * 16
    assert [int(bit) for bit, _, _, _ in bits] == list(range(16)) * 4
    assert ("12", "0.90", "1.10", "control.recorder.controller.captured_TRELLIS_FF_Q_12/M") in bits
    assert ("11", "3.10", "3.30", "control.recorder.controller.captured_TRELLIS_FF_Q_11/M") in bits
    assert ("7", "1.84", "2.04", "control.recorder.controller.captured_TRELLIS_FF_Q_7/DI") in bits

    # check the I/O logic to pad delays of each seed
    outputs = [line for line in result.stdout.splitlines() if "I/O logic to pad" in line]
    assert len(outputs) == 4
    for line in outputs:
        assert "0.10" in line and "0.12" in line


def test_pad_to_logic_load_is_not_a_register(run_script):
    result = run_script("sdram_pins.py", GOOD[3])
    assert result.returncode == 0
    assert summary(result.stdout)["seed4"][:2] == ["0.65 to 2.00", "1.35"]
    assert not any("LUT4" in register for _, _, _, register in bit_rows(result.stdout))


def test_seed_above_the_bound_fails_and_every_seed_is_reported(run_script):
    result = run_script("sdram_pins.py", GOOD[0], GOOD[1], CASES / "over" / "seed3" / "placed.sdf", GOOD[3])
    assert result.returncode == 1
    assert [line for line in failures(result.stderr) if "seed3" in line]
    assert not [line for line in failures(result.stderr) if re.search(r"seed[124]", line)]
    rows = summary(result.stdout)
    assert list(rows) == ["seed1", "seed2", "seed3", "seed4"]
    assert rows["seed3"][:2] == ["0.70 to 3.65", "2.95"]
    assert rows["seed3"][3].startswith("FAIL")
    assert [rows[seed][3] for seed in ("seed1", "seed2", "seed4")] == ["pass"] * 3
    assert len(bit_rows(result.stdout)) == 4 * 16
    assert last_line(result.stdout) == (3, 4, 2.7)


def test_spread_at_the_bound_passes(run_script):
    result = run_script("sdram_pins.py", CASES / "at_bound" / "seed1" / "placed.sdf")
    assert result.returncode == 0
    low_high, spread, below, result_cell = summary(result.stdout)["seed1"]
    assert (low_high, spread, result_cell) == ("2.01 to 4.71", "2.70", "pass")
    assert float(below) == pytest.approx(0.0, abs=0.005)
    assert last_line(result.stdout) == (1, 1, 2.7)


@pytest.mark.parametrize("case", ["above_1ps", "above_10ps"])
def test_spread_above_the_bound_fails(run_script, case):
    result = run_script("sdram_pins.py", CASES / case / "seed1" / "placed.sdf")
    print(f"spread {SPREADS[case + '/seed1']:.3f} ns against 2.7 ns")
    assert result.returncode == 1
    assert [line for line in failures(result.stderr) if "seed1" in line]
    assert summary(result.stdout)["seed1"][3].startswith("FAIL")
    assert last_line(result.stdout) == (0, 1, 2.7)


def test_bound_comes_from_the_budget_file(run_script):
    result = run_script("sdram_pins.py", "--budget", CASES / "budget_tight.rst", *GOOD)
    assert result.returncode == 1
    rows = summary(result.stdout)
    assert [rows[seed][3] for seed in ("seed1", "seed2", "seed3", "seed4")] == ["FAIL", "pass", "pass", "pass"]
    assert last_line(result.stdout) == (3, 4, 2.05)


# files that cannot be read

def test_missing_sdf_among_good_ones_fails(run_script, tmp_path):
    absent = tmp_path / "seed3" / "placed.sdf"
    result = run_script("sdram_pins.py", GOOD[0], GOOD[1], absent, GOOD[3])
    assert result.returncode == 1
    assert [line for line in failures(result.stderr) if str(absent) in line or "seed3" in line]
    rows = summary(result.stdout)
    assert list(rows) == ["seed1", "seed2", "seed3", "seed4"]
    assert rows["seed3"][3].startswith("FAIL")
    assert [rows[seed][3] for seed in ("seed1", "seed2", "seed4")] == ["pass"] * 3
    assert len(bit_rows(result.stdout)) == 3 * 16
    assert last_line(result.stdout) == (3, 4, 2.7)


def line_of(path, text):
    return next(number for number, line in enumerate(path.read_text().splitlines(), 1) if text in line)


BAD = {
    "missing_bit": lambda path: [r"\b5\b"],
    "two_registers": lambda path: [r"\b3\b"],
    "misspelt_keyword": lambda path: [rf"\bline {line_of(path, 'INTERCONECT')}\b"],
    "malformed_delay": lambda path: [rf"\bline {line_of(path, '(920:1080)')}\b"],
    "truncated": lambda path: ["open"],
    "truncated_line": lambda path: [],
    "extra_close": lambda path: ["open"],
    "no_output": lambda path: ["I/O logic"],
}


@pytest.mark.parametrize("case", list(BAD))
def test_bad_sdf_fails_and_the_next_is_still_read(run_script, case):
    path = CASES / "bad" / f"{case}.sdf"
    result = run_script("sdram_pins.py", path, GOOD[1])
    assert result.returncode == 1
    lines = [line for line in failures(result.stderr) if str(path) in line]
    assert len(lines) == 1, "one FAIL line names the file"
    reason = lines[0].replace(str(path), "")
    for pattern in BAD[case](path):
        assert re.search(pattern, reason), f"{pattern} not in {reason!r}"

    # check that the good seed after it is still read and judged
    rows = summary(result.stdout)
    assert rows["bad"][3].startswith("FAIL")
    assert rows["seed2"][1:] == ["2.05", "0.65", "pass"]
    assert len(bit_rows(result.stdout)) == 16
    assert last_line(result.stdout) == (1, 2, 2.7)


def test_cases_match_their_generator(tmp_path):
    subprocess.run([sys.executable, str(CASES / "make_cases.py"), "--out", str(tmp_path)], check=True)
    written = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.sdf"))
    committed = sorted(path.relative_to(CASES) for path in CASES.rglob("*.sdf"))
    assert written == committed
    for name in written:
        assert (tmp_path / name).read_text() == (CASES / name).read_text(), name
