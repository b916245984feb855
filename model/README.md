# Reference model

The package `mhtmodel` repeats the board bit for bit in plain Python 3.11 with
the standard library only. It encodes the backplane links, finds and sums the
jets, calibrates them, forms HT and MHT, and builds the 432-bit record. From a
test case in `tests/cases` it writes the link stimulus and the records that the
testbench must see.

| Module | Contents |
|---|---|
| `link` | word mask, parity, CRC-8, control blocks, `encode_link_event`, `decode_link_bc`, `corrupt_parity`, `corrupt_crc` |
| `algorithm` | seeds, cone sums, calibration, cos and sin, CORDIC, quad-linear code, sort, `is_central`, `process_event` |
| `record` | CRC-16, `build_record`, `unpack_record`, output link words, idle and start words, SDRAM words |
| `board` | event sequence, link outages, zeroing, record event number |
| `stimulus` | case loading and the output files |
| `tables` | memory image files |

`process_event(towers, seed_threshold, ht_threshold, table, central_band=22,
central_threshold=30)` returns the jets in sort order, the jet count, `ht`,
`mhx`, `mhy`, `mht`, `saturated`, `ht_code`, `mht_code` and `phi_code`, and the
same eight values over the central jets with the prefix `central_`.
`is_central(row, band)` is true when `22 - band <= row <= 21 + band`, so band
0 marks no row and any band from 22 up marks every row. `build_record` takes
the three central codes as the keyword arguments `central_ht_code`,
`central_mht_code` and `central_phi_code`, which have no default.

Of two equal towers in each other's window, the one at the lower column (or
the lower row in the same column) wins, and across the seam column 63 beats
column 0. The strict half of the window is set in `algorithm.must_exceed`
alone.

## Running a case

```
PYTHONPATH=model python3 -m mhtmodel.stimulus tests/cases/smoke.json build/model/smoke
```

The command prints one line per event and writes these files:

| File | Contents |
|---|---|
| `stimulus.hex` | One line per BC: the send count in decimal, then sixteen 25-bit words as 7 hex digits (link 0 words 0 to 3, then links 1 to 3), data line `i` in bit `i`, frame line in bit 24 |
| `expected.hex` | One line per event: bunch number, event index in the case (both decimal) and the record as 108 hex digits, record bit 0 in the last digit |
| `records.txt` | Each record decoded, with the model's HT, MHx, MHy, MHT and raw jet sums, for debugging a mismatch |
| `settings.txt` | `name value` lines: thresholds, central band, orbit length, warm-up, tail, BC count, first send count, playback, calibration, the orbit change when the case has one, then one `write K ADDRESS VALUE` line per register write |
| `calibration.hex` | The case's table in the format of `rtl/mem/calibration_default.hex` (non-default tables only) |
| `playback.hex` | `address data` pairs in hex for the `PLAYBACK` writes (playback cases only) |

The stimulus starts with `warm_up` events of empty towers (default 12) so that
every link can train and lock and the core can read one whole clean event
before the case begins. It ends with `tail` empty events (default 2) so that
the last case record leaves while the links still run. The records of these
events are written with event index -1 and 108 `x` digits. Treat them as don't
care, present or not. Every other record must match exactly.

Events follow each other every 64 BCs. Case event 0 has the bunch number
`first_bunch` and the event number `first_event`, and the warm-up events count
back from them, so the first line's send count is `first_bunch - 64 warm_up`
modulo the orbit length. Issue a BCR whenever the send count returns to 0,
which after an orbit change happens at the new length.

## Case files

A case is a JSON object with `name`, `description`, `covers`, `settings`,
`events`, `link_errors` and an optional `writes`. An event holds an optional
`fill` value and a list of `[row, column, value]` towers, with an optional
`note` and an optional `hand`.

| Setting | Default | Meaning |
|---|---|---|
| `seed_threshold` | 4 | `SEED_THRESHOLD` |
| `ht_threshold` | 30 | `HT_THRESHOLD` |
| `central_band` | 22 | `CENTRAL_BAND`, 0 to 31 |
| `central_threshold` | 30 | `CENTRAL_THRESHOLD` |
| `orbit_length` | 3564 | `ORBIT_LENGTH` |
| `first_bunch`, `first_event` | 0, 0 | Bunch and event number of case event 0 |
| `warm_up`, `tail` | 12, 2 | Empty events before and after the case |
| `calibration` | `"default"` | Or a list of 256 `[c0, c1, c2]` |
| `playback` | false | Run the case events from the playback memories |
| `orbit_change` | none | `{"event": E, "column": C, "length": L}`: the machine's orbit becomes `L` BC long at column `C` of case event `E` |

The settings hold the register values at the start of the case. A write
`{"event": K, "register": R, "value": V}` changes `HT_THRESHOLD`,
`CENTRAL_BAND` or `CENTRAL_THRESHOLD` from case event `K` on (`K` at least 1,
counted from case event 0), and the model computes every event with the values
in force for it. `settings.txt` then holds `write K ADDRESS VALUE`, with `K`
in decimal, the register address in six hex digits and the value in decimal.
The testbench must write the register so that its acknowledge falls inside
event `K - 1`, after that event's column 0 has entered the engines and well
before the column 0 of event `K`.

