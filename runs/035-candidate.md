# Run 035: release candidate 1.6 from `4563ebc`

`make -k -j8 release` in a clean clone of commit `4563ebc` on the 15-core
machine, in 41 minutes, exit 0. Every stage passed, but the image was not
released, because a run outside the suite then found a record cut on the wire
after an `ORBIT_LENGTH` write (below). The repair is `19003db`.

```
usercode: release 1.6, tree digest 0x4ecf of HEAD 4563ebc72422, clean
0x01064ecf
release: every full-size run passed
```

## What the candidate holds

The column feed takes the column index only from a read of the current orbit,
one made at BCN `ALIGN_DELAY` or later (`2f62bb3`). The place and route
inputs equal those of the trial of run 034, and the four placements and their
figures are the same to the last digit, as are the picture and the figures
below.

```
| seed1 | 0 | 131.20 / 120.00 | 182.68 / 160.00 | 319.39 / 120.02 | 128.09 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 129.99 / 120.00 | 175.96 / 160.00 | 343.64 / 120.02 | 133.10 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 135.30 / 120.00 | 179.34 / 160.00 | 340.14 / 120.02 | 116.16 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 132.96 / 120.00 | 194.55 / 160.00 | 319.59 / 120.02 | 114.03 / 20.00 | checked, 0 violations | meets |
1822 crossings, 0 failing
reset assertion: 20 asynchronously asserted registers traced, not traced 81 on spi_sck (the clock runs only inside a frame), 0 failing
| seed3 | 0.63 to 0.98 | 0.35 | 2.35 | pass |
sdram_pins: 4 of 4 runs within 2.70 ns
pack: wrote build/pnr/mht_top.bit (1451327 bytes)
| USERCODE | 0x01064ecf | 0x01064ecf | ok |
check_bitstream: 0 differences
```

The suite passed 44 runs (`orbit_live`, `orbit_live_early` and
`orbit_live_longer` 239 checks each, `restart_core` 246), the 1,000-event run
2,637 checks, line coverage 97.2% (2,436 of 2,505 lines), the netlist smoke
run 171 checks and the Icarus run 40.

## The fault found after it

`tb/top/run.sh --scenario orbit_live_early +orbit_launch=-22` lands the write
of `ORBIT_LENGTH` 960 in BCN 980 or 981 of a 1,000 BC orbit, while the record
of event 5 leaves. On the candidate's RTL that record fails:

```
267105 ns: FAIL event 5 bunch 887 mismatched, latency 95 BC
      differing bits: 292 293 304 305 316 317 328 329 340 341 352 353 360 361 362 363 364 365 ...
238 passed, 1 failed
```

The differing bits are the idle word's ones from pass 1 of record BC 4 on, so
the record was cut. A board count of 980 is past the new length, so the count
wraps at once and the read point becomes 950, a count of the previous orbit.
Column 63 of event 5 is still there and passes the bunch check. It could not
set the index, but while the core had none, the column feed presented the
entry's own column, so column 63 closed an event 6 BC after event 5's own
close. That close sent nothing, yet the record builder restarted on it,
emptied its word registers and stopped the record.

`19003db` mends both steps. An accepted entry gives the presented column only
when it may set the index, and the record builder opens a record only at a
complete close. Copies of the RTL with one change each pass the run (239
checks each). By the specification, the builder's step can also be reached
without an orbit change: an `ALIGN_DELAY` increase of less than about 24 BC
that lands early in an event makes the core read the last columns of the
event before again, on the current orbit, and close it again within its
record.

| Run | Candidate `4563ebc` | `19003db` |
|---|---|---|
| `orbit_live_early +orbit_launch=-22` | 238 passed, 1 failed, event 5 cut from record BC 4 | 239 passed, 0 failed |

## Not checked here

The candidate's bitstream (SHA-256 beginning `0968233c2d4dc8ec`) was not
rebuilt from a later commit, and CI was not run on `4563ebc` in a clean
clone (it passed at `eea7db0`, whose build inputs are the same).
