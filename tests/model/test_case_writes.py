"""Case writes and hand-worked fields"""

import json

import pytest

from mhtmodel import stimulus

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
        {"event": 2, "register": "CENTRAL_BAND", "value": 1},
        {"event": 1, "register": "CENTRAL_THRESHOLD", "value": 50},
        {"event": 3, "register": "HT_THRESHOLD", "value": 100},
        {"event": 3, "register": "CENTRAL_BAND", "value": 22},
    ]
    case = stimulus.load_case(write_case(tmp_path, [{}] * 4, {"central_band": 10}, writes))
    assert case["values"] == [
        dict(ht_threshold=30, central_band=10, central_threshold=30),
        dict(ht_threshold=30, central_band=10, central_threshold=50),
        dict(ht_threshold=30, central_band=1, central_threshold=50),
        dict(ht_threshold=100, central_band=22, central_threshold=50),
    ]


def test_settings_file_lines(tmp_path):
    """settings.txt holds the central values and one write line per write in event order."""
    writes = [{"event": 2, "register": "CENTRAL_THRESHOLD", "value": 4095},
              {"event": 1, "register": "CENTRAL_BAND", "value": 1},
              {"event": 1, "register": "HT_THRESHOLD", "value": 45}]
    out = tmp_path / "out"
    stimulus.run_case(write_case(tmp_path, [{}] * 3, {"central_band": 7}, writes), out, progress=print)
    lines = (out / "settings.txt").read_text().splitlines()
    assert "central_band 7" in lines and "central_threshold 30" in lines and "ht_threshold 30" in lines
    assert [line for line in lines if line.startswith("write")] == [
        "write 1 000015 45", "write 1 00001A 1", "write 2 00001B 4095"]


def test_write_changes_record(tmp_path):
    """A band write from event 1 on takes the row 5 jet out of event 1's central sums and not event 0's."""
    writes = [{"event": 1, "register": "CENTRAL_BAND", "value": 1}]
    case = stimulus.load_case(write_case(tmp_path, [HAND_EVENT, HAND_EVENT], {"central_band": 22}, writes))
    events = [event for event in stimulus.build_run(case) if event["index"] >= 0]
    first, second = (event["result"] for event in events)
    assert first["central_ht"] == first["ht"] == 183
    assert second["central_ht"] == 101 and second["ht"] == 183


@pytest.mark.parametrize(
    "writes, settings, message",
    [
        ([{"event": 0, "register": "CENTRAL_BAND", "value": 1}], {}, "case event 1 to 2"),
        ([{"event": 3, "register": "CENTRAL_BAND", "value": 1}], {}, "case event 1 to 2"),
        ([{"event": 1, "register": "SEED_THRESHOLD", "value": 1}], {}, "names no register"),
        ([{"event": 1, "register": "CENTRAL_BAND", "value": 32}], {}, "5 bits"),
        ([{"event": 1, "register": "CENTRAL_THRESHOLD", "value": 4096}], {}, "12 bits"),
        ([{"event": 1, "register": "CENTRAL_THRESHOLD", "value": -1}], {}, "12 bits"),
        ([{"event": 1, "register": "CENTRAL_BAND", "value": 1}, {"event": 1, "register": "CENTRAL_BAND", "value": 2}],
         {}, "two writes"),
        ([{"event": 1, "register": "CENTRAL_BAND"}], {}, "exactly event, register and value"),
        ([], {"central_band": 40}, "5 bits"),
        ([], {"central_threshold": 5000}, "12 bits"),
    ],
)
def test_bad_writes_and_settings_refused(tmp_path, writes, settings, message):
    """Writes outside the case, unknown registers, values too wide and duplicates are refused."""
    with pytest.raises(ValueError, match=message):
        stimulus.load_case(write_case(tmp_path, [{}] * 3, settings, writes))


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
