# trachyte-mht

Production image of the correlator's jet and missing-HT board on an
LFE5U-85F, speed grade 8, CABGA381. The board takes one calorimeter event
every 64 bunch crossings over four 160 Mb/s backplane links, finds and sums
the jets, and sends HT, MHT with its phi, the same three over the central
jets and the twelve leading jets as one 432-bit record on a six-pair 480 Mb/s LVDS link within the latency limit of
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
`.ci/run` from a clean clone of commit `000e33e` with an empty HOME passed in
24 minutes on the 15-core machine while one place and route job shared it.

The full-size runs are one target, run from a clean checkout at a release:

```
make -k -j8 release
```

It runs place and route on four seeds side by side with the floorplan, the
timing and crossing reports, the routed SDRAM pin delays (`make sdram-pins`),
the placement picture and the bitstream, every
test case and scenario in the top-level testbench, the 1,000-event run at
full rate (`make release-long`), line coverage, the netlist smoke test and the
four-state run in Icarus. The release run of 1.1 took 50 minutes from a
clean clone (`runs/020-release.md`).

`make ooc` times each unit alone with nextpnr's out-of-context mode on two
seeds, against a target a third above the unit's clock (`flow/ooc/units.csv`).
A unit's row can name regions of the full floorplan, and the lanes block takes
the multiplier regions, as the full device does.

Make `build/` a link to a folder outside the
checkout if you want results to survive a new checkout. Every stage is redone
when the content of its inputs changes.

## Status

Release 1.1 is made from commit `b0a2cdc`. Its release run from a clean
checkout (`make -k -j8 release`, `runs/020-release.md`) passed every stage,
and every figure below comes from that run unless a row names another. The
commits after `b0a2cdc` change documents and run records, and the flow
check (`scripts/check_flow.py`), which CI at `a55704e` found to stop with an
exception in the planted-fault test and which now fails cleanly on a missing
flow script. The image and every release figure are unchanged by them.

### Met

| Target | Result | Run |
|---|---|---|
| Every clock met on the committed seed and one other | every clock met on all four seeds: clk_core 128.50, 124.44, 126.86 and 125.02 MHz against 120; clk_capture 172.12, 176.58, 179.76 and 189.93 MHz against 160; clk_tx 323.0 to 344.4 MHz against 120; spi_sck 112.4 to 121.6 MHz against 20. Seed 1 is committed | run 020 |
| Hold met | checked by nextpnr on every seed, 0 violations, within the limits of its model (Known issues) | run 020, `tests/flow/test_hold.py` |
| Every crossing within its routed bound | 1,821 crossings on seed 1, none failing; the output word 0.38 to 0.77 ns against 2.9 ns | run 020 |
| Every output record matches the bit-exact model | 21 cases (6 of them for the central sums) and 10 scenarios (resets, relocks, transmitter phase, BCR error, SDRAM bring-up at 0.5 and 3.0 ns, arrival monitor), 31 runs, every record bit for bit, central fields included | run 020 |
| Full-length run at the stated rate | 1,000 consecutive events with no gap, central band 12 and central threshold 45 (central fields differ from the full-grid fields in 772 events), every record matches, latency 95 BC for all, 20 sampled ring records read back, 2,570 checks | run 020 |
| Host-loaded events at full rate, read back from the spies and the SDRAM | `playback` case, 3,345 checks | run 020 |
| Constant latency, within 40 BC | 95 BC from the send of column 0 to the first record bit at `ALIGN_DELAY` 10, the same for every event and after every reset and relock; 35 BC against the limit of 40 by the budget of `doc/spec.rst` | run 020 |
| Central HT and MHT | central fields in bits 47 to 70 with the band and threshold of each event, seam jets across a band change included; every regenerated record differs from its release 1.0 record only in bits 47 to 70 and the CRC, and zeroing bits 47 to 70 gives back the 1.0 CRC (111 records of 15 cases) | run 020, `tests/model/test_release_records.py` |
| `ALIGN_DELAY` from a measurement | the arrival monitor reads 7, 7, 8 and 8 BC for cables of 2.1 to 37.4 ns, and the procedure's `ALIGN_DELAY` 9 gives exact records | run 020, `arrival` scenario |
| SDRAM capture found on short and long boards | settings 9 to 31 pass at 0.5 ns each way and 28 to 50 at 3.0 ns, and the ring reads back exactly at the centre | run 020, `sdram_bringup` scenario |
| SDRAM output registers in the I/O cells | 39 outputs with 0.10 ns from I/O logic to pad; read data 0.72 to 2.49 ns from pad to capture register, a spread of 1.77 ns over the 16 bits | run 020 seed 1 |
| Line coverage of 90% | 97.0% (2,363 of 2,436 lines) | run 020 |
| Smoke test on the synthesized netlist | every record matches, 103 checks | run 020 |
| Four-state run with no unknown control output after reset | Icarus smoke run, 33 checks | run 020 |
| Bitstream packs | seed 1, 1,446,193 bytes, SHA-256 beginning `314729f413f2d792`; `make bitstream COMMITTED_SEED=1 SEEDS=1` from another clean clone of `b0a2cdc` gave it again byte for byte | run 020 |
| Floorplan applied | all 23 regions bound on every seed, 81 multipliers fixed; each region's flip-flops fit its tiles after control sets | run 020, `doc/floorplan.rst` |
| Out-of-context margin of a third | every unit on both seeds; the smallest margins are the lanes block at 163.7 MHz (seed 2) and `ht_mht` at 170.8 MHz (seed 2) against 160 | run 018, the release RTL |
| Pin plan with every port's pin, bank, I/O standard and bank VCCIO | 165 pins, LVDS outputs on true pairs in bank 2, bunch clock on URC_GPLL0, `BANK_VCC` on every IOBUF, checked against the Trellis database | `make ci` |
| Planted faults caught | 6 of 6, one of them in the central band | `make ci` |
| CI from a clean clone with an empty HOME | every stage passed in 24 minutes while one place and route job shared the machine | `.ci/run` at `000e33e` |
| Design review findings covered | DR-1 to DR-8, LR-1 to LR-21 and CR-1 to CR-4 in `doc/design_review.rst`, with the gaps named there | |

