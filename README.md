# trachyte-mht

Production image of the correlator's jet and missing-HT board on an
LFE5U-85F, speed grade 8, CABGA381. The board takes one calorimeter event
every 64 bunch crossings over four 160 Mb/s backplane links, finds and sums
the jets, and sends HT, MHT with its phi, the same three over the central
jets and the twelve leading jets as one 432-bit record on a six-pair 480 Mb/s
LVDS link within the latency limit of 40 crossings. Every record is also
written into an SDR SDRAM ring. The device loads its image at power-up from a
3.3 V serial NOR flash in master SPI mode.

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
against the model, synthesizes the whole design, packs it for the device,
routes a small design and packs it with the release's pack command
(`flow/pack.sh`) and reads its boot settings back, and checks that every
planted fault in `tests/mutants/table.csv` is caught. Each fault's check
must first pass on an unplanted copy of the tree, so the top-level cases
`link_parity` and `link_crc`, the check of the link error flag's fault, run
there against the model too. `.ci/run` from a clean clone of commit
`ff7ac08`, after the release, with an empty HOME passed in 9 minutes on the
15-core machine (`runs/039-link-error-flag.md`).

The full-size runs are one target, run from a clean checkout at a release:

```
make -k -j8 release
```

It first refuses a tree with uncommitted build inputs (`make clean-tree`).
It then runs place and route on four seeds side by side with the floorplan,
the timing and crossing reports, the SDRAM read capture spread of every seed
against the bound of `doc/timing_budget.rst` (`make sdram-pins`), the
placement picture, the bitstream with its boot settings and USERCODE read
back (`scripts/check_bitstream.py`), every test case and scenario in the
top-level testbench, the 1,000-event run at full rate (`make release-long`),
line coverage, the netlist smoke test and the four-state run in Icarus. The
release run of 1.6 took 47 minutes from a clean clone (`runs/038-release.md`). `make tb-plants` plants the abort and the SPI
local decode of release 1.1 back into copies of the RTL and fails unless a
top-level check catches each.

The boot settings are in `flow/boot.env`. The bitstream's USERCODE holds the
release number and a digest of the build inputs (`doc/spec.rst`,
Configuration and identification), and `python3 flow/usercode.py --find
<USERCODE>` maps it back to its commits.

`make ooc` times each unit alone with nextpnr's out-of-context mode on two
seeds, against a target a third above the unit's clock (`flow/ooc/units.csv`).
A unit's row can name regions of the full floorplan, and the lanes block takes
the multiplier regions, as the full device does.

Make `build/` a link to a folder outside the
checkout if you want results to survive a new checkout. Every stage is redone
when the content of its inputs changes.

## Status

Release 1.6 is made from commit `1ee38e3`. Its release run from a clean
checkout (`make -k -j8 release`, `runs/038-release.md`) passed every stage,
and every figure below comes from that run unless a row names another. The
commits after `1ee38e3` change documents, run records, the testbench and the
planted-fault check, none of them a build input, so the USERCODE and the bitstream stay those of the release
(`runs/038-release.md`, Rebuild and CI). No ECO or patch was used, because the
layout was made again from the RTL, so there are no ECO scripts to name.

### Met

