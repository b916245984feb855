"""Specification reference rules"""

import math

ROWS = 44
COLUMNS = 64
CORDIC_ANGLES = [8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5]


def empty_towers():
    return [[0] * COLUMNS for _ in range(ROWS)]


def full_towers(value):
    return [[value] * COLUMNS for _ in range(ROWS)]


def int_bits(value, count):
    return [(value >> i) & 1 for i in range(count)]


def crc(bits, width, poly, init):
    register = init
    top = width - 1
    mask = (1 << width) - 1
    for d in bits:
        f = ((register >> top) & 1) ^ d
        register = (register << 1) & mask
        if f:
            register ^= poly
    return register


def crc8(bits):
    return crc(bits, 8, 0x07, 0xFF)


def crc16(bits):
    return crc(bits, 16, 0x1021, 0xFFFF)


# Link encoding

def mask(word):
    return 0xFFFFFF if word in (1, 3) else 0


def odd_parity(data96):
    return 1 - (bin(data96).count("1") & 1)


def link_frames(towers, link, bunch, event_number):
    frames = []
    for c in range(COLUMNS):
        data = 0
        for j in range(11):
            data |= towers[11 * link + j][c] << (8 * j)
        frames.append(data)

    # Fill control bytes block by block
    for k in range(16):
        block = (1 if k == 0 else 0) | (bunch << 1) | (k << 13) | (event_number << 17)
        for m in range(3):
            frames[4 * k + m] |= ((block >> (8 * m)) & 0xFF) << 88
        covered = []
        for m in range(3):
            covered += int_bits(frames[4 * k + m], 96)
        covered += int_bits(frames[4 * k + 3], 88)
        frames[4 * k + 3] |= crc8(covered) << 88
    return frames


def wire_words(frame):
    parity = odd_parity(frame)
    frame_line = [1, 1, 0, parity]
    return [(((frame >> (24 * w)) & 0xFFFFFF) ^ mask(w)) | (frame_line[w] << 24) for w in range(4)]


def encode_link(towers, link, bunch, event_number):
    return [wire_words(f) for f in link_frames(towers, link, bunch, event_number)]


def unmask(words):
    data = 0
    for w in range(4):
        data |= ((words[w] & 0xFFFFFF) ^ mask(w)) << (24 * w)
    return data, [(words[w] >> 24) & 1 for w in range(4)]


# Algorithm

def is_seed(towers, r, c, threshold):
    energy = towers[r][c]
    if energy <= threshold:
        return False
    for dc in range(-4, 5):
        for dr in range(-4, 5):
            if dr == 0 and dc == 0:
                continue
            row = r + dr
            if row < 0 or row >= ROWS:
                continue
            other = towers[row][(c + dc) % COLUMNS]

            # Lose a tie to a lower column, or a lower row in the same column
            if dc < 0 or (dc == 0 and dr < 0):
                if not energy > other:
                    return False
            elif not energy >= other:
                return False
    return True


def seeds(towers, threshold):
    return [(r, c) for r in range(ROWS) for c in range(COLUMNS) if is_seed(towers, r, c, threshold)]


def cone(towers, r, c):
    total = 0
    flag = False
    for dc in range(-4, 5):
        for dr in range(-4, 5):
            row = r + dr
            if dr * dr + dc * dc > 16 or row < 0 or row >= ROWS:
                continue
            value = towers[row][(c + dc) % COLUMNS]
            total += value
            flag = flag or value == 255
    return total, flag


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


def calibrate(raw, row, table):
    c0, c1, c2 = table[4 * row + energy_range(raw)]
    q = (raw * raw) >> 10
    t = c0 * 256 + c1 * raw + c2 * q
    return min(max(t >> 10, 0), 4095)


def default_table():
    table = [(0, 0, 0)] * 256
    for r in range(ROWS):
        for g in range(4):
            table[4 * r + g] = default_entry(r, g)
    return table


def identity_table():
    return [(0, 1024, 0)] * 256


def cos_entry(c):
    return round(1024 * math.cos(2 * math.pi * (c + 0.5) / 64))


def sin_entry(c):
    return round(1024 * math.sin(2 * math.pi * (c + 0.5) / 64))


def project(energy, c):
    return (energy * cos_entry(c)) >> 10, (energy * sin_entry(c)) >> 10


def rotation(x, y, steps=12, trace=None):
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i in range(steps):
        if y > 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        if trace is not None:
            trace.append((x, y, z))
    return x, y, z


def cordic(mhx, mhy):
    if mhx == 0 and mhy == 0:
        return 0, 0
    x = rotation(16 * mhx, 16 * mhy)[0]
    n = len(bin(max(abs(mhx), abs(mhy)))) - 2
    z = rotation(mhx * 2 ** (23 - n), mhy * 2 ** (23 - n))[2]
    phi = (((z % 65536) + 128) >> 8) % 256
    return (min(x, 262143) * 39797 + 524288) >> 20, phi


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


def central(r, band):
    return 22 - band <= r <= 21 + band


def sums(jets, threshold):
    ht = mhx = mhy = 0
    saturated = False
    for jet in jets:
        if jet["energy"] > threshold:
            ex, ey = project(jet["energy"], jet["phi"])
            ht += jet["energy"]
            mhx -= ex
            mhy -= ey
            saturated = saturated or jet["flag"]
    mht, phi_code = cordic(mhx, mhy)
    return dict(
        ht=ht,
        mhx=mhx,
        mhy=mhy,
        ht_code=255 if saturated else quad_linear(ht),
        mht_code=255 if saturated else quad_linear(mht),
        phi_code=phi_code,
    )


def process(towers, seed_threshold, ht_threshold, table, central_band=22, central_threshold=30):
    jets = []
    for r, c in seeds(towers, seed_threshold):
        raw, flag = cone(towers, r, c)
        energy = calibrate(raw, r, table)
        jets.append(dict(energy=energy, eta=r, phi=c, flag=flag, raw=raw))
    result = dict(jet_count=len(jets), **sums(jets, ht_threshold))

    # Sum the central jets with their own threshold
    inside = [jet for jet in jets if central(jet["eta"], central_band)]
    result.update({"central_" + key: value for key, value in sums(inside, central_threshold).items()})
    jets.sort(key=lambda j: (-j["energy"], j["eta"], j["phi"]))
    result["jets"] = jets
    return result


# Record

def record(bunch, event_number, link_error, ht_code, mht_code, phi_code, jet_count, jets, playback,
           central_ht_code, central_mht_code, central_phi_code):
    value = bunch | (event_number << 12) | (link_error << 19)
    value |= (ht_code << 23) | (mht_code << 31) | (phi_code << 39)
    value |= (central_ht_code << 47) | (central_mht_code << 55) | (central_phi_code << 63) | (jet_count << 71)
    for n, jet in enumerate(jets[:12]):
        word = jet["energy"] | (jet["eta"] << 12) | (jet["phi"] << 18) | (int(bool(jet["flag"])) << 24)
        value |= word << (78 + 25 * n)
    value |= int(bool(playback)) << 378
    return value | (crc16(int_bits(value, 416)) << 416)
