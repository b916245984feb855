"""Central HT and MHT tests"""

import random

import pytest

import spec_rules as rules
from mhtmodel import algorithm

SEED_THRESHOLD = 4
FULL_KEYS = ("ht", "mhx", "mhy", "mht", "saturated", "ht_code", "mht_code", "phi_code")


def towers_with(*placed):
    towers = rules.empty_towers()
    for r, c, value in placed:
        towers[r][c] = value
    return towers


def process(towers, ht_threshold=30, band=22, central_threshold=30, table=None):
    if table is None:
        table = rules.identity_table()
    return algorithm.process_event(
        towers, SEED_THRESHOLD, ht_threshold, table, central_band=band, central_threshold=central_threshold
    )


def codes(result, prefix=""):
    return tuple(result[prefix + name] for name in ("ht_code", "mht_code", "phi_code"))


def sums_of(jets, threshold):
    # Sum (E', column) pairs with the projection rule of the specification
    chosen = [(e, c) for e, c in jets if e > threshold]
    ht = sum(e for e, _ in chosen)
    mhx = -sum(rules.project(e, c)[0] for e, c in chosen)
    mhy = -sum(rules.project(e, c)[1] for e, c in chosen)
    return ht, mhx, mhy


@pytest.mark.parametrize(
    "band, inside, outside",
    [
        (1, [21, 22], [20, 23]),
        (10, [12, 31], [11, 32]),
        (22, [0, 43], []),
        (0, [], [21, 22, 0, 43]),
        (31, [0, 43], []),
    ],
)
def test_is_central_band_edges(band, inside, outside):
    """Rows on both edges of the band are central and the rows just beyond are not."""
    for row in inside:
        assert algorithm.is_central(row, band), f"row {row} band {band}"
    for row in outside:
        assert not algorithm.is_central(row, band), f"row {row} band {band}"


def test_is_central_row_count():
    """A band B marks 2 B rows up to the whole grid of 44 rows, for every 5-bit value."""
    for band in range(32):
        rows = [r for r in range(44) if algorithm.is_central(r, band)]
        assert len(rows) == min(2 * band, 44)
        assert rows == sorted(rows) and (not rows or rows[-1] - rows[0] == len(rows) - 1)
        assert all(43 - r in rows for r in rows)


def test_band_one_jets_on_both_edges():
    """At band 1 only the jets of rows 21 and 22 enter the central sums."""
    towers = towers_with((20, 10, 40), (21, 20, 50), (22, 30, 60), (23, 40, 70))
    result = process(towers, band=1)
    assert (result["central_ht"], result["central_mhx"], result["central_mhy"]) == sums_of([(50, 20), (60, 30)], 0)
    assert result["central_ht"] == 110
    assert result["ht"] == 220


def test_band_ten_jets_on_both_edges():
    """At band 10 the jets of rows 12 and 31 are central and those of rows 11 and 32 are not."""
    towers = towers_with((11, 5, 41), (12, 15, 52), (31, 25, 63), (32, 35, 74))
    result = process(towers, band=10)
    assert result["central_ht"] == 52 + 63
    assert result["ht"] == 41 + 52 + 63 + 74


def test_band_zero_has_no_central_jet():
    """Band 0 leaves every central field at 0 while the full grid sums as usual."""
    towers = towers_with((21, 5, 80), (22, 40, 255))
    result = process(towers, band=0)
    assert (result["central_ht"], result["central_mhx"], result["central_mhy"]) == (0, 0, 0)
    assert codes(result, "central_") == (0, 0, 0)
    assert not result["central_saturated"]
    assert result["saturated"] and codes(result)[:2] == (255, 255)


