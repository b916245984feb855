# Run 036: records around a re-read column 63

Top-level simulations of commit `19003db` and of the two RTLs before it, in
Verilator with `tb/top/run.sh`, at most three at once beside a place and route
job. Each run took 80 to 97 s after a build of about 3 minutes. They checked
that a schedule change which reads column 63 of an event a second time, while
that event's record is built or sent, leaves the record alone.

## Cause and fix

A raise of `ALIGN_DELAY` by less than 24 BC in the first columns of an event
moves the read point back into the event before. The core takes the index
from those reads, reads column 63 again and closes the event a second time
without a record. On `4563ebc` the second close dropped the first record
when it came before the latch, and changed bits 292 to 413 (record BC 4 and
5) and the CRC-16 when it came while the record was sent. An `ORBIT_LENGTH`
write that lands while a record leaves (`orbit_live_cut`) gave the same wrong
bits. By the RTL, the record builder of `4563ebc` restarts its record at any
close, complete or not. `19003db` opens a record only at a complete close,
and its column feed gives the column only from reads that can set the index.
Copies of the RTL with one change each tell which change each fault needs.

## Results

```
run.sh: passed random (align_reread): 246 passed, 0 failed, 89 s
run.sh: passed random (orbit_live_cut): 239 passed, 0 failed, 82 s
276130 ns: FAIL event 18 bunch 236 mismatched, latency 107 BC           (4563ebc, align_reread)
256800 ns: FAIL no record for event 6 (bunch 468) by BC 10268           (4563ebc, align_reread)
```

| Run | Release 1.5 (`6be755a`) | `4563ebc` | `19003db` |
|---|---|---|---|
| `align_reread` | 240 passed, 5 failed | 241 passed, 4 failed | 246 passed, 0 failed |
| `orbit_live_cut` | 119 passed, 119 failed | 238 passed, 1 failed | 239 passed, 0 failed |
| `orbit_live` | not run | not run | 239 passed, 0 failed |
| `orbit_live_early` | not run | not run | 239 passed, 0 failed |
| `orbit_live_longer` | not run | not run | 239 passed, 0 failed |
| `align_live` | not run | not run | 242 passed, 0 failed |
| `align_live_edge` | not run | not run | 240 passed, 0 failed |

Release 1.5 also fails the `VERSION` check at bring-up, and its
`orbit_live_cut` run zeroes every link after the change as its `orbit_live`
runs do. The records of each failing run are listed in `tb/top/README.md`.

## One change at a time

Copies of `19003db` with only one of its two changes, the other file taken
from `4563ebc`, run with `tb/top/run.sh --dut`:

| Run | Column feed change only | Record builder change only |
|---|---|---|
| `orbit_live_early +orbit_launch=-22` (`orbit_live_cut`) | 239 passed, 0 failed | 239 passed, 0 failed |
| `align_reread` | 241 passed, 4 failed, event 6 not sent and event 18 wrong at 107 BC, as on `4563ebc` | 246 passed, 0 failed |

The re-read of `align_reread` is a read of the current orbit, so only the
record builder's change mends it. The orbit change is mended by either.

## Not checked here

Only the runs in the table were made. The rest of `--suite`, coverage, the
netlist and Icarus runs and `plant.sh` were not run on `19003db`. The landing
of each `align_reread` write is taken from the measured bounds of the
testbench and was not probed in the design.
