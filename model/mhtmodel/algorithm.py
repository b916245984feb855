# Jet finding and energy sums

import math

from .constants import (
    CALIBRATED_MAX,
    COLUMNS,
    DEFAULT_CENTRAL_BAND,
    DEFAULT_CENTRAL_THRESHOLD,
    ROWS,
    TABLE_ENTRIES,
    TOWER_MAX,
)

WINDOW = 4
CONE_RADIUS_SQUARED = 16
CONE_OFFSETS = [
    (dr, dc)
    for dc in range(-WINDOW, WINDOW + 1)
    for dr in range(-WINDOW, WINDOW + 1)
    if dr * dr + dc * dc <= CONE_RADIUS_SQUARED
]
CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
CORDIC_HALF_TURN = 32768
CORDIC_GUARD_BITS = 4
CORDIC_PHI_BITS = 23
SUM_BITS = 20
CORDIC_MAGNITUDE_LIMIT = 262143
CORDIC_SCALE_SHIFT = 20
CORDIC_ROUNDING = 1 << 19
CORDIC_GAIN_INVERSE = 39797
TRIG_SCALE = 1024


def must_exceed(dr, dc):
    # Strict half of the window: lower columns, and lower rows in the seed column
    return dc < 0 or (dc == 0 and dr < 0)


def is_seed(towers, row, col, threshold):
    energy = towers[row][col]
    if energy <= threshold:
        return False
    for dc in range(-WINDOW, WINDOW + 1):
        column = (col + dc) % COLUMNS
        for dr in range(-WINDOW, WINDOW + 1):
            r = row + dr
            if (dr == 0 and dc == 0) or r < 0 or r >= ROWS:
                continue
            other = towers[r][column]
            if must_exceed(dr, dc):
                if energy <= other:
                    return False
            elif energy < other:
                return False
    return True


def find_seeds(towers, threshold):
    return [
        (row, col)
        for row in range(ROWS)
        for col in range(COLUMNS)
        if towers[row][col] > threshold and is_seed(towers, row, col, threshold)
    ]


def cone_sum(towers, row, col):
    raw = 0
    flag = False
    for dr, dc in CONE_OFFSETS:
        r = row + dr
        if 0 <= r < ROWS:
            value = towers[r][(col + dc) % COLUMNS]
            raw += value
            flag = flag or value == TOWER_MAX
    return raw, flag


def energy_range(raw):
    if raw < 64:
        return 0
    if raw < 256:
        return 1
    if raw < 1024:
        return 2
    return 3


def default_entry(row, g):
    return (4 * g, 1024 + 4 * abs(2 * row - 43), -g)


def default_calibration():
    return [default_entry(n // 4, n % 4) for n in range(TABLE_ENTRIES)]


def check_calibration(table):
    if len(table) != TABLE_ENTRIES:
        raise ValueError(f"calibration table has {len(table)} entries, not {TABLE_ENTRIES}")
    for n, entry in enumerate(table):
        if len(entry) != 3 or any(not -2048 <= c <= 2047 for c in entry):
            raise ValueError(f"calibration entry {n} is not three signed 12-bit values: {entry}")
    return [tuple(entry) for entry in table]


def calibrate(raw, row, table):
    c0, c1, c2 = table[4 * row + energy_range(raw)]
    q = (raw * raw) >> 10
    t = c0 * 256 + c1 * raw + c2 * q
    return min(max(t >> 10, 0), CALIBRATED_MAX)


def round_half_up(value):
    return math.floor(value + 0.5)


def cos_table():
    return [round_half_up(TRIG_SCALE * math.cos(2 * math.pi * (c + 0.5) / COLUMNS)) for c in range(COLUMNS)]


def sin_table():
    return [round_half_up(TRIG_SCALE * math.sin(2 * math.pi * (c + 0.5) / COLUMNS)) for c in range(COLUMNS)]


COS = cos_table()
SIN = sin_table()


def project(e, col):
    return (e * COS[col]) >> 10, (e * SIN[col]) >> 10


def rotate(x, y):
    z = 0
    if x < 0:
        x, y, z = -x, -y, CORDIC_HALF_TURN

    # Rotate towards y = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
    return x, z


def cordic(mhx, mhy):
    limit = 1 << (SUM_BITS - 1)
    if not (-limit <= mhx < limit and -limit <= mhy < limit):
        raise ValueError(f"MHx and MHy must be {SUM_BITS}-bit signed values: {mhx}, {mhy}")
    if mhx == 0 and mhy == 0:
        return 0, 0

    # Take the magnitude from the vector with four guard bits
    x, _ = rotate(mhx << CORDIC_GUARD_BITS, mhy << CORDIC_GUARD_BITS)
    magnitude = min(x, CORDIC_MAGNITUDE_LIMIT)
    mht = (magnitude * CORDIC_GAIN_INVERSE + CORDIC_ROUNDING) >> CORDIC_SCALE_SHIFT

    # Take phi from the vector whose larger component is normalized to 23 bits
    shift = CORDIC_PHI_BITS - max(abs(mhx), abs(mhy)).bit_length()
    _, z = rotate(mhx << shift, mhy << shift)
    phi_code = (((z % 65536) + 128) >> 8) % 256
    return mht, phi_code


def quad_linear(v):
    if v < 64:
        return v
    if v < 256:
        return 64 + (v >> 2)
    if v < 1024:
        return 128 + (v >> 4)
    if v < 4096:
        return 192 + (v >> 6)
    return 255


def sort_key(jet):
    return (-jet["energy"], jet["eta"], jet["phi"])


def sort_jets(jets):
    return sorted(jets, key=sort_key)


def is_central(row, band):
    # Count rows from eta 0, which lies between rows 21 and 22
    return ROWS // 2 - band <= row < ROWS // 2 + band


def energy_sums(jets, threshold):
    ht = mhx = mhy = 0
    saturated = False
    for jet in jets:
        if jet["energy"] > threshold:
            ht += jet["energy"]
            mhx -= jet["ex"]
            mhy -= jet["ey"]
            saturated = saturated or jet["flag"]

    mht, phi_code = cordic(mhx, mhy)
    return dict(
        ht=ht,
        mhx=mhx,
        mhy=mhy,
        mht=mht,
        saturated=saturated,
        ht_code=255 if saturated else quad_linear(ht),
        mht_code=255 if saturated else quad_linear(mht),
        phi_code=phi_code,
    )


def process_event(
    towers,
    seed_threshold,
    ht_threshold,
    table,
    central_band=DEFAULT_CENTRAL_BAND,
    central_threshold=DEFAULT_CENTRAL_THRESHOLD,
):
    jets = []
    for row, col in find_seeds(towers, seed_threshold):
        raw, flag = cone_sum(towers, row, col)
        energy = calibrate(raw, row, table)
        ex, ey = project(energy, col)
        jets.append(dict(energy=energy, eta=row, phi=col, flag=flag, raw=raw, ex=ex, ey=ey))

    # Sum the full grid, then the central jets alone
    full = energy_sums(jets, ht_threshold)
    central = energy_sums([jet for jet in jets if is_central(jet["eta"], central_band)], central_threshold)

    result = dict(jets=sort_jets(jets), jet_count=len(jets), **full)
    result.update({f"central_{key}": value for key, value in central.items()})
    return result