def test_central_threshold_above_ht_threshold():
    """A central jet between HT_THRESHOLD and a higher CENTRAL_THRESHOLD enters only the full-grid sums."""
    towers = towers_with((15, 10, 50), (25, 40, 120), (20, 50, 80))
    result = process(towers, ht_threshold=30, band=22, central_threshold=80)

    # Jets of 50 and 80 are not above 80, so the central sums hold the 120 jet alone
    assert (result["central_ht"], result["central_mhx"], result["central_mhy"]) == sums_of([(120, 40)], 0)
    assert (result["ht"], result["mhx"], result["mhy"]) == sums_of([(50, 10), (120, 40), (80, 50)], 0)
    assert result["central_ht_code"] == 64 + (120 >> 2)
    assert result["ht_code"] == 64 + (250 >> 2)


def test_central_threshold_below_ht_threshold():
    """A central jet between CENTRAL_THRESHOLD and a higher HT_THRESHOLD enters only the central sums."""
    towers = towers_with((15, 10, 50), (25, 40, 120), (20, 50, 80))
    result = process(towers, ht_threshold=80, band=22, central_threshold=30)
    assert (result["ht"], result["mhx"], result["mhy"]) == sums_of([(120, 40)], 0)
    assert (result["central_ht"], result["central_mhx"], result["central_mhy"]) == sums_of(
        [(50, 10), (120, 40), (80, 50)], 0)
    assert result["ht_code"] == 64 + (120 >> 2)
    assert result["central_ht_code"] == 64 + (250 >> 2)


def test_central_threshold_is_strict():
    """A central jet with E' equal to CENTRAL_THRESHOLD stays out of the central sums."""
    towers = towers_with((21, 10, 60))
    assert process(towers, central_threshold=60)["central_ht"] == 0
    assert process(towers, central_threshold=59)["central_ht"] == 60


@pytest.mark.parametrize("inside", [True, False])
@pytest.mark.parametrize("central_threshold", [200, 300])
@pytest.mark.parametrize("ht_threshold", [200, 300])
def test_flagged_jet(inside, central_threshold, ht_threshold):
    """A flagged jet saturates the central codes only inside the band and above CENTRAL_THRESHOLD."""
    # Put a lone 255 (flagged, E' 255) at row 21 or 3, and an unflagged central jet of 230
    flagged_row = 21 if inside else 3
    towers = towers_with((flagged_row, 30, 255), (24, 50, 230))
    result = process(towers, ht_threshold=ht_threshold, band=5, central_threshold=central_threshold)
    assert sorted((j["eta"], bool(j["flag"])) for j in result["jets"]) == [(flagged_row, True), (24, False)]

    central_jets = [(255, 30), (230, 50)] if inside else [(230, 50)]
    central = sums_of(central_jets, central_threshold)
    full = sums_of([(255, 30), (230, 50)], ht_threshold)
    central_saturated = inside and 255 > central_threshold
    full_saturated = 255 > ht_threshold
    assert (result["central_ht"], result["central_mhx"], result["central_mhy"]) == central
    assert (result["ht"], result["mhx"], result["mhy"]) == full
    assert result["central_saturated"] == central_saturated
    assert result["saturated"] == full_saturated

    # Send 255 when saturated and the quad-linear code otherwise, with phi as usual
    central_mht, central_phi = rules.cordic(central[1], central[2])
    full_mht, full_phi = rules.cordic(full[1], full[2])
    assert codes(result, "central_") == (
        255 if central_saturated else rules.quad_linear(central[0]),
        255 if central_saturated else rules.quad_linear(central_mht),
        central_phi,
    )
    assert codes(result) == (
        255 if full_saturated else rules.quad_linear(full[0]),
        255 if full_saturated else rules.quad_linear(full_mht),
        full_phi,
    )


