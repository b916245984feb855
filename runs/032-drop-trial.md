# Run 032: trial layouts of the dropped-event repair

Three place and route trials, each made in a clean clone with seeds 1 to 4
side by side. They checked that the bank engine, sorter and sums still close
with the drop close of `ea8767a`, and the first one found a long enable
route in the column feed that the second commit shortened.

## First trial, `ea8767a`

`make -k timing crossings`, 22 minutes. Seed 2 missed `clk_core`, and the
committed seed 1 kept 0.01 ns.

```
| seed1 | 0 | 120.13 / 120.00 | 191.46 / 160.00 | 318.17 / 120.02 | 121.07 / 20.00 | checked, 0 violations | meets |
| seed2 | 1 | 118.54 / 120.00 FAIL | 183.45 / 160.00 | 342.58 / 120.02 | 122.00 / 20.00 | checked, 0 violations | fails |
| seed3 | 0 | 134.73 / 120.00 | 191.39 / 160.00 | 338.29 / 120.02 | 120.44 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 125.68 / 120.00 | 184.30 / 160.00 | 342.58 / 120.02 | 117.05 / 20.00 | checked, 0 violations | meets |
| seed2 | clk_core | bunch.pass_copy_TRELLIS_FF_Q.Q | feed.event_bits[1]_TRELLIS_FF_Q.M | 8.44 | 15% | 85% | -0.10 |
```

The worst path of seeds 1 and 2 runs from the feed's pass copy through the
pass 2 decode and `checked_valid` to the event number bits, with 7.1 ns of
routing:

```
Net bunch.pass_copy_LUT4_D_Z[1] (35,47) -> (56,51)              1.70
Net feed.checked_valid_LUT4_C_Z[1] (56,51) -> (39,51)           1.04
Net feed.checked_valid_LUT4_C_Z_LUT4_D_Z (39,51) -> (71,18)     3.17
```

The event number, its bits and the event summary were placed around
(65..75, 15..25), between the feed and the record builder, which takes the
summary. Their enable was decoded at the feed's centre and crossed the die.
None of this logic changed in `ea8767a`. The drop close moved the placement
of the engines and, with them, the draw of these registers.

## Fix

`4ae3062` gives these registers a kept register of their own, loaded in
pass 1 from `running` as `checked_valid` is, so that the enable starts one
LUT away from them. A simulation assertion checks that it equals pass 2 and
`checked_valid` whenever the core is out of reset, because a BCR edge falls
in pass 2 while the core runs. `smoke`, `bcr_error` and `relock` passed with
the assertion in place before the second trial (171, 154 and 270 checks).

## Second trial, `4ae3062`

`make -k timing crossings`, 29 minutes, beside two test runs. Every clock
met on every seed, and the release rule passed.

```
| seed1 | 0 | 131.30 / 120.00 | 180.51 / 160.00 | 318.47 / 120.02 | 114.73 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 133.32 / 120.00 | 177.62 / 160.00 | 315.06 / 120.02 | 121.14 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 135.24 / 120.00 | 169.84 / 160.00 | 345.90 / 120.02 | 121.98 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 137.63 / 120.00 | 180.47 / 160.00 | 323.00 / 120.02 | 117.01 / 20.00 | checked, 0 violations | meets |
1822 crossings, 0 failing
reset assertion: 20 asynchronously asserted registers traced, not traced 81 on spi_sck (the clock runs only inside a frame), 0 failing
```

| Seed | clk_core, release 1.4 (run 031) | `ea8767a` | `4ae3062` |
|---|---|---|---|
| 1 | 132.94 MHz | 120.13 MHz | 131.30 MHz |
| 2 | 126.37 MHz | 118.54 MHz | 133.32 MHz |
| 3 | 130.21 MHz | 134.73 MHz | 135.24 MHz |
| 4 | 130.40 MHz | 125.68 MHz | 137.63 MHz |

The worst `clk_core` paths now end in the sorter's position registers and
in the register block's answer from the spy memory, with 0.72 to 1.07 ns of
slack. The design takes 46,580 TRELLIS_COMB and 53,018 TRELLIS_FF on seed 1,
32 and 39 more than release 1.4.

## Third trial, `f0c7a88`

22 minutes, with `make -k timing crossings sdram-pins`, after `5b7370a`
added the schedule flush to the close at column 63. Every clock met on every
seed.

```
| seed1 | 0 | 132.05 / 120.00 | 183.96 / 160.00 | 323.21 / 120.02 | 109.89 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 135.24 / 120.00 | 173.73 / 160.00 | 339.10 / 120.02 | 119.43 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 133.46 / 120.00 | 182.18 / 160.00 | 275.71 / 120.02 | 119.63 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 134.57 / 120.00 | 189.47 / 160.00 | 293.51 / 120.02 | 111.94 / 20.00 | checked, 0 violations | meets |
1822 crossings, 0 failing
seed1: pad to capture register 0.62 to 0.83 ns, spread over the 16 bits 0.21 ns; I/O logic to pad 0.10 to 0.10 ns over 39 outputs
```

## Out of context

The four changed units, `flow/ooc.sh` on seeds 1 and 2 at `ea8767a`, against
160 MHz:

| Unit | Seed 1 | Seed 2 |
|---|---|---|
| bank_engine | 184.1 MHz | 176.1 MHz |
| calib_lane | 194.9 MHz | 194.3 MHz |
| jet_sorter | 177.1 MHz | 178.2 MHz |
| ht_mht | 168.5 MHz | 163.7 MHz |
| column_feed, at `4ae3062` | 179.3 MHz | 178.4 MHz |
| column_feed, at `5b7370a` | 182.9 MHz | 172.1 MHz |

## Not checked here

The SDRAM pins, the picture, the bitstream and the simulations were not
part of these trials. The picture is seed 2 of the first trial.
