"""Self-check of the central settings and hand fields"""

import json
import pathlib

import selfcheck
from mhtmodel import stimulus

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"


def written(tmp_path, name):
    out = tmp_path / name
    stimulus.run_case(CASES / f"{name}.json", out, progress=print)
    return out


def test_central_hand_case_passes(tmp_path):
    """The committed hand case passes the self-check on its own output."""
    out = written(tmp_path, "central_hand")
    check = selfcheck.check_case(CASES / "central_hand.json", out, regenerate=False)
    assert check.failures == []


def test_missing_write_line_fails(tmp_path):
    """Dropping one write line from settings.txt fails the self-check."""
    out = written(tmp_path, "central_hand")
    settings = out / "settings.txt"
    lines = settings.read_text().splitlines()
    settings.write_text("\n".join(line for line in lines if line != "write 1 00001A 22") + "\n")
    check = selfcheck.check_case(CASES / "central_hand.json", out, regenerate=False)
    assert any("writes" in message for message in check.failures)
    assert any("differs from the model run" in message for message in check.failures)


def test_wrong_central_band_line_fails(tmp_path):
    """A central_band line that differs from the case fails the self-check."""
    out = written(tmp_path, "central_band_edges")
    settings = out / "settings.txt"
    settings.write_text(settings.read_text().replace("central_band 10", "central_band 11"))
    check = selfcheck.check_case(CASES / "central_band_edges.json", out, regenerate=False)
    assert any("central_band differs" in message for message in check.failures)


def test_wrong_hand_value_fails(tmp_path):
    """A hand value that the record does not carry fails the self-check."""
    out = written(tmp_path, "central_hand")
    content = json.loads((CASES / "central_hand.json").read_text())
    content["events"][0]["hand"]["central_phi_code"] = 193
    bad = tmp_path / "central_hand.json"
    bad.write_text(json.dumps(content))
    check = selfcheck.check_case(bad, out, regenerate=False)
    assert any("central_phi_code 194, by hand 193" in message for message in check.failures)


def test_close_write_lines_fail(tmp_path):
    """Write lines in settings.txt fewer than three events apart fail the self-check."""
    out = written(tmp_path, "central_hand")
    settings = out / "settings.txt"
    settings.write_text(settings.read_text().replace("write 4 00001A 1", "write 3 00001A 1"))
    check = selfcheck.check_case(CASES / "central_hand.json", out, regenerate=False)
    assert any("writes at events 1 and 3, fewer than 3 apart" in message for message in check.failures)


def test_bad_write_case_fails(tmp_path):
    """The case with writes too close together is a failure of the self-check, not a crash."""
    check = selfcheck.check_case(CASES / "model" / "writes_too_close.json", tmp_path / "out", regenerate=True)
    assert check.name == "writes_too_close"
    assert any("two writes take effect at event 2" in message for message in check.failures)
