"""Coverage summary tests."""

from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
DATA = ROOT / "tests" / "cases" / "flow" / "coverage.dat"
SOURCES = ["cdc_bit_sync.sv", "cdc_reset_sync.sv", "cdc_handshake_sender.sv", "cdc_handshake_receiver.sv"]


def sources(tmp_path, extra=()):
    # stand-ins for the simulated files, only their statements are looked at
    folder = tmp_path / "rtl"
    folder.mkdir()
    for name in SOURCES + list(extra):
        (folder / name).write_text("module stand_in;\n  assign unused = 1'b0;\nendmodule\n")
    return folder


def test_below_threshold_fails(run_script, tmp_path):
    result = run_script("coverage_summary.py", DATA, "--threshold", "90", "--rtl-dir", sources(tmp_path))
    assert result.returncode == 1
    assert "| rtl/cdc_handshake_receiver.sv | 49 | 40 | 81.6% |" in result.stdout
    assert "| total | 68 | 59 | 86.8% |" in result.stdout
    assert "86.8% below 90.0%" in result.stdout


def test_above_threshold_passes(run_script, tmp_path):
    result = run_script("coverage_summary.py", DATA, "--threshold", "80", "--rtl-dir", sources(tmp_path))
    assert result.returncode == 0
    assert "pass" in result.stdout
    assert "coverage_tb" not in result.stdout


def test_file_never_simulated_fails(run_script, tmp_path):
    folder = sources(tmp_path, ["link_rx.sv"])
    result = run_script("coverage_summary.py", DATA, "--threshold", "80", "--rtl-dir", folder)
    assert result.returncode == 1
    assert "| rtl/link_rx.sv | - | - | not simulated |" in result.stdout


def test_corrupt_data_fails(run_script, tmp_path):
    data = tmp_path / "coverage.dat"
    data.write_text("C 'line 12' 4\n")
    result = run_script("coverage_summary.py", data, "--rtl-dir", sources(tmp_path))
    assert result.returncode == 2
    assert "not Verilator coverage data" in result.stderr


def test_missing_data_fails(run_script, tmp_path):
    result = run_script("coverage_summary.py", tmp_path / "absent.dat", "--rtl-dir", sources(tmp_path))
    assert result.returncode == 2
    assert "missing" in result.stderr
