# trachyte-mht

Production image of the correlator's jet and missing-HT board on an
LFE5U-85F, speed grade 8, CABGA381. The board takes one calorimeter event
every 64 bunch crossings over four 160 Mb/s backplane links, finds and sums
the jets, and sends HT, MHT with its phi and the twelve leading jets as one
432-bit record on a six-pair 480 Mb/s LVDS link within the latency limit of
40 crossings. Every record is also written into an SDR SDRAM ring.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | Link encoding, algorithm, record, latency, resets (bit-exact) |
| `doc/interface.rst` | Ports, SPI frame, registers, outcomes where requests meet, host procedures |
| `doc/pinout.rst` | Pin and bank plan, generated from `constraints/pin_table.csv` |
| `doc/clocking.rst` | PLL, clocks, crossings and their routed bounds, transmitter phase, resets |
| `doc/timing_budget.rst` | Timing budget of every external interface, assumed figures marked |
| `doc/floorplan.rst` | Placement regions, their reasons and the placement of the release |
| `doc/design_review.rst` | Design review findings, fixes and the tests that cover them |
| `doc/handoff.rst` | What the board and firmware teams need, with the bring-up sequence |
| `doc/release_notes.rst` | Release notes |
| `model/README.md` | The bit-exact Python model and its file formats |
| `tb/top/README.md` | The top-level testbench, its scenarios and options |
| `runs/` | Records of the runs that decided something |

## Building and testing

You need Yosys with `read_slang`, nextpnr-ecp5, ecppack, Verilator, Icarus
Verilog, GNU make and Python 3 with pytest. `.ci/run` checks the tools and
installs pytest.

The test command is:

```
make -j4 ci
```

It lints the RTL, checks the pin plan and the flow settings, runs the model's
tests, the unit testbenches and the smoke case of the top-level testbench
against the model, synthesizes the whole design, packs it for the device, and
checks that every planted fault in `tests/mutants/table.csv` is caught.
`.ci/run` from a clean clone of commit `13a13ff` with an empty HOME passed in
19 minutes on the 15-core machine while two place and route runs shared it.

The full-size runs are one target, run from a clean checkout at a release:

```
make -k -j8 release
```

It runs place and route on four seeds side by side with the floorplan, the
timing and crossing reports, the routed SDRAM pin delays (`make sdram-pins`),
the placement picture and the bitstream, every
test case and scenario in the top-level testbench, the 1,000-event run at
full rate (`make release-long`), line coverage, the netlist smoke test and the
four-state run in Icarus. The release run of 1.0 took 40 minutes from a
clean clone (`runs/013-release.md`).

`make ooc` times each unit alone with nextpnr's out-of-context mode on two
seeds, against a target a third above the unit's clock (`flow/ooc/units.csv`).

Make `build/` a link to a folder outside the
checkout if you want results to survive a new checkout. Every stage is redone
when the content of its inputs changes.

## Status