| Target | Result | Run |
|---|---|---|
| Every clock met on the committed seed and one other | every clock met on all four seeds: clk_core 133.96, 134.43, 128.58 and 126.17 MHz against 120; clk_capture 188.22, 183.45, 190.69 and 181.23 MHz against 160; clk_tx 294.72 to 338.64 MHz against 120; spi_sck 112.60 to 114.88 MHz against 20. Seed 1 is committed. No allow option is used | run 038 |
| Hold met | checked by nextpnr on every seed, 0 violations, within the limits of its model (Known issues) | run 038, `tests/flow/test_hold.py` |
| Every crossing within its routed bound | 1,822 crossings on seed 1, none failing; the `bcr` route 0.05 ns against the budget's 2.0 ns; the output word 0.31 to 0.83 ns against 2.9 ns; the SDRAM read data 0.30 to 0.52 ns against 2.0 ns; every path between `spi_sck` and `clk_core` ends at a named handshake register | run 038, run 030 |
| Every reset used as data asserts on the clock | the reset check traces the 20 asynchronously asserted registers outside `spi_sck` in the synthesized netlist and finds none that reaches the data or enable of a register it does not clear; the check fails on its bad inputs in CI | run 038, run 030, `tests/flow/test_crossing_report.py` |
| Every output record matches the bit-exact model | 21 cases (6 of them for the central sums) and 25 scenario runs (resets, relocks, transmitter phase, BCR error, SDRAM bring-up at 0.5 and 3.0 ns, arrival monitor, `ALIGN_DELAY` changes with the outputs off and on, `ORBIT_LENGTH` changes at an orbit change of the machine, restarts after a core reset, a relock and a power-up, playback from silent links, board reset, first ring records), 46 runs, every record bit for bit, central fields included, and the first bit of every record at the expected `clk_tx` cycle | run 038 |
| No record carries the jets of a dropped event | `ALIGN_DELAY` 10 to 48 and 48 to 12 written with the outputs on while events with jets decided before the write are read, also with the writes at the ends of their landing windows: the event being read is not sent, the next records are compared bit for bit, the first of them with every link zeroed; the engine, sorter and sums testbenches drop events broken by skipped, repeated and missing columns, a column 0 and a low valid | run 038 (`align_live`, 242 checks, `align_live_edge`, 240), `tb/unit/bank_engine`, `tb/unit/lanes` |
| Column index after a schedule change or a restart | exact records at `63 + ALIGN_DELAY + 22` after `ALIGN_DELAY` 11, 9, 20 and 48 with the write in each `clk_core` cycle of a BC, and after core resets released 40, 100 and 500 BC into the orbit, relocks that end 980 and 0 BC into it and power-ups released 0 and 20 BC into it, with locked links | run 038 (`align_change`, `restart_core`, `restart_relock`, `restart_power`) |
| Column index after an `ORBIT_LENGTH` change | `ORBIT_LENGTH` written with the outputs on while the machine's orbit changes from 1,000 to 960 BC, landing in BCN 5 or 6 of the first short orbit, in BCN 992 or 993 and in BCN 980 or 981 of the orbit before it, and from 960 to 1,000 BC landing in BCN 2 or 3: the event being read is not sent, the next one equals its record with every link zeroed, and the later records are exact with no link zeroed. Release 1.5 zeroes every link for good in each of these runs | run 038 (`orbit_live`, `orbit_live_early`, `orbit_live_cut`, `orbit_live_longer`), run 036 |
| The event before a change is sent whole | `ALIGN_DELAY` 10 to 22 and 22 to 44 landing in columns 3 and 4 of an event, so that column 63 of the event before is read again before its record is latched and while it leaves, and the `ORBIT_LENGTH` write landing while a record leaves: that record exact, the event read again equal to its record with every link zeroed. Commit `4563ebc` drops or cuts the record | run 038 (`align_reread`, `orbit_live_cut`), run 036 |
| Playback, calibration restore, first ring record and running light | records from silent links with the playback bit set; the default `CALIBRATION` read back and used after a board reset; ring records 0 and 1 are the first two sent after the SDRAM's power-up; `status_led` bit 1 dark while the bunch clock is lost | run 038 (`playback_silent`, `board_reset`, `ring_start`, `relock`) |
| Full-length run at the stated rate | 1,000 consecutive events with no gap, central band 12 and central threshold 45 (central fields differ from the full-grid fields in 772 events), every record matches, latency 95 BC and the same `clk_tx` cycle for all, 20 sampled ring records read back, 2,637 checks | run 038 |
| Host-loaded events at full rate, read back from the spies and the SDRAM | `playback` case, 3,355 checks | run 038 |
| Constant latency, within 40 BC | 95 BC from the send of column 0 to the first record bit at `ALIGN_DELAY` 10, checked to the `clk_tx` cycle and the bit inside it for every record, after every reset and relock; 35 BC against the limit of 40 by the budget of `doc/spec.rst`. The check fails on a record moved by one `clk_tx` cycle or one bit (`tb/top/README.md`, Checks that must fail) | run 038, run 025 |
| Central HT and MHT | central fields in bits 47 to 70 with the band and threshold of each event, seam jets across a band change included; every regenerated record differs from its release 1.0 record only in bits 47 to 70 and the CRC, and zeroing bits 47 to 70 gives back the 1.0 CRC (111 records of 15 cases) | run 038, `tests/model/test_release_records.py` |
| `ALIGN_DELAY` from a measurement | the arrival monitor reads 7, 7, 8 and 8 BC for cables of 2.1 to 37.4 ns, and the procedure's `ALIGN_DELAY` 9 gives exact records | run 038, `arrival` scenario |
| SDRAM capture found on short and long boards | settings 9 to 31 pass at 0.5 ns each way and 28 to 50 at 3.0 ns, and the ring reads back exactly at the centre | run 038, `sdram_bringup` scenario |
| SDRAM read capture spread within the budget on every seed | read data 0.62 to 0.78 ns from pad to capture register on seeds 1, 2 and 3 and 0.62 to 0.83 ns on seed 4, spreads of 0.15 and 0.21 ns against the largest spread of 2.7 ns that `doc/timing_budget.rst` derives; the check fails on its bad inputs in CI | run 038, run 027, `tests/flow/test_sdram_pins.py` |
| SDRAM output registers in the I/O cells | 39 outputs with 0.10 ns from I/O logic to pad on every seed | run 038 |
| Abort after an off-schedule BCR | the record builder aborts from its own register one cycle later; the `bcr_error` scenario checks the dropped and the sent records and the 8 slices of the cut record, and fails at the 7 slices of release 1.1 | run 038, run 025 |
| Boot settings and USERCODE read back | release bitstream: USERCODE 0x01061a2f, fast read, 62.0 MHz, compressed, 13,294 frames with their CRCs; in CI the same check on a small routed design, and it fails on bitstreams packed with another mode, clock, USERCODE or compression | run 038, `make pack-check` |
| Configuration time under 0.5 s | 1,448,127 bytes at 62.0 MHz, one bit per clock: 0.187 s (0.299 s at 38.8 MHz) | run 038 |
| `VERSION` register | reads 0x00000106 over SPI in the smoke run and with the bunch clock stopped in the `relock` scenario; 0x000005 to 0x00000F answer BAD_ADDRESS (`tb/unit/control`) | run 038, `make ci` |
| A document-only commit keeps the bitstream | `make bitstream COMMITTED_SEED=1 SEEDS=1` from a clean clone of `51a9141`, a document commit after the release, gave USERCODE 0x01061a2f and the release bitstream byte for byte | run 038 |
| A release refuses a dirty tree first | `make -k -j8 release` in a clean clone of `69bb7cd` with one uncommitted RTL line stopped in `clean-tree` after 0.3 s, before any stage | run 028 |
| Line coverage of 90% | 97.2% (2,439 of 2,508 lines); lowest `mht_cordic.sv` 77.6% (a constant function evaluated at elaboration), `link_frame.sv` 86.4%, the changed `column_feed.sv` 100% and `record_builder.sv` 98.2% (its two tag mismatch flags are never set) | run 038 |
| Smoke test on the synthesized netlist | every record matches, 171 checks | run 038 |
| Four-state run with no unknown control output after reset | Icarus smoke run, 40 checks, `VERSION` read included | run 038 |
| Bitstream packs | seed 1, 1,448,127 bytes, SHA-256 beginning `d23d509f9ba79dca` | run 038 |
| Floorplan applied | all 23 regions bound on every seed, the 80 lane multipliers in their four regions, the 64 SDRAM read capture, sample and hold registers fixed beside their 16 pads | run 038, `doc/floorplan.rst` |
| Out-of-context margin of a third | every unit on both seeds; the units changed for release 1.6: the column feed 172.0 and 175.6 MHz and the record builder 169.4 and 187.1 MHz against 160; those changed for release 1.5: the bank engine 184.1 and 176.1 MHz, the calibration lane 194.9 and 194.3 MHz, the sorter 177.1 and 178.2 MHz and the sums 168.5 and 163.7 MHz; the others are unchanged since their runs, among them the register block 194.9 and 195.2 MHz and the SDRAM recorder 202.1 and 197.7 MHz against 160, the SPI slave 119.6 and 129.2 MHz against 27 and the link receiver 233.8 and 244.3 MHz against 213 on `clk_capture` | runs 018, 022, 026, 031, 032 and 038 |
| Pin plan with every port's pin, bank, I/O standard and bank VCCIO | 166 pins, the flash chip select on CSSPIN (R2) with bank 8 at 3.3 V, LVDS outputs on true pairs in bank 2, bunch clock on URC_GPLL0, `BANK_VCC` on every IOBUF, checked against the Trellis database; the check fails on a port on T2 or on another bank 8 pin | `make ci` |
| Planted faults caught | 7 of 7 in CI, each check passing first on the unplanted tree, one of the faults in the central band, one in the flow settings and one in the column feed's link error flag, which the `link_parity` and `link_crc` cases catch and the smoke case does not (run 039); 2 of 2 release 1.1 behaviours in `make tb-plants` at `92033e4`; 10 of 10 in `tb/unit/control/mutation.sh`; 17 of 17 in `tb/unit/lanes/mutants.py`, the sorter's load and a result of the sums at a drop among them | `make ci`, runs 025, 033, 038 and 039 |
| CI from a clean clone with an empty HOME | every stage passed at `51a9141` in 7 minutes beside a rebuild, at `7058265`, after the testbench changes, in 8 minutes, and at `ff7ac08`, with the planted-fault baseline and the two link error cases, in 9 minutes | runs 038 and 039 |
| Design review findings covered | DR-1 to DR-8, LR-1 to LR-37, CR-1 to CR-4 and BR-1 to BR-5 in `doc/design_review.rst`, with the gaps named there | |

