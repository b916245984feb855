"""Case writes and hand-worked fields"""

import json
import pathlib

import pytest

from mhtmodel import stimulus

CASES = pathlib.Path(__file__).resolve().parents[1] / "cases"
HAND_EVENT = {
    "note": "central jet at row 22, column 16 and non-central jet at row 5, column 0",
    "towers": [[5, 0, 72], [22, 16, 100]],
}
HAND_CODES = dict(ht_code=109, mht_code=96, phi_code=166, central_ht_code=89, central_mht_code=89, central_phi_code=194)


def write_case(tmp_path, events, settings=None, writes=None):
    content = dict(name="trial", description="trial case", covers=["trial"], settings=settings or {}, events=events)
    if writes is not None:
        content["writes"] = writes
    path = tmp_path / "trial.json"
    path.write_text(json.dumps(content))
    return path


def test_writes_give_values_per_event(tmp_path):
    """Each event gets the register values in force from its own index on."""
    writes = [
        {"event": 4, "register": "CENTRAL_BAND", "value": 1},
        {"event": 1, "register": "CENTRAL_THRESHOLD", "value": 50},
        {"event": 7, "register": "HT_THRESHOLD", "value": 100},
        {"event": 10, "register": "CENTRAL_BAND", "value": 22},
    ]
    case = stimulus.load_case(write_case(tmp_path, [{}] * 11, {"central_band": 10}, writes))
    first = dict(ht_threshold=30, central_band=10, central_threshold=30)
    second = dict(first, central_threshold=50)
    third = dict(second, central_band=1)
    fourth = dict(third, ht_threshold=100)
    assert case["values"] == [first] + [second] * 3 + [third] * 3 + [fourth] * 3 + [dict(fourth, central_band=22)]


def test_settings_file_lines(tmp_path):
    """settings.txt holds the central values and one write line per write in event order."""
    writes = [{"event": 7, "register": "CENTRAL_THRESHOLD", "value": 4095},
              {"event": 4, "register": "CENTRAL_BAND", "value": 1},
              {"event": 1, "register": "HT_THRESHOLD", "value": 45}]
    out = tmp_path / "out"
    stimulus.run_case(write_case(tmp_path, [{}] * 8, {"central_band": 7}, writes), out, progress=print)
    lines = (out / "settings.txt").read_text().splitlines()
    assert "central_band 7" in lines and "central_threshold 30" in lines and "ht_threshold 30" in lines
    assert [line for line in lines if line.startswith("write")] == [
        "write 1 000015 45", "write 4 00001A 1", "write 7 00001B 4095"]


def test_write_changes_record(tmp_path):
    """A band write from event 1 on takes the row 5 jet out of event 1's central sums and not event 0's."""
    writes = [{"event": 1, "register": "CENTRAL_BAND", "value": 1}]
    case = stimulus.load_case(write_case(tmp_path, [HAND_EVENT, HAND_EVENT], {"central_band": 22}, writes))
    events = [event for event in stimulus.build_run(case) if event["index"] >= 0]
    first, second = (event["result"] for event in events)
    assert first["central_ht"] == first["ht"] == 183
    assert second["central_ht"] == 101 and second["ht"] == 183


def band(event, value=1):
    return {"event": event, "register": "CENTRAL_BAND", "value": value}


def threshold(event, value=50):
    return {"event": event, "register": "CENTRAL_THRESHOLD", "value": value}


@pytest.mark.parametrize(
    "writes, settings, message",
    [
        ([band(0)], {}, "case event 1 to 2"),
        ([band(3)], {}, "case event 1 to 2"),
        ([{"event": 1, "register": "SEED_THRESHOLD", "value": 1}], {}, "names no register"),
        ([band(1, 32)], {}, "5 bits"),
        ([threshold(1, 4096)], {}, "12 bits"),
        ([threshold(1, -1)], {}, "12 bits"),
        ([band(1), band(1, 2)], {}, "two writes"),
        ([{"event": 1, "register": "CENTRAL_BAND"}], {}, "exactly event, register and value"),
        ([], {"central_band": 40}, "5 bits"),
        ([], {"central_threshold": 5000}, "12 bits"),
    ],
)
def test_bad_writes_and_settings_refused(tmp_path, writes, settings, message):
    """Writes outside the case, unknown registers, values too wide and duplicates are refused."""
    with pytest.raises(ValueError, match=message):
        stimulus.load_case(write_case(tmp_path, [{}] * 3, settings, writes))


