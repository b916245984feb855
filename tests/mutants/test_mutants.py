# Planted fault script and flow check

import pathlib
import shutil
import subprocess
import sys


ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import mutants  # noqa: E402


def operator(name):
    return next(entry for entry in mutants.OPERATORS if entry[0] == name)


def test_nonblocking_assignment_is_not_a_comparison():
    """less_equal_to_less leaves a non-blocking assignment alone."""
    assert mutants.apply(operator("less_equal_to_less"), "      count <= count + 1;") is None
    assert mutants.apply(operator("less_equal_to_less"), "if (a <= b) x <= y;") == "if (a < b) x <= y;"


def test_constant_and_pin_operators():
    """The constant and pin operators change exactly one value."""
    assert mutants.apply(operator("constant_plus_one"), "x = 6'd15;") == "x = 6'd16;"
    assert mutants.apply(operator("pin_moved"), 'LOCATE COMP "bcr" SITE "C4";') == 'LOCATE COMP "bcr" SITE "C5";'


def test_every_file_has_a_check():
    """Every planted fault names the check that must catch it."""
    assert mutants.check_for("rtl/calib_lane.sv") == "bash tb/unit/lanes/run.sh"
    assert mutants.check_for("constraints/mht_top.lpf").startswith("python3 scripts/check_pins.py")
    assert mutants.check_for("rtl/column_feed.sv") == "bash tb/top/run.sh --case smoke"


def test_table_rows_still_match_the_sources():
    """Every open row of the committed table names a line that still holds its original text."""
    rows = mutants.read_table(ROOT / "tests/mutants/table.csv")
    assert rows
    for row in rows:
        if row["status"] in ("gone", "no-build"):
            continue
        lines = (ROOT / row["file"]).read_text().splitlines()
        assert lines[int(row["line"]) - 1].strip() == row["original"], row["id"]


def test_flow_check_fails_on_a_waived_timing(tmp_path):
    """check_flow.py fails when place and route is allowed to miss timing."""
    for name in ["flow/pnr.sh", "flow/ooc.sh", "flow/synth.tcl", "flow/pack.sh", "flow/boot.env", "Makefile",
                 "constraints/mht_top.lpf", "scripts/check_flow.py"]:
        target = tmp_path / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
    good = subprocess.run([sys.executable, "scripts/check_flow.py"], cwd=tmp_path, capture_output=True)
    assert good.returncode == 0
    pnr = tmp_path / "flow/pnr.sh"
    pnr.write_text(pnr.read_text().replace("--placer static", "--placer static --timing-allow-fail"))
    bad = subprocess.run([sys.executable, "scripts/check_flow.py"], cwd=tmp_path, capture_output=True)
    assert bad.returncode == 1



def run_scratch_table(tmp_path, check, *options):
    """Run the planted-fault script on a one-row table in a scratch repository."""
    subprocess.run(["git", "init", "-q"], cwd=tmp_path, check=True)
    (tmp_path / "unit.sv").write_text("assign a = b;\n")
    subprocess.run(["git", "add", "unit.sv"], cwd=tmp_path, check=True)
    table = tmp_path / "table.csv"
    table.write_text("id,file,line,operator,original,mutated,check,status,note\n"
                     f"M1,unit.sv,1,and_to_or,assign a = b;,assign a = !b;,{check},open,\n")
    return subprocess.run([sys.executable, str(ROOT / "scripts/mutants.py"), "run", "--table", str(table), *options],
                          cwd=tmp_path, capture_output=True, text=True, timeout=20)


# The scratch checks pass on the unplanted line and fail, or do what the test asks, once it is planted.
UNPLANTED = "grep -qF 'a = b;' unit.sv"


def test_a_timed_out_check_is_no_catch(tmp_path):
    """A check that outlives the time-out is stopped and counted as a miss, not as a catch."""
    result = run_scratch_table(tmp_path, f"{UNPLANTED} || sleep 30", "--timeout", "1")
    assert result.returncode == 1
    assert "mutants: baseline 1 passed" in result.stdout
    assert "mutants: FAIL M1 check timed out after 1 s" in result.stdout
    assert "0 passed, 1 failed" in result.stdout


def test_the_check_is_asked_to_stop_at_its_first_failure(tmp_path):
    """Every check on a planted fault sees STOP_AT_FIRST_FAILURE=1, which the unit scripts honour."""
    result = run_scratch_table(tmp_path, f'{UNPLANTED} || [ "$STOP_AT_FIRST_FAILURE" != 1 ]')
    assert result.returncode == 0
    assert "mutants: M1 caught (exit code 1)" in result.stdout
    for script in ["tb/unit/control/run.sh", "tb/unit/lanes/run.sh"]:
        assert "STOP_AT_FIRST_FAILURE" in (ROOT / script).read_text(), script


def test_a_check_that_fails_unplanted_fails_the_stage(tmp_path):
    """A check that fails without a planted fault fails the stage, and no catch counts."""
    result = run_scratch_table(tmp_path, "false")
    assert result.returncode == 1
    assert "mutants: FAIL baseline 1 fails without a planted fault (exit code 1)" in result.stdout
    assert "running false" in result.stdout
    assert "so no catch counts" in result.stdout
    assert "M1 caught" not in result.stdout


def test_a_check_that_times_out_unplanted_fails_the_stage(tmp_path):
    """A baseline that outlives the time-out fails the stage."""
    result = run_scratch_table(tmp_path, "sleep 30", "--timeout", "1")
    assert result.returncode == 1
    assert "mutants: FAIL baseline 1 timed out after 1 s" in result.stdout
    assert "M1 caught" not in result.stdout


def test_a_check_that_passes_planted_is_a_miss(tmp_path):
    """A check that passes with the fault planted is counted as a miss."""
    result = run_scratch_table(tmp_path, "true")
    assert result.returncode == 1
    assert "mutants: baseline 1 passed" in result.stdout
    assert "mutants: M1 MISSED" in result.stdout


def test_rows_are_checked_side_by_side_and_counted_apart(tmp_path):
    """Two rows: one caught and one whose line no longer matches; each is counted once."""
    subprocess.run(["git", "init", "-q"], cwd=tmp_path, check=True)
    (tmp_path / "unit.sv").write_text("assign a = b;\n")
    subprocess.run(["git", "add", "unit.sv"], cwd=tmp_path, check=True)
    table = tmp_path / "table.csv"
    table.write_text("id,file,line,operator,original,mutated,check,status,note\n"
                     f"M1,unit.sv,1,drop_not,assign a = b;,assign a = !b;,{UNPLANTED},open,\n"
                     f"M2,unit.sv,1,drop_not,assign a = c;,assign a = !c;,{UNPLANTED},open,\n")
    result = subprocess.run([sys.executable, str(ROOT / "scripts/mutants.py"), "run", "--table", str(table),
                             "--jobs", "2"], cwd=tmp_path, capture_output=True, text=True, timeout=20)
    assert result.returncode == 1
    assert "mutants: M1 caught (exit code 1)" in result.stdout
    assert "mutants: FAIL M2 line unit.sv:1 no longer matches the table" in result.stdout
    assert "mutants: 1 passed, 1 failed" in result.stdout
