"""Orbit length change of the machine"""

import json
import pathlib

import pytest

import selfcheck
from mhtmodel import stimulus

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
SETTINGS = dict(orbit_length=1000, first_bunch=951, warm_up=2, tail=1)
CHANGE = dict(event=0, column=49, length=960)


def write_case(tmp_path, settings, events=4):
    content = dict(name="trial", description="trial case", covers=["trial"], settings=settings, events=[{}] * events)
    path = tmp_path / "trial.json"
    path.write_text(json.dumps(content))
    return path


def stimulus_counts(out):
    return [int(line.split()[0]) for line in (out / "stimulus.hex").read_text().splitlines()]


def test_counts_follow_the_new_length(tmp_path):
    """The sources count 0 to 959 from column 49 of event 0 on, and the straddling event keeps bunch 951."""
    out = tmp_path / "out"
    result = stimulus.run_case(write_case(tmp_path, dict(SETTINGS, orbit_change=CHANGE)), out, progress=print)
    counts = stimulus_counts(out)
    start = 64 * 2 + 49
    assert counts[start - 1] == 999 and counts[start:start + 3] == [0, 1, 2]
    assert counts[0] == (951 - 128) % 1000
    assert all(b == (a + 1) % 960 for a, b in zip(counts[start:], counts[start + 1:]))
    bunches = [event["bunch"] for event in result["events"]]
    assert bunches == [823, 887, 951, 15, 79, 143, 207]
    expected = [int(line.split()[0]) for line in (out / "expected.hex").read_text().splitlines()]
    assert expected == bunches


def test_change_crosses_the_new_orbit_end(tmp_path):
    """An orbit of 960 BC is 15 events, so the event that ends it straddles at column 49 again."""
    settings = dict(SETTINGS, orbit_change=CHANGE, tail=0)
    result = stimulus.run_case(write_case(tmp_path, settings, events=17), tmp_path / "out", progress=print)
    counts = stimulus_counts(tmp_path / "out")
    start = 64 * 2 + 49
    assert counts[start + 959] == 959 and counts[start + 960] == 0
    assert [event["bunch"] for event in result["events"]][16:19] == [847, 911, 15]


def test_settings_file_names_the_change(tmp_path):
    """settings.txt gives the stimulus BC of the new orbit's count 0 and its length, and no lines without a change."""
    out = tmp_path / "out"
    stimulus.run_case(write_case(tmp_path, dict(SETTINGS, orbit_change=CHANGE)), out, progress=print)
    lines = (out / "settings.txt").read_text().splitlines()
    assert "orbit_length 1000" in lines
    assert "orbit_change_bc 177" in lines and "orbit_change_length 960" in lines
    plain = tmp_path / "plain"
    stimulus.run_case(write_case(tmp_path, SETTINGS), plain, progress=print)
    assert not [line for line in (plain / "settings.txt").read_text().splitlines() if line.startswith("orbit_change")]


def test_selfcheck_follows_the_change(tmp_path):
    """The self-check decodes the stimulus with the counts of the new orbit and passes."""
    check = selfcheck.check_case(write_case(tmp_path, dict(SETTINGS, orbit_change=CHANGE)), tmp_path / "out",
                                 regenerate=True)
    assert check.failures == []


@pytest.mark.parametrize(
    "change, settings, message",
    [
        (dict(CHANGE, column=48), {}, "source count 999, not at an orbit start"),
        (dict(CHANGE, event=1, column=0), {}, "source count 15, not at an orbit start"),
        (dict(CHANGE, event=4), {}, "outside case events 0 to 3"),
        (dict(CHANGE, column=64), {}, "outside 0 to 63"),
        (dict(CHANGE, length=1000), {}, "must differ from 1000"),
        (dict(CHANGE, length=4096), {}, "12 bits"),
        (dict(CHANGE, length=1026), {}, "2 BC modulo 128"),
        (dict(CHANGE, length="960"), {}, "not an integer"),
        (dict(event=0, column=49), {}, "exactly event, column and length"),
        (CHANGE, {"playback": True}, "playback case"),
    ],
)
def test_bad_change_refused(tmp_path, change, settings, message):
    """A change away from an orbit start, outside the case or to an unusable length is refused."""
    with pytest.raises(ValueError, match=message):
        stimulus.load_case(write_case(tmp_path, dict(SETTINGS, orbit_change=change, **settings)))


def test_bad_case_file_refused(tmp_path):
    """The committed case whose orbit change falls one column before the orbit start stops the stimulus writer."""
    path = CASES / "model" / "orbit_change_off_start.json"
    with pytest.raises(ValueError, match="not at an orbit start"):
        stimulus.run_case(path, tmp_path / "out", progress=print)
    assert stimulus.main([str(path), str(tmp_path / "out")]) == 1
    assert not (tmp_path / "out" / "stimulus.hex").exists()