Release 1.0 is made from commit `d055e1f`. Its release run from a clean
checkout (`make -k -j8 release`, `runs/013-release.md`) passed every stage,
and every figure below comes from that run unless a row names another. The
commits after `d055e1f` change only documents, run records, the SDRAM pin
report (`scripts/sdram_pins.py` with its tests and the `make sdram-pins`
target, now part of `make release`, run on that run's SDF) and the removal
of an unused placer variable from `flow/pnr.sh`, which left its command as
run.

### Met

| Target | Result | Run |
|---|---|---|
| Every clock met on the committed seed and one other | clk_core, clk_capture, clk_tx and spi_sck met on seeds 1 (committed), 2 and 3: clk_core 124.05, 121.80 and 123.12 MHz against 120; clk_capture 161.16, 167.39 and 176.46 MHz against 160; clk_tx 322.1 to 340.0 MHz against 120. Seed 4 misses clk_core (see Known issues) | run 013 |
| Every crossing within its routed bound | 1,821 crossings on seed 1, none failing; the output word 0.43 to 0.73 ns against 2.9 ns | run 013 |
| Every output record matches the bit-exact model | 15 cases and 10 scenarios (resets, relocks, transmitter phase, BCR error, SDRAM bring-up at 0.5 and 3.0 ns, arrival monitor), 25 runs, every record bit for bit | run 013 |
| Full-length run at the stated rate | 1,000 consecutive events with no gap, every record matches, latency 95 BC for all, 20 sampled ring records read back, 2,560 checks | run 013 |
| Host-loaded events at full rate, read back from the spies and the SDRAM | `playback` case, 3,335 checks | run 013 |
| Constant latency, within 40 BC | 95 BC from the send of column 0 to the first record bit at `ALIGN_DELAY` 10, the same for every event and after every reset and relock; 35 BC against the limit of 40 by the budget of `doc/spec.rst` | run 013 |
| `ALIGN_DELAY` from a measurement | the arrival monitor reads 7, 7, 8 and 8 BC for cables of 2.1 to 37.4 ns, and the procedure's `ALIGN_DELAY` 9 gives exact records | run 013, `arrival` scenario |
| SDRAM capture found on short and long boards | settings 9 to 31 pass at 0.5 ns each way and 28 to 50 at 3.0 ns, and the ring reads back exactly at the centre | run 013, `sdram_bringup` scenario |
| SDRAM output registers in the I/O cells | 39 outputs with 0.10 ns from I/O logic to pad; read data spread 2.17 ns over the 16 bits | run 013 seed 1 |
| Line coverage of 90% | 97.1% | run 013 |
| Smoke test on the synthesized netlist | every record matches, 93 checks | run 013 |
| Four-state run with no unknown control output after reset | Icarus smoke run, 23 checks | run 013 |
| Bitstream packs | seed 1, 1,395,753 bytes; `make bitstream COMMITTED_SEED=1 SEEDS=1` from another clean clone of `d055e1f` gave it again byte for byte | run 013 |
| Floorplan applied | all 23 regions bound on every seed, 81 multipliers fixed; each region's flip-flops fit its tiles after control sets | run 013, `doc/floorplan.rst` |
| Out-of-context margin of a third | every unit on both seeds, the smallest margins 1% (`ht_mht` and `register_block`, seed 1) | run 015, the release RTL |
| Pin plan with every port's pin, bank, I/O standard and bank VCCIO | 165 pins, LVDS outputs on true pairs in bank 2, bunch clock on URC_GPLL0, `BANK_VCC` on every IOBUF, checked against the Trellis database | `make ci` |
| Planted faults caught | 5 of 5 | `make ci` |
| CI from a clean clone with an empty HOME | every stage passed in 19 minutes, among them every unit testbench, on the RTL, testbenches and models of `d055e1f` | `.ci/run` at `13a13ff` |
| Design review findings covered | DR-1 to DR-8 and LR-1 to LR-18 in `doc/design_review.rst`, with the gaps named there | |

### Open

| Target | Result | Run |
|---|---|---|
| Hold met | not reported by nextpnr 0.11.1 for ECP5, so not checked | run 013 |
| Every clock on every seed | seed 4 misses clk_core at 116.33 MHz; the release bar (committed seed and one other) is met | run 013 |

## Known issues

This is the one list of every check that is skipped, waived or unmet, every
known weakness and every part not yet built.

| Item | Reason |
|---|---|
| clk_core misses 120 MHz on seed 4 | 116.33 MHz on seed 4 of run 013, while seeds 1 to 3 meet it (121.8 to 124.1 MHz). The register block's access decode takes the control reset copy into its logic (`commit` includes `!rst_core`), and on seed 4 the reset copy was placed 19 rows below the control logic (8.60 ns, 81% routing). The same decode is the worst path of seed 3 with 0.21 ns of slack. A trial with the reset and pass copies placed in the regions of their units met clk_core on all four seeds (121.0 to 127.8 MHz) but moved clk_capture below 160 MHz on two seeds, so it was not adopted (`runs/014-reset-regions.md`). |
| clk_capture margin is small | 161.16 MHz on the committed seed 1 (0.05 ns of slack) in the phase loop's select, which compares two 7-bit delays and adds the frame select in one cycle; 167.4 to 176.5 MHz on the other seeds (run 013). The frame search, from the receive window's pattern match through six gates into the frame count's reset, reached only 145.2 and 155.3 MHz on two seeds of another placement (run 014), so clk_capture depends on the placement; registering the match a cycle ahead would remove that path. |
| Floorplan regions are wide | nextpnr's static placer ignores regions until it legalises, and a region's flip-flops need whole tiles per clock and set/reset, so tight regions stall the placer (`runs/011-floorplan-legalisation.md`). The regions keep each unit on its side of the die and overlap (`doc/floorplan.rst`); they do not bound a unit to a small box. |
| Hold is not reported | nextpnr 0.11.1 gives no hold figures for ECP5, so hold inside a clock domain is not checked by any run. The crossing report checks the minimum routed delay of every crossing. |
| Crossing bounds rest on an assumed clock skew | nextpnr writes a delay of 0 from every global buffer to every clock pin and gives the PLL and CLKDIVF no delay arcs, so the skew between the CLKOP global and the CLKDIVF output stays assumed at 0.6 ns early to 1.0 ns late (`doc/clocking.rst`). |
| Out-of-context runs do not time paths from ports | A unit's inputs are unconstrained out of context. The column feed's send count from `bcn` was such a path and showed up only in the full device (run 007). The HT and MHT unit and the register block meet their target by 1% on seed 1 (run 015). |
| SDRAM read data registers are in the fabric | An ECP5 I/O cell has one clock. The output, mask and enable registers take the I/O cells on `clk_core`, so the read data registers on `clk_read` stay in the fabric, with a routed spread of 2.17 ns over the 16 bits on seed 1 of run 013, which leaves 1.5 ns each side of the capture setting. The I/O cell clock-to-output and buffer delays are assumed (`doc/timing_budget.rst`). |
| PLL dynamic phase details are assumed | The select encoding, direction, pulse widths of PHASESTEP and PHASELOADREG, and the return to the static phase after a relock are taken from the primitive's port list and marked as assumptions in `doc/clocking.rst`, because the ECP5 sysCLOCK PLL/DLL Design and Usage Guide was not available to the search tool. The simulation model follows the same assumptions. |
| Bank VCCIO is written after routing | nextpnr sets a bank's VCCIO only from its outputs. `scripts/bank_vccio.py` writes the `BANK_VCC` of the LPF into the routed configuration for banks 3, 6 and 7. The effect on the 100 ohm termination of `bcr` in bank 7 has not been measured on a board. |
| Link training takes about 130 us | A link needs about 80 events to lock after a reset or a retrain, because the shared phase loop visits each line once in 25 cycles and steps one tap per 4 votes while training. The testbench runs 100 warm-up events before every case. |
| Arrival offset partly measured | The 168 to 175 ns from a link pin to the buffer write in the arrival definition (`doc/interface.rst`) comes from six measurements in the link testbench and a reading of the delay line and sample phase, not from a complete derivation. |
| `PLL_LOSSES` lags during a loss | The count is made on `clk_core`, so it rises only after the PLL's outputs run again. |
| SDRAM history 1.118 s | The requirements estimate 1.2 s. The 24-word record gives 699,050 records, so the external figure is not met by this layout (`doc/spec.rst`, Memories). |
| First records are not recorded | Records sent before the SDRAM has finished its power-up sequence (about 104 us after the core leaves reset) are not written into the ring. |
| No cycle left before the record builder | The sorter and the sums finish one cycle before the record builder takes their results. A later stage, such as the central HT and MHT, needs a change of the latency budget in `doc/spec.rst`, which has 5 BC of margin. |
| Engine and sums resources | Each engine uses 4 EBR instead of the 2 planned and about 6,900 flip-flops instead of about 2,700, because its window keeps every pass's slice in registers and its seam store holds maxima and saturation marks. The sums take about 5,050 LUTs against the estimate of 2,000, because phi has a rotation of its own. |
| Engines 1 and 2 are apart | The pin plan puts links 1 and 2 on opposite sides, so the halo rows between engines 1 and 2 cross the middle of the die (`doc/floorplan.rst`). |