One SPI write frame takes at least 160 BC at the host's 20 MHz limit (168 BC
with the testbench's host), and events are 64 BC apart. The writes of a case
must therefore be at least three events apart, and no two may take effect in
the same event. Fill the events between two writes with short events (the
central cases use one jet), and when two registers must change for one event,
set one of them in `settings` or split the case. In a playback case the
playback start and its read-back take the SPI first, so the first write must
be at event 6 or later. The stimulus writer and the self-check
refuse a case that breaks these rules, and
`tests/cases/model/writes_too_close.json` is kept as one that must fail.

An orbit change models a machine that shortens or lengthens its orbit. Column
`C` of case event `E` must carry source count 0 of an orbit at the old length,
and from there the sources count 0 to `L - 1`. Events still follow each other
with no gap, and each event's bunch number is the source count at its column
0, so the event that straddles the change keeps its bunch number of the old
orbit. `L` must differ from `orbit_length`, fit the 12 bits of
`ORBIT_LENGTH` and leave 0 or at least 7 BC modulo 128 (7 is the smallest
`ALIGN_DELAY`). The stimulus writer refuses any other change, and
`tests/cases/model/orbit_change_off_start.json` is kept as a case that must
fail. `settings.txt` then holds `orbit_change_bc`, the stimulus BC (counted
from the first line of `stimulus.hex`) of the new orbit's count 0, and
`orbit_change_length`. The register `ORBIT_LENGTH` keeps `orbit_length`,
because the testbench writes the new length itself.

A `hand` object gives the record's `ht_code`, `mht_code`, `phi_code`,
`central_ht_code`, `central_mht_code` and `central_phi_code` as worked out by
hand. The stimulus writer stops with an error when the model's record differs
from any of them, and the self-check compares them with the decoded record
again.

A link error is `{"kind": "parity", "event": N, "link": L, "column": C}` or
`{"kind": "crc", "event": N, "link": L, "block": K}`. A parity error flips `P`
unless `line` and `word` name a data bit, which then fails the CRC as well. A
CRC error flips a data bit in column `4 K + 1` and `P` with it, so every BC
still passes parity.

`tests/cases/generate.py` writes every committed case from fixed seeds. It
checks that each event gives the seeds it was built for, taking exactly one
winner from each group of equal towers, so the cases hold for either tie
direction. The `random` case and the full-length case (`generate.py --long
FILE`, which `tb/top/run.sh --scenario long` calls) run at central band 12
and central threshold 45, and the generator stops unless their central codes
differ from the full-grid codes in at least half of the events. Run it again
after you change a case.

## Release 1.0 records

`tests/cases/release_records.py` takes the model and the cases of release 1.0
(commit `d055e1f`) with `git archive`, runs that model on every case, and
writes the case records into `tests/cases/release_1_0_records.txt`.
`tests/model/test_release_records.py` regenerates each of those cases with the
current model and fails unless every record differs from its 1.0 record only in
bits 47 to 70 and the CRC, zeroing bits 47 to 70 gives back the 1.0 CRC, and
the new CRC is right. The central cases have no 1.0 record, and the test lists
them. A change to the events of a 1.0 case fails this test, so add a new case
instead.

## Link outages

An error in block `k` of event `N` zeroes and flags the link in events `N`
(from column `4 k`), `N + 1`, `N + 2` and `N + 3`, and event `N + 4` is
processed normally. The failure clears lock, and the receiver restarts at the
frame step, which needs 64 BCs of frame pattern. For `k` from 2 to 13 those
BCs end inside event `N + 1`, after its start-of-event block has begun, so the
clean event that completes lock is `N + 2`, whose columns are still not good.
Event `N + 3` is the first whole event with every column good. The core reads
it zeroed and flagged and processes the next event normally. For blocks 0, 1,
14 and 15 the outcome depends on the receiver's detection delay, so the model
refuses them. `board.link_outage` holds the rule.

The record's event number comes from the lowest-numbered link whose columns 0
to 6 were good, and otherwise from the previous record plus one. In a playback
case the links carry the same events, so bunch and event numbers are those of
the links, no link is zeroed or flagged, and link errors are refused.

## Tables and self-check

`scripts/gen_tables.py` writes `rtl/mem/calibration_default.hex` (256 words
`{c2, c1, c0}`, 12 bits each) and `rtl/mem/cos_sin.hex` (64 words
`{cos, sin}`) from the model. Both start with `//` comment lines, which
`$readmemh` skips.

`python3 model/selfcheck.py` runs every case, decodes its stimulus with its
own decoder and CRC by polynomial division, checks parity and CRC failures
against the injected errors, rebuilds every record from the decoded towers,
checks the output link and SDRAM images and the memory files, and compares a
few values worked by hand. It takes the register values of every event from
`settings.txt` and its write lines, not from the case, and compares the record
fields with the case's `hand` values. It exits non-zero on any failure. Use
`--existing DIR CASE` to check files that are already written.