@pytest.mark.parametrize("band", [22, 23, 31])
def test_whole_grid_band_equals_full_grid(band):
    """Band 22 or more with equal thresholds gives central fields equal to the full-grid fields."""
    rng = random.Random(71 + band)
    for trial in range(6):
        towers = rules.empty_towers()
        for _ in range(rng.choice((30, 200))):
            towers[rng.randrange(44)][rng.randrange(64)] = rng.choice((255, rng.randrange(256)))
        threshold = rng.choice((0, 30, 150))
        result = process(towers, ht_threshold=threshold, band=band, central_threshold=threshold,
                         table=algorithm.default_calibration())
        for key in FULL_KEYS:
            assert result["central_" + key] == result[key], f"trial {trial} {key}"


def test_hand_worked_central_and_full_grid():
    """One central and one non-central jet at band 10, every value worked out by hand."""
    towers = towers_with((22, 16, 100), (5, 0, 72))
    result = process(towers, ht_threshold=30, band=10, central_threshold=30, table=algorithm.default_calibration())

    # Calibrate row 22, range 1: c = (4, 1,028, -1), q = 9, t = 1,024 + 102,800 - 9 = 103,815, E' = 101
    # Calibrate row 5, range 1: c = (4, 1,156, -1), q = 5, t = 1,024 + 83,232 - 5 = 84,251, E' = 82
    assert sorted((j["eta"], j["phi"], j["raw"], j["energy"]) for j in result["jets"]) == [
        (5, 0, 72, 82), (22, 16, 100, 101)]

    # Project column 16 with (-50, 1,023): Ex = -5,050 >> 10 = -5, Ey = 103,323 >> 10 = 100
    # Project column 0 with (1,023, 50): Ex = 83,886 >> 10 = 81, Ey = 4,100 >> 10 = 4
    # Band 10 holds rows 12 to 31, so only the row 22 jet is central
    assert (result["central_ht"], result["central_mhx"], result["central_mhy"]) == (101, 5, -100)
    assert (result["ht"], result["mhx"], result["mhy"]) == (183, -76, -104)

    # Central MHT is |(5, -100)| = 100.1, so 100, at 272.9 degrees or 194.04 phi steps
    # Full MHT is |(-76, -104)| = 128.8, so 129, at 233.8 degrees or 166.29 phi steps
    # Both step fractions lie far from .5, beyond the CORDIC's 8/256 of a step
    assert (result["central_mht"], result["mht"]) == (100, 129)

    # Code 101 and 100 as 64 + 25 = 89, 183 as 64 + 45 = 109 and 129 as 64 + 32 = 96
    assert codes(result, "central_") == (89, 89, 194)
    assert codes(result) == (109, 96, 166)


def test_matches_spec_pipeline_on_random_events():
    """The central fields agree with a pipeline written from the specification on random events."""
    rng = random.Random(72)
    for trial in range(10):
        towers = rules.empty_towers()
        for _ in range(rng.choice((20, 150, 600))):
            towers[rng.randrange(44)][rng.randrange(64)] = rng.choice((255, rng.randrange(256), rng.randrange(40)))
        band = rng.choice((0, 1, 5, 10, 21, 22, 31))
        ht_threshold, central_threshold = rng.choice((0, 30, 200)), rng.choice((0, 30, 200, 4095))
        table = rules.default_table()
        expected = rules.process(towers, SEED_THRESHOLD, ht_threshold, table, band, central_threshold)
        result = algorithm.process_event(towers, SEED_THRESHOLD, ht_threshold, table,
                                         central_band=band, central_threshold=central_threshold)
        for key in ("ht", "mhx", "mhy", "ht_code", "mht_code", "phi_code"):
            assert result[key] == expected[key], f"trial {trial} {key}"
            assert result["central_" + key] == expected["central_" + key], f"trial {trial} central {key}"


def test_default_arguments():
    """Without central arguments the band is 22 and the threshold 30."""
    towers = towers_with((3, 10, 31), (40, 50, 30), (21, 30, 90))
    result = algorithm.process_event(towers, SEED_THRESHOLD, 0, rules.identity_table())
    assert result["central_ht"] == 31 + 90
    assert result["ht"] == 31 + 30 + 90