@pytest.mark.parametrize(
    "writes, settings, message",
    [
        ([band(2), threshold(2)], {}, "two writes take effect at event 2"),
        ([threshold(5), {"event": 5, "register": "HT_THRESHOLD", "value": 100}], {}, "two writes"),
        ([band(1), threshold(3)], {}, "events 1 and 3 are closer than 3 events"),
        ([band(4), band(5, 22)], {}, "events 4 and 5 are closer than 3"),
        ([threshold(9), band(1), band(4, 22), band(7, 5)], {}, "events 7 and 9"),
        ([band(5)], {"playback": True}, "before event 6"),
        ([band(6), threshold(8)], {"playback": True}, "events 6 and 8"),
    ],
)
def test_writes_too_close_refused(tmp_path, writes, settings, message):
    """Two writes in one event, writes fewer than three events apart and early playback writes are refused."""
    with pytest.raises(ValueError, match=message):
        stimulus.load_case(write_case(tmp_path, [{}] * 10, settings, writes))


@pytest.mark.parametrize(
    "writes, settings",
    [
        ([band(1), threshold(4), band(7, 22)], {}),
        ([band(6), threshold(9)], {"playback": True}),
    ],
)
def test_writes_three_apart_pass(tmp_path, writes, settings):
    """Writes three events apart, and playback writes from event 6 on, are accepted."""
    case = stimulus.load_case(write_case(tmp_path, [{}] * 10, settings, writes))
    assert [write["event"] for write in case["writes"]] == sorted(write["event"] for write in writes)


def test_bad_case_file_refused(tmp_path):
    """The committed case with two writes in one event and one write two events later stops the stimulus writer."""
    with pytest.raises(ValueError, match="two writes take effect at event 2"):
        stimulus.run_case(CASES / "model" / "writes_too_close.json", tmp_path / "out", progress=print)
    assert stimulus.main([str(CASES / "model" / "writes_too_close.json"), str(tmp_path / "out")]) == 1


def test_hand_fields_pass(tmp_path):
    """The hand-worked codes of the two-jet event at band 10 pass the stimulus writer."""
    event = dict(HAND_EVENT, hand=HAND_CODES)
    result = stimulus.run_case(write_case(tmp_path, [event], {"central_band": 10}), tmp_path / "out", progress=print)
    assert len([e for e in result["events"] if e["index"] == 0]) == 1


@pytest.mark.parametrize("name", sorted(HAND_CODES))
def test_hand_field_mismatch_fails(tmp_path, name):
    """A hand value one off in any of the six fields stops the stimulus writer."""
    event = dict(HAND_EVENT, hand=dict(HAND_CODES, **{name: HAND_CODES[name] ^ 1}))
    with pytest.raises(ValueError, match=name):
        stimulus.run_case(write_case(tmp_path, [event], {"central_band": 10}), tmp_path / "out", progress=print)


def test_hand_swapped_fields_fail(tmp_path):
    """Full-grid and central codes swapped in the hand values stop the stimulus writer."""
    swapped = dict(ht_code=89, mht_code=89, phi_code=194, central_ht_code=109, central_mht_code=96, central_phi_code=166)
    event = dict(HAND_EVENT, hand=swapped)
    with pytest.raises(ValueError, match="hand"):
        stimulus.run_case(write_case(tmp_path, [event], {"central_band": 10}), tmp_path / "out", progress=print)


def test_hand_needs_every_field(tmp_path):
    """A hand object without all six fields is refused."""
    event = dict(HAND_EVENT, hand={"ht_code": 109})
    with pytest.raises(ValueError, match="hand fields"):
        stimulus.load_case(write_case(tmp_path, [event]))