### Open

| Target | Result | Run |
|---|---|---|
| SDRAM history of about 1.2 s | 1.118 s with the 24-word record. 1.2 s in 2^24 words of 16 bits needs at most 357 bits per record, and the record's fields take 379, so no fixed-size layout that keeps every field reaches it; packed without padding they give 1.133 s (`doc/spec.rst`, Memories) | |

## Known issues

This is the one list of every check that is skipped, waived or unmet, every
known weakness and every part not yet built.

| Item | Reason |
|---|---|
| BCR routes to the right side are long | Every pass copy of the bunch counter finds the BCR edge in one cycle from the input cell of the `bcr` pin on the left side, and the copies of engines 2 and 3 and of the record builder serve logic on the right side, so their BCR route crosses the die. It was the worst clk_core path of every release up to 1.2 and of seed 1 of run 027 (0.39 ns of slack), where it ended in two gates and a set/reset route. Each copy now counts with a gated next state, so the route ends in one LUT in the copy's slice. In run 031 the longest BCR route was 5.68 to 6.05 ns on the four seeds, read from their SDFs (6.08 to 6.56 ns to the first of the two gates in run 026), and in runs 033 and 038 it is the worst path of no seed. The route itself still crosses the die, because the pin plan puts `bcr` on the left side. |
| `clk_capture` margin depends on the placement | In run 038 `clk_capture` reaches 181.23 to 190.69 MHz, with 0.73 ns of slack on seed 4, on the receivers' framing and phase loops, which this release does not change. The same logic kept only 0.49 ns on one seed of run 033 and 0.01 ns on one seed of run 031, and reached 184.95 to 202.80 MHz in the second trial of run 030, so the static placer's draw moves these paths by up to 1.3 ns. The receiver meets 213 MHz out of context (runs 022, 026). The regions bound the receivers to their side of the die but not to a small box (next row). |
| Floorplan regions are wide | nextpnr's static placer ignores regions until it legalises, and a region's flip-flops need whole tiles per clock and set/reset, so tight regions stall the placer (`runs/011-floorplan-legalisation.md`). The regions keep each unit on its side of the die and overlap (`doc/floorplan.rst`); they do not bound a unit to a small box. |
| Hold rests on nextpnr's model | nextpnr checks hold after routing within each clock edge and between related clocks, but gives every global clock net zero delay, so there is no clock skew inside a domain, and since the smallest clock-to-output of the database (328 ps) exceeds its largest hold time (323 ps), no path on one global clock can fail. The I/O cell registers have fixed figures in nextpnr (hold 0), routes use their maximum delay in the early analysis too, and one corner is analysed. A clock taken through a LUT onto a global buffer is timed without its route into the buffer (`tests/cases/flow/hold`, `global`). Hold inside a domain against real clock skew is therefore not verified by any run, and no hold tolerance is derived from the shortest paths, because nextpnr's single slow corner and maximum route delays would overstate it (BR-5). The timing summary takes the version of the installed nextpnr as that of the logs, because the logs do not name it. |
| Crossing bounds rest on an assumed clock skew | nextpnr writes a delay of 0 from every global buffer to every clock pin and gives the PLL and CLKDIVF no delay arcs, so the skew between the CLKOP global and the CLKDIVF output stays assumed at 0.6 ns early to 1.0 ns late (`doc/clocking.rst`). |
| Out-of-context runs do not time paths from ports | A unit's inputs are unconstrained out of context. The column feed's send count from `bcn` was such a path and showed up only in the full device (run 007). The lanes block is timed with the full floorplan's multiplier regions, because left free its 80 multipliers spread over the die and it reached only 151.2 and 150.3 MHz (run 018). |
| SDRAM read data registers are in the fabric | An ECP5 I/O cell has one clock. The output, mask and enable registers take the I/O cells on `clk_core`, so the read data registers on `clk_read` stay in the fabric, fixed beside their pads by `flow/pad_registers.csv`. The read capture budget (`doc/timing_budget.rst`) rests on assumed figures for the board skew between data lines, the input buffer skew, the `clk_read` skew over the 16 registers, its jitter and the drift after bring-up, because nextpnr models none of them. The I/O cell clock-to-output and buffer delays are assumed too. |
| Pad register table and region table repeat their reading code | `read_pad_table` in `scripts/floorplan.py` repeats the file, header and field checks of `read_table`. They were not merged after the release run, because the script is a build input and a change would move the USERCODE of the document commits away from the release's. |
| PLL dynamic phase details are assumed | The select encoding, direction, pulse widths of PHASESTEP and PHASELOADREG, and the return to the static phase after a relock are taken from the primitive's port list and marked as assumptions in `doc/clocking.rst`, because the ECP5 sysCLOCK PLL/DLL Design and Usage Guide was not available to the search tool. The simulation model follows the same assumptions. |
| Bank VCCIO is written after routing | nextpnr sets a bank's VCCIO only from its outputs. `scripts/bank_vccio.py` writes the `BANK_VCC` of the LPF into the routed configuration for banks 3, 6 and 7. Bank 8 gets 3.3 V from nextpnr because of `flash_cs_n`. The effect on the 100 ohm termination of `bcr` in bank 7 has not been measured on a board. |
| Configuration pins are partly assumed | The balls of CCLK, PROGRAMN, INITN, DONE, CFG_0 to CFG_2 and the JTAG pins, every strap and pull-up, the flash's WP# and HOLD# pull-ups, the way the flash is written and the 150 uA pull-down behind the chip select argument come from no Lattice document on hand, because the ECP5 and ECP5-5G sysCONFIG Usage Guide, the family data sheet and the ECP5U-85 pinout file were not available. They are marked assumed in `doc/pinout.rst` and `doc/handoff.rst`, and must be checked before layout. Only the three bank 8 PIOs come from the Trellis database. |
| Master clock tolerance and flash limits are assumed | The 62.0 MHz master clock comes from the internal oscillator, whose tolerance no document on hand gives, and the 104 MHz fast-read limit and the 50 MHz limit for 03h are typical of common 3.3 V flashes, not of a chosen part. The choice holds for any clock error up to +67% (`doc/spec.rst`, Configuration and identification). No board has loaded the image. |
| The USERCODE digest has 16 bits | Two different sets of build inputs give the same USERCODE with a chance of 1 in 65,536, so `flow/usercode.py --find` can list more than one commit. The USERCODE does not hold the tool versions, so other tools give another bitstream under the same USERCODE. |
| An image from uncommitted inputs can be built | `make bitstream` on a tree with uncommitted changes to the build inputs packs with bit 31 of the USERCODE set and says so, and only `make release` refuses such a tree. The host must check bit 31 at bring-up. |
| The readback check has its own decoder | The Trellis Python library installed here (`pytrellis`) is built for Python 3.13 while the project runs on 3.11, and its chip object gives the USERCODE but neither the SPI mode nor the master clock, so `scripts/check_bitstream.py` walks the bitstream's command stream itself. A test compares it with `ecpunpack` on the USERCODE and the frame count. Its decoding of the SPI mode and master clock codes rests on bitstreams that ecppack packed with each setting (`tests/cases/flow/pack/bad_packs.csv`). |
| Link training takes about 130 us | A link needs about 80 events to lock after a reset or a retrain, because the shared phase loop visits each line once in 25 cycles and steps one tap per 4 votes while training. The testbench runs 100 warm-up events before every case. |
| Arrival offset partly measured | The 168 to 175 ns from a link pin to the buffer write in the arrival definition (`doc/interface.rst`) comes from six measurements in the link testbench and a reading of the delay line and sample phase, not from a complete derivation. |
| `PLL_LOSSES` lags during a loss | The count is made on `clk_core`, so it rises only after the PLL's outputs run again. |
| SDRAM history 1.118 s | The requirements estimate 1.2 s. 1.2 s in 2^24 words of 16 bits allows at most 357 bits per record, and the record's fields take 379 bits, so no fixed-size layout that keeps every field reaches it. Packed without padding the fields give 1.133 s, and the 24-word layout, which the host reads without unpacking, gives 1.118 s (`doc/spec.rst`, Memories). |
| First records are not recorded | Records sent before the SDRAM has finished its power-up sequence (about 104 us after configuration or a board reset) are not written into the ring. The first slot holds the first record sent after it. |
| No cycle left in the latency budget | The stages from the read of column 63 to record BC 0 take the whole 20 BC of the fixed offset (`doc/spec.rst`, Latency). The sums register their codes at the last edge before the record builder's latch, and the central codes come one cycle later, between the latch and the load of record BC 0. A stage added to the engines, lanes or sums would change the latency. |
| The sums unit relies on jets never arriving with a close | The central sums are handed to the full-grid accumulators in the cycle after the close, when the adder tree must be empty. The engines send jets in pass 1 and the close in pass 2, and the lanes delay both alike, so this holds by construction. Only a simulation check in `ht_mht` guards it. |
| Case writes are three events apart | One SPI frame takes at least 160 BC at 20 MHz, so the model refuses case writes closer than three events, or two in one event, and the top-level testbench launches each write in the event before. The spacing is set in both the model and the testbench and must change with the host's SPI clock. |
| CI is close to 20 minutes | The aim is 20 minutes. CI took 9 minutes at `ff7ac08` and 16 minutes at `788d172`, before the planted-fault baseline ran beside the planted checks (run 039), 7 minutes at release 1.6 (run 038), 7 and 8 minutes at release 1.5 (run 033), 7 to 9 minutes at release 1.4 beside a rebuild or the release run (run 031), but 19 minutes beside one place and route job and 23 minutes beside the release run at release 1.2 (run 024), so its time depends on what shares the machine. The central sums added about 19,000 checks to each simulator's run of the sums testbench, and release 1.2 added the pack check and the control testbench's local decode. |
| Most top-level runs are outside CI | CI runs three of the 21 cases of the top-level testbench: `smoke`, and `link_parity` and `link_crc` as the check of a planted fault. The other 18 cases and the 25 scenario runs, among them every reset, relock, live register write and the 1,000-event run, run only in `make release`, so a fault that only they show passes CI. No unit testbench takes the column feed, the record builder or the output link, so in CI they are simulated only in these three cases. |
| Lockstep checks are outside CI | `tb/unit/control/lockstep.sh` and `tb/unit/link_rx/run.sh --lockstep` compare the register block and the receiver against the commit before their timing changes. They need the git history, so CI does not run them. The framing lockstep saw only 4 frame counts cleared by a strobe without the pattern in 600,000 cycles. |
| Central phi of the hand-worked case | The hand-worked codes of `central_hand` rest on the CORDIC error bound of the specification rather than on an exact rotation, and the central phi of one event lies near a code boundary, so its hand value is only as good as that bound. |
| Engine and sums resources | Each engine uses 4 EBR instead of the 2 planned and about 6,900 flip-flops instead of about 2,700, because its window keeps every pass's slice in registers and its seam store holds maxima and saturation marks. The sums take 2,559 LUT4 and 2,337 carry cells out of context (run 018) against the estimate of 2,000 LUTs, because phi has a rotation of its own and the central sums add a second adder tree and set of accumulators. |
| The reset check leaves `spi_sck` out | The crossing report does not trace the 81 asynchronously set registers on `spi_sck`, because that clock runs only inside a frame and chip select and the board reset change them between frames by the host's protocol. A board reset in the middle of a frame is therefore not covered by the check. |
| The BCR pad path carries no buffer delay | The routed figure of the `bcr` route is the SDF's delay from the pad cell to the IDDRX1F in its I/O cell. The input buffer delay is inside the budget's assumed 0.5 to 1.5 ns for the board and buffer (`doc/timing_budget.rst`). |
| Restarts are simulated at chosen phases | The column index is checked after restarts at the orbit phases of the status table (40, 100 and 500 BC for core resets, 980 and 0 BC for relocks, 0 and 20 BC for power-ups) and after `ALIGN_DELAY` writes in each `clk_core` cycle of a BC (`tb/top/README.md`, Restarts and ALIGN_DELAY changes). Other phases are not run. A core reset in the testbench lasts at least one SPI frame (4.2 us), so the shortest reset of 1 us is not simulated, and the record of the event being read at a change is checked only at the changes made with the outputs on, the last change of `align_change`, the four writes of `align_live` and `align_live_edge`, the two of `align_reread` and the four of the `orbit_live` runs. `playback_silent` does not check the link bits of `RUN_STATUS`, which the specification leaves free for silent links. |
| Live writes are classed by measured bounds | `align_live`, `align_live_edge`, `align_reread` and the `orbit_live` runs class the records around a write from when it lands and how many reads are then in flight. The specification gives neither figure, so the testbench takes them from a probe of the RTL (2 to 3 BC from launch to landing, and the reads of the landing BC and the next one lost), with one `clk_core` period of margin, and one period later for `ORBIT_LENGTH`, which takes effect a cycle after an `ALIGN_DELAY` write would (`tb/top/README.md`). A write landing outside these bounds fails the run. |
| A broken pass sequence gives no drop close | An engine flushes its decisions without a close when the pass sequence breaks, so the jets already sent of an open event would stay in the sorter and the sums. The sequence breaks only at a BCR edge outside pass 2, which by the clocking reaches the core only at the first BCR after a reset, before the core runs. The column feed's simulation assertion fails on a BCR edge in pass 1 while the core runs, and no run reaches one. |
| Live `ORBIT_LENGTH` writes are simulated at four landings | `orbit_live`, `orbit_live_early`, `orbit_live_cut` and `orbit_live_longer` write `ORBIT_LENGTH` while the core runs, when the machine's orbit changes from 1,000 to 960 BC or from 960 to 1,000 BC. The writes land in BCN 5 or 6 of the first short orbit, in BCN 992 or 993 and in BCN 980 or 981 of the orbit before it, and in BCN 2 or 3 of the first long orbit (`tb/top/README.md`, ORBIT_LENGTH writes at an orbit change). Other landings and lengths are not run, and the landing bounds are those of `align_live` moved by one `clk_core` period. |
| Links before the first BCR rest on the bring-up | The design relies on the bring-up rule that before the board's first BCR a link is silent or counts on the orbit of the BCRs (`doc/handoff.rst`, Bring-up, step 5). The RTL keeps out only the entries read in the first `ALIGN_DELAY` BCs of an orbit, so an entry that a link counted on another orbit before the first BCR can set the column index and zero every link until a core reset (`doc/spec.rst`, Alignment). The board cannot tell such an entry from a good one. No run starts a source on another count before the first BCR. |
| The receiver's write address is a running count | A receiver writes each column at a count that starts from the bunch number of the event's column 0 and wraps at `ORBIT_LENGTH` (`rtl/link_frame.sv`), where the specification gives `(b + c) mod ORBIT_LENGTH`. The two differ only for the columns of an event that are written across an `ORBIT_LENGTH` change, and that event is the one being read or read next, which the core drops. This was found by reading the RTL. The `orbit_live` runs write at such a change and pass, but no run looks at the addresses themselves. |
| Training under drift | A line converges only when its last delay moves alternate, which a steady drift never gives, so a link may not lock while its cable delay drifts. Once locked, the loop follows 60 ps/us. The testbench drifts each cable by at most 200 ps over a run and does not test training under drift. |
| Recovery after a step in a source's phase | After a half-bit step the receiver restarts at step 2 with delays that no longer fit and can take hundreds of microseconds to be normal again, so the specification asks for `LINK_RETRAIN` after a source restarts. No run measures the recovery time. |
| `ORBIT_LENGTH` is not checked | The register stores the value as written. A value with `ORBIT_LENGTH mod 128` between 1 and `ALIGN_DELAY - 1` makes the core read overwritten entries at every orbit wrap and zero every link, and the specification forbids it. |
| Engines 1 and 2 are apart | The pin plan puts links 1 and 2 on opposite sides, so the halo rows between engines 1 and 2 cross the middle of the die (`doc/floorplan.rst`). |