### Open

| Target | Result | Run |
|---|---|---|
| SDRAM history of about 1.2 s | 1.118 s with the 24-word record (Known issues) | `doc/spec.rst`, Memories |

## Known issues

This is the one list of every check that is skipped, waived or unmet, every
known weakness and every part not yet built.

| Item | Reason |
|---|---|
| BCR routes to the right side are long | Every pass copy of the bunch counter finds the BCR edge in one cycle from the input cell of the `bcr` pin on the left side. The copies of engines 2 and 3 and of the record builder serve logic on the right side, so their BCR route crosses the die. A copy held in the builder region missed clk_core by 0.03 ns (run 017), and a copy that shared the main counter's edge detect missed by 0.24 ns (run 019). In run 020 the worst clk_core paths of all seeds lie elsewhere (0.30 to 0.55 ns of slack), but this route stays among the paths to watch. |
| Floorplan regions are wide | nextpnr's static placer ignores regions until it legalises, and a region's flip-flops need whole tiles per clock and set/reset, so tight regions stall the placer (`runs/011-floorplan-legalisation.md`). The regions keep each unit on its side of the die and overlap (`doc/floorplan.rst`); they do not bound a unit to a small box. |
| Hold rests on nextpnr's model | nextpnr checks hold after routing within each clock edge and between related clocks, but gives every global clock net zero delay, so there is no clock skew inside a domain, and since the smallest clock-to-output of the database (328 ps) exceeds its largest hold time (323 ps), no path on one global clock can fail. The I/O cell registers have fixed figures in nextpnr (hold 0), routes use their maximum delay in the early analysis too, and one corner is analysed. A clock taken through a LUT onto a global buffer is timed without its route into the buffer (`tests/cases/flow/hold`, `global`). Hold inside a domain against real clock skew is therefore not verified by any run. The timing summary takes the version of the installed nextpnr as that of the logs, because the logs do not name it. |
| Crossing bounds rest on an assumed clock skew | nextpnr writes a delay of 0 from every global buffer to every clock pin and gives the PLL and CLKDIVF no delay arcs, so the skew between the CLKOP global and the CLKDIVF output stays assumed at 0.6 ns early to 1.0 ns late (`doc/clocking.rst`). |
| Out-of-context runs do not time paths from ports | A unit's inputs are unconstrained out of context. The column feed's send count from `bcn` was such a path and showed up only in the full device (run 007). The lanes block is timed with the full floorplan's multiplier regions, because left free its 80 multipliers spread over the die and it reached only 151.2 and 150.3 MHz (run 018). |
| SDRAM read data registers are in the fabric | An ECP5 I/O cell has one clock. The output, mask and enable registers take the I/O cells on `clk_core`, so the read data registers on `clk_read` stay in the fabric, with a routed spread of 1.77 ns over the 16 bits on seed 1 of run 020. `doc/timing_budget.rst` is derived from the 2.17 ns of release 1.0 (run 013), which leaves 1.5 ns each side of the capture setting, so it holds for the smaller spread. The I/O cell clock-to-output and buffer delays are assumed (`doc/timing_budget.rst`). |
| PLL dynamic phase details are assumed | The select encoding, direction, pulse widths of PHASESTEP and PHASELOADREG, and the return to the static phase after a relock are taken from the primitive's port list and marked as assumptions in `doc/clocking.rst`, because the ECP5 sysCLOCK PLL/DLL Design and Usage Guide was not available to the search tool. The simulation model follows the same assumptions. |
| Bank VCCIO is written after routing | nextpnr sets a bank's VCCIO only from its outputs. `scripts/bank_vccio.py` writes the `BANK_VCC` of the LPF into the routed configuration for banks 3, 6 and 7. The effect on the 100 ohm termination of `bcr` in bank 7 has not been measured on a board. |
| Link training takes about 130 us | A link needs about 80 events to lock after a reset or a retrain, because the shared phase loop visits each line once in 25 cycles and steps one tap per 4 votes while training. The testbench runs 100 warm-up events before every case. |
| Arrival offset partly measured | The 168 to 175 ns from a link pin to the buffer write in the arrival definition (`doc/interface.rst`) comes from six measurements in the link testbench and a reading of the delay line and sample phase, not from a complete derivation. |
| `PLL_LOSSES` lags during a loss | The count is made on `clk_core`, so it rises only after the PLL's outputs run again. |
| SDRAM history 1.118 s | The requirements estimate 1.2 s. The 24-word record gives 699,050 records, so the external figure is not met by this layout (`doc/spec.rst`, Memories). |
| First records are not recorded | Records sent before the SDRAM has finished its power-up sequence (about 104 us after the core leaves reset) are not written into the ring. |
| No cycle left in the latency budget | The stages from the read of column 63 to record BC 0 take the whole 20 BC of the fixed offset (`doc/spec.rst`, Latency). The sums register their codes at the last edge before the record builder's latch, and the central codes come one cycle later, between the latch and the load of record BC 0. A stage added to the engines, lanes or sums would change the latency. |
| The sums unit relies on jets never arriving with a close | The central sums are handed to the full-grid accumulators in the cycle after the close, when the adder tree must be empty. The engines send jets in pass 1 and the close in pass 2, and the lanes delay both alike, so this holds by construction. Only a simulation check in `ht_mht` guards it. |
| The register block keeps the core reset in its commit | The decode and the read select are free of the reset, but the commit is still the AND of a registered finish flag, a registered select and the reset, because a reset copy asserts without a clock edge and a write in its first cycle would otherwise be acknowledged while its command pulse is lost (`tb/unit/control`). |
| Case writes are three events apart | One SPI frame takes at least 160 BC at 20 MHz, so the model refuses case writes closer than three events, or two in one event, and the top-level testbench launches each write in the event before. The spacing is set in both the model and the testbench and must change with the host's SPI clock. |
| CI takes 24 minutes | The aim is 20 minutes. The central sums added about 19,000 checks to each simulator's run of the sums testbench, and the planted central fault runs the lane testbenches once more. The last CI run (`000e33e`) shared the machine with one place and route job. |
| Lockstep checks are outside CI | `tb/unit/control/lockstep.sh` and `tb/unit/link_rx/run.sh --lockstep` compare the register block and the receiver against the commit before their timing changes. They need the git history, so CI does not run them. The framing lockstep saw only 4 frame counts cleared by a strobe without the pattern in 600,000 cycles. |
| Central phi of the hand-worked case | The hand-worked codes of `central_hand` rest on the CORDIC error bound of the specification rather than on an exact rotation, and the central phi of one event lies near a code boundary, so its hand value is only as good as that bound. |
| Engine and sums resources | Each engine uses 4 EBR instead of the 2 planned and about 6,900 flip-flops instead of about 2,700, because its window keeps every pass's slice in registers and its seam store holds maxima and saturation marks. The sums take 2,559 LUT4 and 2,337 carry cells out of context (run 018) against the estimate of 2,000 LUTs, because phi has a rotation of its own and the central sums add a second adder tree and set of accumulators. |
| Engines 1 and 2 are apart | The pin plan puts links 1 and 2 on opposite sides, so the halo rows between engines 1 and 2 cross the middle of the die (`doc/floorplan.rst`). |
