"""SDRAM pin delay report tests."""

from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "flow" / "sdram"


def test_delays_are_reported(run_script):
    result = run_script("sdram_pins.py", CASES / "pins.sdf")
    assert result.returncode == 0
    assert "| 5 | 1.10 to 1.20 | control.recorder.controller.captured_TRELLIS_FF_Q_5/M |" in result.stdout
    assert "pad to capture register: 0.60 to 2.20 ns, spread over the 16 bits 1.60 ns" in result.stdout
    assert "I/O logic to pad: 0.05 to 0.10 ns over 17 outputs" in result.stdout


def test_missing_bit_fails(run_script):
    result = run_script("sdram_pins.py", CASES / "missing_bit.sdf")
    assert result.returncode == 1
    assert "for data bits 5" in result.stderr


def test_missing_file_fails(run_script, tmp_path):
    result = run_script("sdram_pins.py", tmp_path / "absent.sdf")
    assert result.returncode == 1
    assert "missing" in result.stderr
