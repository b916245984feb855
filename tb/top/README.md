# Top-level testbench

The testbench drives `mht_top` through its pins only. It sends the backplane
links from the model's `stimulus.hex`, receives the output link, and compares
every record bit for bit with `expected.hex`. A host model reaches the
registers over SPI, and `sim/sdram/sdram_model.sv` sits on the SDRAM pins. The
primitive models in `sim/primitives` generate the internal clocks from the
40 MHz bunch clock.

## Running

```
tb/top/run.sh --case smoke
tb/top/run.sh --all-cases
tb/top/run.sh --scenario relock
tb/top/run.sh --suite
tb/top/run.sh --scenario long
tb/top/run.sh --icarus
tb/top/plant.sh
```

`run.sh` runs the model for each case into `build/tb_top/cases`, builds the
simulator into `build/tb_top/<variant>` (the build is reused while its sources
are unchanged), runs the simulation with its log in `build/tb_top/logs`, and
exits non-zero when any run fails. A run passes only when the simulator exits
with 0 and its last line reads `N passed, 0 failed`. In Verilator,
`main.cpp` returns the exit code that the testbench sets, so that a failing
run still writes its coverage.

The receivers need about 130 us of traffic before they lock, which is longer
than the 12 warm-up events of a case. `run.sh` therefore runs a copy of each
case with 100 warm-up events. The case events and their records are those of
the committed case, because the warm-up events only precede them.

| Option | Effect |
|---|---|
| `--case NAME` | Case from `tests/cases`, repeatable |
| `--all-cases` | Every case, scenario `case` |
| `--scenario NAME` | One of the scenarios below, repeatable |
| `--suite` | Every case, then every scenario except `long` |
| `--first-bunch N` | Run a copy of the case with `first_bunch` set to N |
| `--warm-up N` | Run a copy of the case with N warm-up events, 0 for the case's own |
| `--repeat N` | Run a copy of the case with its events repeated N times |
| `--flip-expected` | Flip record bit 23 of the first case record in a copy of `expected.hex` (the run must fail) |
| `--flip-bit N` | The same with record bit N |
| `--icarus` | Short four-state run in Icarus (smoke, the first 150 us) with the X and Z checks |
| `--coverage` | Verilator line coverage, merged into `build/tb_top/coverage.dat` |
| `--netlist FILE` | Simulate a `write_verilog` netlist of `synth_ecp5` with the yosys ECP5 cell library |
| `--dut FILE` | File list that replaces `rtl/files.f` |
| `--jobs N` | Simulations run in parallel |
| `+name=value` | Passed to the simulation ahead of the options that `run.sh` sets, so that it overrides them |

## Scenarios

The disturbance scenarios and `arrival` run `random` moved to `first_bunch`
2540 with 95 warm-up events, so that the links start right after the first BCR
and 16 case events are sent before the next orbit BCR. A link that retrains
needs about 90 events again, so `relock` and `reset_capture` repeat the events
four times. `arrival` repeats them five times, because the links must lock and
then be measured for 100 us before `ALIGN_DELAY` changes. `align_change` and
`board_reset` repeat them four times. `sdram_bringup` runs `smoke` and `long`
runs its own generated case, both with 100 warm-up events.

The restart scenarios run `random` at `ORBIT_LENGTH` 1000, which `run.sh`
sets in the copy of the case. `restart_core` and `restart_relock` start from
`first_bunch` 84 with 95 warm-up events and four repeats, so that the links
again start right after the first BCR. `align_live`, `align_live_edge` and
`align_reread` start there too, with two repeats. The `orbit_live` runs also take `random`
with 95 warm-up events and two repeats, from `first_bunch` 567 at
`ORBIT_LENGTH` 1000 or from `first_bunch` 15 at `ORBIT_LENGTH` 960, with the
orbit change that `run.sh` adds to the case (see ORBIT_LENGTH writes at an
orbit change). `restart_power` starts from
`first_bunch` 772 with the case's own 12 warm-up events and seven repeats,
because its links lock before the first BCR. `playback_silent` plays `smoke`
events 2 to 4, whose playback columns take 20 non-zero `PLAYBACK` words, and
`ring_start` runs `smoke` from `first_bunch` 2872 with 100 warm-up events.

| Scenario | What happens | What is checked |
|---|---|---|
| `case` | The case runs through the links, or from `PLAYBACK` when the case sets `playback`, with the register writes that the case lists | Every record, latency, `RUN_STATUS`, output spy, SDRAM ring, input spy for playback, the written registers read back |
| `reset_core` | `RESET_CONTROL` bit 0 in mid-traffic | `IN_RESET` while held, `status_led` bit 1 dark while held, first access after release, quiet outputs until the BCR, later records, write pointer kept |
| `reset_tx` | `RESET_CONTROL` bit 1 | No record while held, later records, `TX_PHASE` |
| `reset_capture` | `RESET_CONTROL` bit 2 + `capture_link` | Link flagged while held, other links untouched, exact records after `recover_events` events |
| `relock` | The bunch clock stops for `loss_bcs` BCs | `VERSION`, `ID` and `STATUS` read while lost, `STATUS` still holding the status of the core access made before the loss, `RUN_STATUS` refused with IN_RESET, `status_led` bits 0 and 1 dark 10 us into the loss, first access after relock, `PLL_LOSSES` 0 before and 1 after, quiet outputs, later records, `status_led` bit 1 lit after the BCR, output bit position |
| `relock_slipped` | `relock` with `+divider_slip=1` (`run.sh` only) | The same, with the divider started in the other phase |
| `tx_phase` | Two transmitter resets, the second with the divider start slipped by one edge clock cycle | Output bit position and latency unchanged, the two divider starts differ |
| `bcr_error` | An off-schedule BCR while record BC 2 of case event 4 is sent | `RUN_STATUS` BCR error, `BCR_ERRORS` 0 before, 1 after it and 2 after the shifted orbit BCR, the slices of the cut record at the pins, suppressed records, the first record sent whole after the BCR, exact records after the next orbit BCR |
| `sdram_bringup` | The SDRAM read capture procedure of the interface description, before the links start, once with 0.5 ns and once with 3.0 ns of board delay each way (`run.sh` makes the two runs) | The reset setting fails at 0.5 ns and reads the pattern at 3.0 ns, the passing settings form one run that touches neither end, its length and centre agree with the SDRAM model, the centre reads the pattern, and every case record read back from the ring equals the model's |
| `arrival` | The `ALIGN_DELAY` procedure of the interface description, started at `ALIGN_DELAY` 20: clear `LINK_ARRIVAL`, measure for 110 us, set `ALIGN_DELAY` to the latest arrival plus one with the outputs off | `LINK_ARRIVAL` zero before traffic, valid and within one BC of the expected arrival after it, links still locked with unchanged retrain counts, records at the old latency before the change and at least 8 exact records at `63 + ALIGN_DELAY + 22` after it, and a write that clears one link's figures and keeps the others |
| `align_change` | The last step of the `ALIGN_DELAY` procedure for each value of `+align_values`, then a write back to 10 with the outputs on (see ALIGN_DELAY changes) | No record while the outputs are off or of the event being read at a write, the next event after the write with the outputs on equal to the model's record with every link zeroed, exact records at `63 + ALIGN_DELAY + 22` from the second event read at the new point, at least 3 of them per change, every link locked and none zeroed in `RUN_STATUS` five events after each change |
| `align_live` | `ALIGN_DELAY` written from 10 to 48 and then from 48 to 12 with the outputs on, each time while an event with decided jets is read (see ALIGN_DELAY writes while events are sent) | Records of the events read whole before each write at the old latency, no record of the event being read, the next event equal to the model's record with every link zeroed, exact records at `63 + ALIGN_DELAY + 22` after it, at least 3 of them per change, every link locked and none zeroed in `RUN_STATUS` five events after each change (see Landing and reads in flight) |
| `align_live_edge` | `align_live` with the writes launched in columns 61 and 24, so that the first lands in column 63 and the second lets the new point reach column 0 of the next event within the reads in flight | The same, except that the next event after the second write may send no record, and then the event after it must equal its zeroed copy |
| `align_reread` | `ALIGN_DELAY` raised from 10 to 22 and then from 22 to 44 with the outputs on, each time landing in the first columns of an event with jets, so that column 63 of the event before is read again before its record is latched and while its record leaves the pins (see ALIGN_DELAY raised into the event before) | The record of the event before at the old latency and exact, the event being read at the write equal to the model's record with every link zeroed at `63 + ALIGN_DELAY + 22`, exact records after it, at least 3 of them per change, no second record of the event before, every link locked and none zeroed in `RUN_STATUS` five events after each change |
| `orbit_live` | The machine's orbit shortens from 1,000 to 960 BC at an orbit start, and `ORBIT_LENGTH` 960 is written with the outputs on so that it lands in the first `ALIGN_DELAY` BCs of the first short orbit (see ORBIT_LENGTH writes at an orbit change) | Records of the events read whole before the write at the old latency, no record of the event being read or of an event whose column 0 is read before the core can take the index again, the first event read whole after that equal to the model's record with every link zeroed, exact records at `63 + ALIGN_DELAY + 22` after it, at least 3 of them, every link locked and none zeroed in `RUN_STATUS` four events after it, `BCR_ERRORS` 0 |
| `orbit_live_early` | `orbit_live` with the write launched 10 BC before the short orbit starts, so that it lands at BCN 992 or 993 of the last orbit of 1,000 BC and the machine's BCR then comes off schedule | The same, with `BCR_ERRORS` 1 and the BCR error of `RUN_STATUS` set |
| `orbit_live_cut` | `orbit_live_early` with the write launched 22 BC before the short orbit starts, so that it lands at BCN 980 or 981 while the record of event 5 leaves the pins | The same as `orbit_live_early` |
| `orbit_live_longer` | The orbit lengthens from 960 to 1,000 BC at `ALIGN_DELAY` 48, with the write launched in BCN 0 of the first long orbit | The same as `orbit_live`, at 133 BC |
| `restart_core` | `RESET_CONTROL` bit 0 held for each length of `+restart_holds` and released at the orbit phases of `+restart_phases` (see Restarts) | `status_led` bit 1 dark while held, no record of an event whose column 0 is read before BCN `ALIGN_DELAY` after the BCR, the next event sent with any link flagged, exact records after it, every link locked and none zeroed and `status_led` bit 1 lit three events after the BCR |
| `restart_relock_80`, `restart_relock_320` | `restart_relock`: the bunch clock stops for 80 or 320 BC and returns at an orbit phase of `+restart_phases`, and the TTC holds its BCRs until every link has locked again (`run.sh` makes the two runs) | The same after the BCR |
| `restart_power` | Power-ups in which the links lock before the first BCR: the run's own and one after a board reset, each at an orbit phase of `+restart_phases` | The same after the first BCR |
| `playback_silent` | Every line of every link held at 0 from power-up, three events loaded into `PLAYBACK`, then `CONTROL` 0x13 (see Playback from silent links) | One record per event from the first column 0 after the write, each equal to the model's record of its played event but for the bunch and event numbers and the CRC-16, bunch numbers from the record times, event numbers counting up, good CRC-16, `RECORD_COUNT` |
| `board_reset` | `CALIBRATION` entries written with the outputs off, then `board_rst_n` low for 1 us (see Board reset) | Entries read back as written before the reset and as the default table after it, `CONTROL`, `CENTRAL_BAND` and `CENTRAL_THRESHOLD` at their reset values, exact records with the default table after the links have locked again, at least one of them with a jet of a changed entry |
| `ring_start` | Records sent from before the SDRAM has finished its power-up sequence (see First ring records) | `RECORDER_POINTER` after a freeze, ring records 0 and 1 equal to the first two records sent after the sequence, a single LOAD MODE REGISTER |
| `long` | 1,000 random events back to back, drawn at run time by `tests/cases/generate.py --long` (seed 1010) and not kept in `tests/cases`, with central band 12 and central threshold 45 so that the central fields differ from the full-grid ones in most events | Every record, one latency for all of them, `BCR_ERRORS` 0 over the 20 orbit BCRs, every 50th case record read back from the ring equal to the model's |

Records around a disturbance are classed from the planned BCs. Records that
finish before it, and records of events read whole after recovery, must match
the model. Records that the specification suppresses must not arrive. Records
sent while a link recovers must carry the right bunch number, a good CRC-16
and the link flags of the undisturbed links. The first event read after a
core reset or relock finds every link zeroed, as after configuration, and is
checked in the same way.

## Bring-up

Every scenario configures the board in the same way. After the PLL locks, the
testbench reads `ID` and `VERSION`, which must read 0x544D4801 and
0x00000106. After a core access that answers OK, it reads the unused local
address 0x00000F (BAD_ADDRESS with data 0), writes `VERSION` (BAD_ADDRESS) and
reads `STATUS`, whose last core status must still read OK, because local
accesses leave it alone. The expected `VERSION` is typed into `tb_top.sv` and
must change with the release number.

## Settings and register writes

The model's `settings.txt` gives the thresholds, the central band and the
central threshold, and the testbench writes them during configuration. It
reads `CENTRAL_BAND` and `CENTRAL_THRESHOLD` before writing them, expecting
the reset values 22 and 30, and reads them back afterwards. A run stops with
an error when `settings.txt` has no `central_band` or `central_threshold`
line, a line that is not a key and a value, or a key that the testbench does
not know.

A line `write K ADDRESS VALUE` changes a register from case event `K` on. The
testbench launches the write while case event `K - 1` runs, 32 BC after that
event's column 0 is read, which is `ALIGN_DELAY` BC after the source sent it.
The acknowledge comes within the 8 turnaround clocks, at most 17 BC after
the launch, and column 0 of event `K` is read 64 BC after that of event
`K - 1`. Each write must answer OK, and after the stimulus the last value
written to each register is read back. Only `HT_THRESHOLD`, `CENTRAL_BAND`
and `CENTRAL_THRESHOLD` can be written this way, and `K` must lie between 1
and the last case event. The address is six hex digits, with or without
`0x`.

One SPI frame and its gap take 168 BC, so writes must be at least three case
events apart, and a playback case needs its first write at event 6 or later,
after the playback start and its read-back. A write whose frame would have to
start before the previous frame ends fails and is not made, so that it
delays neither the later writes nor the end of the run. `RUN_STATUS` is read early enough that its
frame ends before the first write starts, which can be during the warm-up
events. The scenarios `case`, `sdram_bringup` and `long` make the writes,
and the other scenarios stop with an error on a case that has any.

## Plusargs

| Plusarg | Default | Meaning |
|---|---|---|
| `+case_dir=DIR` | set by `run.sh` | Model output of the case |
| `+scenario=NAME` | `case` | Scenario |
| `+align_delay=N` | 10 | `ALIGN_DELAY` written at bring-up |
| `+trigger_event=N` | 4 | Case event in which the disturbance starts |
| `+capture_link=L` | 2 | Link of `reset_capture` |
| `+loss_bcs=N` | 560 | Length of the bunch clock loss. The reads of `VERSION`, `ID` and `STATUS` must launch inside it, which takes 420 BC, and the run fails otherwise |
| `+recover_events=N` | 90 | Events after which a disturbed link must match again |
| `+divider_slip=1` | 0 | Slip the divider start at the release of `reset_tx` and `relock` |
| `+orbit_bcrs=0` | 1 | Send only the first BCR, none at the following orbits |
| `+bcr_advance=1` | 0 | Assert BCR in the BC before source count 0 instead of in BC 0 |
| `+allow_unlinked` | off | Ignore unmatched records that flag all four links |
| `+quick` | off | Skip the output spy and SDRAM reads of `case` |
| `+playback_sparse` | off | Write only the non-zero `PLAYBACK` words |
| `+xcheck` | off | Fail on X or Z at the control outputs after lock |
| `+timeout_us=N` | from the case | Time-out of the whole run |
| `+stop_us=N` | off | End the run after N us, saying that later records were not checked |
| `+board_delay_ps=N` | 2500 | SDRAM board delay each way, in ps |
| `+default_capture=pass` | from the model | Whether the reset `SDRAM_CAPTURE` setting must read the pattern (`pass` or `fail`) |
| `+ring_step=N` | 50 | `long` reads every Nth case record back from the ring |
| `+corrupt_ring=N` | off | Flip bit 0 of one SDRAM word of the Nth ring record read back (the run must fail) |
| `+arrival_expect_shift=N` | 0 | Add N BC to the expected arrival (the run must fail for N of 2 or more) |
| `+align_delay_adjust=N` | 0 | Add N to the `ALIGN_DELAY` that the procedure picks |
| `+clear_link=L` | 1 | Link whose `LINK_ARRIVAL` is cleared alone in `arrival` |
| `+monitor_expect_shift=N` | 0 | Add N to the expected `BCR_ERRORS` and `PLL_LOSSES` (the run must fail) |
| `+tx_shift_cycles=N` | 0 | Delay `tx_data` and `tx_clk` by N `clk_tx` cycles on their way into the monitor (the run must fail for N of 1 or more) |
| `+tx_shift_bits=N` | 0 | The same by N bits of 2.08 ns (the run must fail for N of 1 or more) |
| `+cut_record_bc=J` | 2 | Record BC, 0 to 5, in which `bcr_error` cuts the record of the trigger event |
| `+cut_slices_shift=N` | 0 | Add N to the expected number of slices of the cut record (the run must fail) |
| `+align_values=LIST` | 11,9,20,48 | `ALIGN_DELAY` values that `align_change` sets in turn, comma-separated |
| `+align_write_ps=LIST` | 13000,21000,5000 | Time into its BC, in ps, at which `align_change` launches each `ALIGN_DELAY` write, the items taken in turn. `align_live` and `align_reread` take the first two |
| `+back_column=N` | 44 | Column of the event, at the old read point, in which `align_live` launches the write from 10 to 48 |
| `+forward_column=N` | 10 | The same for the write from 48 to 12 |
| `+reread_delays=LIST` | 22,44 | The two `ALIGN_DELAY` values that `align_reread` writes in turn, each 1 to 23 above the one before |
| `+reread_column=N` | 1 | Column of the event, at the old read point, in which `align_reread` launches each write |
| `+orbit_launch=N` | 3 | BC in which `orbit_live` launches the `ORBIT_LENGTH` write, counted as the board count of the first orbit at the new length, negative values counting back into the orbit before it |
| `+orbit_write_ps=N` | 13000 | Time into that BC, in ps, at which the write is launched |
| `+restart_holds=LIST` | set by `run.sh` | Lengths in BC of the core resets of `restart_core`, each at least one SPI frame (168 BC) |
| `+restart_losses=LIST` | set by `run.sh` | Lengths in BC of the bunch clock losses of `restart_relock` |
| `+restart_phases=LIST` | set by `run.sh` | BCs after an orbit BCR at which each restart releases the core reset, returns the bunch clock or releases `board_rst_n`, one for each restart |

## Stimulus and timing

The board count follows the BCRs that the testbench sends. The first BCR
marks source count 0, and one follows at every orbit. Column `c` of an event
with bunch number `b` starts on the wires in the source's BC `b + c`, delayed
by the link's cable and the line's skew.

| Link | Cable | Drift over the stimulus |
|---|---|---|
| 0 | 2.1 ns | +200 ps |
| 1 | 13.7 ns | -140 ps |
| 2 | 26.3 ns | +80 ps |
| 3 | 37.4 ns | -200 ps |

Each data line has its own fixed skew against its frame line, spread from
-1.4 ns to +1.4 ns. The host clock runs at 19.5 MHz, asynchronous to the bunch
clock. The output link is sampled half a bit after each forwarded clock edge,
and framing is found from three idle words on all six pairs.

The board learns the BC phase from the first BCR, so the output words may
move once at that BCR and at the first BCR after a core reset or relock. The
monitor does not count a broken word there.

The divider slip of `tx_phase` is made by `divider_knob.sv`, which is bound
into every `CLKDIVF` and forces `ALIGNWD` over the first edge after a
release. Icarus has no `bind`, so `tx_phase` and `+divider_slip` run in
Verilator only.

## Latency

The latency of a record is measured from the start of the BC in which the
source sends column 0 of its event to the first bit of the record at the
pins. The Latency section of the specification puts that bit 20.8 ns into the
BC that starts `63 + ALIGN_DELAY + 22` BCs later. `clk_tx` runs three cycles
per BC and each cycle sends 4 bits of every pair, so 20.8 ns is 2.5 cycles, the
boundary of bit 10 at 20.83 ns. The first bit must therefore come
`3 (63 + ALIGN_DELAY + 22) + 2` cycles and 4.17 ns after the start of the BC of
column 0, within half a bit (1.04 ns). At `ALIGN_DELAY` 10 this is 287 cycles
and 4.17 ns, or 95 BC and 20.83 ns.

The expected position is derived from the specification rather than taken
from the first record, because the specification gives the position inside
the BC. Every record is held to it, including the warm-up and tail records,
whose contents are not compared, and the records after resets, relocks and
divider slips, so a run cannot pass with records one cycle or one bit away
from it. The comparison of whole BCs that it
replaces read 95 BC for a record one cycle early or one bit late.

The primitive models lock the bit grid to the bunch clock edge, so the first
bit lies exactly on 20.83 ns in simulation. The delays of a real PLL and
output buffer are not modelled, and they would add a fixed offset on a board.

`+tx_shift_cycles=1` delays the output pins into the monitor by one cycle. The
records and their framing are unchanged, and every record then fails the
latency check at 288 cycles and 4.17 ns (96 BC and 4.17 ns). A delay cannot
make a record early, so `+tx_shift_bits=1` gives the case that the
comparison of whole BCs missed: every record still reads 95 BC, at 22.92 ns
into the BC, and fails.

## Off-schedule BCR

`bcr_error` sends the BCR in source BC `b + 63 + ALIGN_DELAY + 20 + J`, where
`b` is the BC in which case event 4 sent column 0 and `J` is `+cut_record_bc`.
By the Latency section of the specification, record BC `J` of that event is in
the board BC that starts one source BC later. The bunch counter flags the BCR
in pass 0 of that board BC, one cycle after the BCR input register samples it.
The record builder registers the flag once more and aborts in pass 1, and
loads idle words from the end of that cycle, so the slices of passes 0 and 1
of record BC `J` still leave. Of the record's 18 slices (4 bits of each pair
per `clk_tx` cycle), `3 J + 2` reach the pins, 8 at `J` = 2, one more than in
release 1.1. The count is derived at the pins, and no check looks into the
design.

The monitor collects the six BCs after the start word as usual. The
testbench matches the cut record by its time, because a cut in record BC 0
also cuts its bunch number, and requires exactly `3 J + 2` slices of the
modelled record followed by the slices of idle words. It refuses a record
whose last kept slice or first lost slice equals idle on every pair, because
the pins could not show the cut there. In `random`, `J` of 3 and 4 are
refused, because record BCs 3 and 4 of case event 4 are zero where the idle
word has zeros.

Case event 5 had entered the engines before the BCR, so no record may arrive
within 2 BC of its time. Case event 6 is the first event read after the BCR.
Its record must arrive whole at the fixed latency, with a good CRC-16 and the
bunch number `(b6 - x) mod ORBIT_LENGTH`, where `b6` is its bunch number and
`x` the source count of the off-schedule BCR, because the board count
restarts from that BCR as from an orbit BCR. The records of the later events
up to the orbit BCR carry such bunch numbers too and are only tolerated.

## SDRAM board

`tb_top.sv` puts the SDRAM model behind a board delay that is the same for
every line and both directions. Each direction is a transport delay, so the
model's invalid data between tOH and tAC reach the FPGA pins however short
they are. The data bus is split into an FPGA side and a memory side, driven
across by whichever side the model says is driving.

With CAS latency 3, a word is valid at the FPGA pins from
`4.17 + 2 d + 16.67 + tAC` to `4.17 + 2 d + 25 + tOH` ns after the `clk_core`
edge that launches the READ, where `d` is the board delay, 4.17 ns is the
half period by which `sdram_clk` follows that edge, and the model's tAC and
tOH are 5.4 and 3.0 ns. `SDRAM_CAPTURE` setting `s` captures `25.0 + 0.26 s`
ns after the same edge, so the valid window spans 22 or 23 settings. The
`sdram_bringup` scenario checks the length of the passing run against this
window to within two settings and its centre to within three, which shows
that the phase really moves in 0.26 ns steps. The reset setting (40, at
35.4 ns) lies outside the window at 0.5 ns and inside it at 2.5 and 3.0 ns.

## Link arrival

The arrival figure of a link must lie within one BC of `d / 25 ns + 6.35`,
where `d` is the delay of its frame line from the start of the source's BC,
the cable delay plus the drift at the time of the reading. The expected
figures are 6.4, 6.9, 7.4 and 7.8 BC for links 0 to 3, so the procedure picks
`ALIGN_DELAY` 8 or 9.

The core reads wrong columns while `ALIGN_DELAY` changes, so `arrival` does
not check the records of events in flight and does not require the first
event read whole after the change to match exactly, because a link zeroed by
the change stays zeroed through it. Records that would leave while the
outputs are off must not arrive. Every later record must match exactly at the
new latency.

## ALIGN_DELAY changes

`align_change` takes the last step of the `ALIGN_DELAY` procedure of the
interface description for 11, 9, 20 and 48 in turn. Each step clears
`CONTROL.output_enable` 30 BC after the start word of a record, in the idle
words between two records. It writes `ALIGN_DELAY` 180 BC later and sets the
bit again at least 180 BC after that, again between two records at the new
latency. The records of events read whole before the write would leave while
the outputs are off and must not arrive, and neither may a record of the
event being read at the write. The first event read whole at the new read point
may flag any link. Every later record must match the model at
`63 + ALIGN_DELAY + 22` BC, which is 96, 94, 105 and 133 BC for the four
values.

A last change returns to 10 with the outputs on. The write lands in column 2
of an event at the old read point, and the new read point is 38 columns
further into the same event. The write can take 17 BC to reach the core, and
2 + 17 + 38 = 57 keeps both points inside the event, which is therefore not
sent. The event before it may still send its record at 133 BC, and the later
ones must match at 95 BC.

The reads in flight at the write are taken as missing, so every link is
zeroed from then to the end of the event being read and stays zeroed through
the next event, which is read whole. That event is compared bit for bit with
a zeroed copy of the model's record. The copy has link flags 1111 and record
bits 23 to 377 (the sums, the codes, the jet count and the jets) at 0, keeps
the bunch and event numbers, the playback bit and bits 379 to 415 of the
model's record, and gets its CRC-16 recomputed.

The core takes a write in one of the three `clk_core` cycles of a BC,
depending on how far into the BC the host launches it. The writes are
launched 13.0, 21.0 and 5.0 ns into their BC in turn (`+align_write_ps`),
about one `clk_core` period apart, so that each cycle is used.

## ALIGN_DELAY writes while events are sent

`align_live` writes `ALIGN_DELAY` with the outputs on while an event with
jets is read, so that the engines must drop an event whose jets have already
reached the lanes. The first write moves the read point back from 10 to 48
and the second moves it forward from 48 to 12. The run uses `random` at
`ORBIT_LENGTH` 1000 with the cables of the stimulus table.

Column `c` of an event is read in the BC that starts `ALIGN_DELAY + c + 1` BCs
after the source sent column 0, because the board count runs one BC behind
the source's. Each write is launched in the BC in which column
`+back_column` or `+forward_column` is read at the old point, at the time of
`+align_write_ps` into the BC. Both read points must lie inside the event at
the launch, and the write must come after its first seeds can be decided,
from column 9 on. The new point lies 38 columns before the old one at 10 to
48 and 36 columns after it at 48 to 12, so the testbench refuses a launch
outside columns 38 to 63 for the first write and outside columns 9 to 27 for
the second.

A seed in column `p` is decided when column `p + 4` is read. The seam seeds
of columns 0 to 3 and 60 to 63 wait for column 63. For each write the
testbench takes the first event that leaves room for the SPI frame and whose
record in `expected.hex` holds a jet seeded in columns 4 to 59 with
`p + 4` below the launch column. It stops with an error when no event has
one, so that the run can never pass without a dropped jet.

### Landing and reads in flight

The core takes the written value in one `clk_core` cycle, pass `p` of BC `W`.
The reads of BCs `W` and `W + 1` are then taken as missing, and so is the
read of BC `W - 1` when `p` is 0. The reads at the new point start in BC
`W + 1`, or in `W + 2` when `p` is 2, and every read from `W + 2` on is
taken. These figures were measured on the RTL with a probe that printed
`ALIGN_DELAY`, `entry_current` and the checked send counts of
`rtl/column_feed.sv` at each `clk_core` edge, compiled into a copy of the
design that is not kept. `align_live` was run with the writes launched at
eight times into their BC:

| Launch into the BC | Landing | Start of the landing cycle after the launch | BCs after `W` with reads lost |
|---|---|---|---|
| 0.0 ns | Pass 1, 2 BC after the launch | 58.3 ns | 1 |
| 3.0 ns | Pass 1, 2 BC after the launch | 55.3 ns | 1 |
| 6.0 ns | Pass 1, 2 BC after the launch | 52.3 ns | 1 |
| 9.5 ns | Pass 2, 2 BC after the launch | 57.2 ns | 1 |
| 13.0 ns | Pass 2, 2 BC after the launch | 53.7 ns | 1 |
| 16.5 ns | Pass 2, 2 BC after the launch | 50.2 ns | 1 |
| 21.0 ns | Pass 0, 3 BC after the launch | 54.0 ns | 1 |
| 24.5 ns | Pass 0, 3 BC after the launch | 50.5 ns | 1 |

The testbench takes the landing cycle to start 42.0 to 66.5 ns after the
launch (`WRITE_LAND_FIRST_PS`, `WRITE_LAND_LAST_PS`), about one `clk_core`
period beyond the measured range, and the reads of 0 to 2 BCs after `W` to be
lost (`FLIGHT_LEAST_BCS`, `FLIGHT_MOST_BCS`). A wider landing bound would let
the write launched in column 61 land after the read of column 63 has been
taken, and the event being read at the change would then be unknown.

For every `clk_core` cycle within the bounds the testbench finds the first
lost read at the old point and compares the BC in which the new point reads
column 0 of the next event with the reads in flight. It stops with an error
when a landing could lose a read outside the event in which the write was
launched. The records are classed as follows:

| Event | Record |
|---|---|
| Read whole before the write | Exact at the old latency |
| Being read when the write lands | Must not arrive |
| The next one, when every landing reads its column 0 after the reads in flight | Equal to the zeroed copy of the model's record (see ALIGN_DELAY changes), at the new latency |
| The next one, when its column 0 can be read within the reads in flight | No record, or the zeroed copy. When it sends no record, the event after it must equal its zeroed copy, and otherwise that event must be exact |
| The next one, when every landing reads its column 0 within the reads in flight | Must not arrive, and the event after it must equal its zeroed copy |
| Every later one | Exact at the new latency, at least 3 of them after the zeroed record |

These classes hold because `align_live` keeps both read points inside one
event. An event whose column 0 the new point reads again is sent with every
link zeroed, and `align_reread` covers that case (see ALIGN_DELAY raised into
the event before).

A record that the bounds rule out fails the run. Examples are a record of the
next event that differs from its zeroed copy, an exact record of the event
after it when the next event sent none, and a missing record of the next
event where every landing reads its column 0 after the reads in flight. With
the default launch columns, column 0 of the next event is read 55 and 15 BC
after the latest landing, so the zeroed copy of that event is required.

`align_live_edge` launches the writes in columns 61 and 24. The first can
land in column 63 or in pass 0 of the next column, and either way the read
of column 63 is lost, so the event must not arrive. The second can land in
column 26 or 27, and the new point reads column 0 of the next event in the BC
of column 28 at the old point, so both outcomes of the next event are
allowed. The RTL gives these records:

| Run | Write | Landing | Records |
|---|---|---|---|
| `align_live` | 10 to 48, column 44 of event 4, 13.0 ns | Column 46, pass 2 | Event 4 none, event 5 zeroed, events 6 on exact at 133 BC |
| `align_live` | 48 to 12, column 10 of event 24, 21.0 ns | Column 13, pass 0 | Event 24 none, event 25 zeroed, events 26 on exact at 97 BC |
| `align_live_edge` | 10 to 48, column 61 of event 4, 13.0 ns | Column 63, pass 2 | Event 4 none, event 5 zeroed, events 6 on exact at 133 BC |
| `align_live_edge` | 48 to 12, column 24 of event 16, 21.0 ns | Column 27, pass 0 | Events 16 and 17 none, event 18 zeroed, events 19 on exact at 97 BC |
| `align_reread` | 10 to 22, column 1 of event 7, 13.0 ns | Column 3, pass 2 | Events up to 6 exact at 95 BC, event 7 zeroed, events 8 on exact at 107 BC |
| `align_reread` | 22 to 44, column 1 of event 19, 21.0 ns | Column 4, pass 0 | Events up to 18 exact at 107 BC, event 19 zeroed, events 20 on exact at 129 BC |

In the last case the new point first reads column 0 of event 17, in BC
`W + 1`, and that read is lost.

## ALIGN_DELAY raised into the event before

`align_reread` raises `ALIGN_DELAY` by less than 24 BC with the outputs on
while the first columns of an event N are read. The new read point then lies
in the last columns of event N - 1. These reads are of the current orbit, so
the core takes the column index from them, reads column 63 of N - 1 a second
time and closes N - 1 again, which sends nothing. The record that the first
close started must leave unchanged at the old latency. N is then read again
from its column 0. The core has taken the index by then, so N is sent with
every link zeroed (the specification's Alignment section), and the later
events are exact at `63 + ALIGN_DELAY + 22` BC. The run uses the same copy of
`random` as `align_live`.

Let `C` be the BC in which column 63 of N - 1 is read at the old point. At the
pins the start word of its record leaves in BC `C + 20` and record BC `j` in
BC `C + 21 + j` (see Latency). A raise of `k` BC moves the read point back by
`k` columns, so the new point reads column 63 of N - 1 again in BC `C + k` and
column 0 of N in BC `C + k + 1`. Each close follows its read of column 63 by
the same pipeline, so the second close comes `k` BC after the first. Counted
from the first close, the record builder latches the record in BC 17 and
holds it to BC 23 (the specification's Latency section). A raise of 1 to 16 BC
therefore puts the second close before the latch, and a raise of 21 to 23 BC
puts it into the time in which record BC 0 to 2 leave the pins.

Each write is launched in column `+reread_column` of N at the old point, at
the time of `+align_write_ps` into its BC, and lands within the bounds of
Landing and reads in flight. For every `clk_core` cycle within those bounds
the testbench requires the reads lost at the old point to belong to N, so
that the first read of column 63 of N - 1 is taken, and the second read of
column 63 to come after the reads in flight. It stops with an error otherwise,
and also when the raise is not 1 to 23 BC, when the launch column is not below
the raise or when the new `ALIGN_DELAY` is above 48 or above `ORBIT_LENGTH`
modulo 128. It takes the first event N after the SPI frame for which N - 1
and N both hold jets and every read from the launch to column 0 of N at the
new point is at BCN `ALIGN_DELAY` or later of the new value, so that these
reads are of the current orbit.

The second read of column 63 is taken for every landing, so the index is
taken again before column 0 of N is read, and the bounds leave a single
outcome for N. A launch that would let the reads in flight reach that read
could also leave N unsent, and the run refuses it rather than class it. The
records are classed as follows:

| Event | Record |
|---|---|
| Read whole before the write, N - 1 included | Exact at the old latency |
| N, being read when the write lands | Equal to the zeroed copy of the model's record (see ALIGN_DELAY changes), at the new latency |
| Every later one | Exact at the new latency, at least 3 of them |

A second record of N - 1 fails the run as an unexpected record. Five events
after each write, `RUN_STATUS` must show every link locked and none zeroed.
The default writes give these timings. The landings are those of the
measured table in Landing and reads in flight for the two launch times, and
the records of the RTL are listed with those of `align_live` there.

| Write | Landing | Second read of column 63 of N - 1 |
|---|---|---|
| 10 to 22, column 1 of event 7, 13.0 ns | Column 3 of event 7, pass 2 | BC 10249, 12 BC after the first, before the latch of the record of event 6 |
| 22 to 44, column 1 of event 19, 21.0 ns | Column 4 of event 19, pass 0 | BC 11039, 22 BC after the first, while record BC 1 of event 18 leaves the pins |

## ORBIT_LENGTH writes at an orbit change

`orbit_live` follows a machine that shortens its orbit while events are sent.
It runs `random` at `ORBIT_LENGTH` 1000 and `ALIGN_DELAY` 10 with the outputs
on, four locked links and the cables of the stimulus table. `run.sh` adds the
model's `orbit_change` setting to the case, so that the machine's orbit
becomes 960 BC long at column 49 of case event 6, whose bunch number is 951.
The BCR of that orbit start comes 1,000 BC after the one before, on schedule,
and the next one 960 BC after it. From there the sources count 0 to 959, so
case event 7 has bunch number 15 and every later orbit starts at column 49
again. Event 6 keeps bunch number 951 and sends its columns 49 to 63 at
counts 0 to 14.

The host writes `ORBIT_LENGTH` 960 in the BC that has board count
`+orbit_launch` in the first short orbit, `+orbit_write_ps` into that BC.
`ORBIT_LENGTH` takes effect one `clk_core` cycle after a write of
`ALIGN_DELAY` would (the interface description, Where requests meet), so the
testbench takes the landing bounds of `align_live` one `clk_core` period later,
50.3 to 74.8 ns after the launch, and the same reads in flight (see Landing and
reads in flight). The default launch, 13.0 ns into BCN 3, lands in pass 2 of
BCN 5 or in pass 0 or 1 of BCN 6, where the old read point is in columns 44
and 45 of event 6. The run stops with an error when a landing could fall
outside the first `ALIGN_DELAY` BCs of the orbit, or when a read lost at a
landing could belong to another event than the one being read.

After the change the core can take the column index again from the first read
at BCN `ALIGN_DELAY` or later that follows the reads in flight, which is BCN 10
here. The reads before it name counts of the orbit before, and they can pass
the bunch check on the new length with entries sent 40 BC earlier. The records
are classed as follows:

| Event | Record |
|---|---|
| Read whole before the landing | Exact at `63 + ALIGN_DELAY + 22` BC |
| Being read when the write lands | Must not arrive |
| Column 0 read before the core can take the index again, for every landing | Must not arrive |
| The first one whose column 0 is read after that, for every landing | Equal to the zeroed copy of the model's record (see ALIGN_DELAY changes) |
| The first one whose column 0 is read after that for some landings only | No record, or the zeroed copy. When it sends no record, the event after it must equal its zeroed copy, and otherwise that event must be exact |
| Every later one | Exact, at least 3 of them after the zeroed record |

Column 0 of event 7 is read at BCN 25, so event 7 must equal its zeroed copy.
When column 0 of the fourth event after it is read, `RUN_STATUS` must show the
core running with every link locked, none zeroed and no BCR error, and
`BCR_ERRORS` must read 0 after the stimulus.

`orbit_live_early` launches the write 10 BC before the short orbit starts
(`+orbit_launch=-10`), so that it lands at BCN 992 or 993 of the last orbit of
1,000 BC, a count that the new length no longer holds. The machine's BCR then
arrives off schedule. It sets the BCR error, restarts the board count on the
machine's count and suppresses the records of the events that had entered the
engines before it (the specification's Alignment section, on off-schedule
BCRs), so the index can be taken again from BCN `ALIGN_DELAY` after that BCR.
Every landing must lie in the last 20 BCs of that orbit, at BCN 960 or more,
and leave at least one whole BC before the BC of the BCR (BCN 980 to 997
here). The records are classed as in `orbit_live`, `RUN_STATUS` must show the
BCR error and `BCR_ERRORS` must read 1. The record of event 5 ends 12 BC
before the BCR. The run stops with an error when a record of an event read
before the landing is still on the wire at the BCR, because the scenario does
not class cut records.

`orbit_live_cut` launches the write 22 BC before the short orbit starts
(`+orbit_launch=-22`), so that it lands in BCN 980 or 981 (BCs 10676 and
10677), while the start word and record BC 0 of event 5 leave the pins. Event 5
was read whole before the landing, and every read lost at the landing belongs
to event 6. The specification sends every
event but the one being read, so the record of event 5 must be exact at 95 BC,
and the other records are classed as in `orbit_live_early`. The run checks
that the write cannot disturb a record that is already on the wire.

`orbit_live_longer` runs `random` at `ORBIT_LENGTH` 960 and `ALIGN_DELAY` 48
from the bring-up, from `first_bunch` 15, so that case event 14 has bunch
number 911 and the machine's orbit of 1,000 BC starts at its column 49. The
write of `ORBIT_LENGTH` 1000 is launched 13.0 ns into BCN 0 of the first long
orbit (`+orbit_launch=0`) and lands in BCN 2 or 3. Columns 41 to 48 of event 14
pass the bunch check on the new length at BCN 0 to 7, so a read of the orbit
before can still be accepted after the reads in flight. With a later launch
the reads in flight cover them, and the run would not tell whether such a read
can set the index. Column 0 of event 15 is read at BCN 63, after the index can
be taken again at BCN 48, so event 15 must equal its zeroed copy.

The RTL gives these records:

| Run | Landing | Records | `RUN_STATUS` | `BCR_ERRORS` |
|---|---|---|---|---|
| `orbit_live` | BCs 10701 and 10702, BCN 5 and 6 | Events up to 5 exact, event 6 none, event 7 zeroed, events 8 on exact at 95 BC | 0x000007c1 | 0 |
| `orbit_live_early` | BCs 10688 and 10689, BCN 992 and 993 | The same | 0x000007c3 | 1 |
| `orbit_live_cut` | BCs 10676 and 10677, BCN 980 and 981 | The same as `orbit_live`, event 5 exact at 95 BC | 0x000007c3 | 1 |
| `orbit_live_longer` | BCs 11378 and 11379, BCN 2 and 3 | Events up to 13 exact, event 14 none, event 15 zeroed, events 16 on exact at 133 BC | 0x000007c1 | 0 |

### Release 1.5 and commit 4563ebc

Release 1.5 took the index from any accepted entry after a start or a
schedule change. The RTL of commit 4563ebc takes it as the specification
says, but its column feed still gives the column of an accepted entry that
cannot set the index, and its record builder opens a record at any close,
complete or not. You can run the scenarios on either RTL with a file list of
its own. Give each list its own base name, because `run.sh` names the build
folder after it:

```
mkdir -p build/old15
git archive 6be755a rtl | tar -x -C build/old15
sed 's#^#build/old15/rtl/#' build/old15/rtl/files.f > build/old15/old15.f
tb/top/run.sh --dut build/old15/old15.f --scenario orbit_live
```

Release 1.5 reads `VERSION` 0x00000105, so each of its runs also fails the
bring-up check of `VERSION`. Commit 4563ebc reads 0x00000106 and passes it.
The runs gave:

| RTL | Run | Checks | Outcome |
|---|---|---|---|
| 4563ebc | `orbit_live_cut` | 238 passed, 1 failed | Event 5 arrives at 95 BC with its bunch and event numbers, but record bits 292 to 413 (record BC 4 and 5, jets 8 to 11 where the model has none) and its CRC-16 differ from the model's, with jet 11 reading E 3969 in row 1, column 62. Every other record is as on the current RTL |
| 4563ebc | `align_reread` | 241 passed, 4 failed | Event 6 sends no record, where the second close falls before the latch, and event 18 arrives at 107 BC with the same bits 292 to 413 and the CRC-16 wrong as in `orbit_live_cut`, where it falls while record BC 1 leaves. Events 7 and 19 match their zeroed copies and the later events are exact |
| 1.5 | `orbit_live_cut` | 119 passed, 119 failed | Event 5 as on 4563ebc, then as in `orbit_live_early` on 1.5 (`RUN_STATUS` 0x000007ff, `BCR_ERRORS` 1), the first record of no event at BC 10827 with bunch 37 and event number 47 |
| 1.5 | `align_reread` | 240 passed, 5 failed | The same records as on 4563ebc |
| 1.5 | `orbit_live` | 120 passed, 118 failed | Event 7 and every later event have no record. `RUN_STATUS` reads 0x000007fd (every link locked and zeroed), and every 64 BC a record with links 1111, no jet and a bunch number of no event arrives, the first at BC 10845 with bunch 55 and event number 47 |
| 1.5 | `orbit_live_early` | 120 passed, 118 failed | The same, with `RUN_STATUS` 0x000007ff and `BCR_ERRORS` 1, the first record at BC 10839 with bunch 49 and event number 48 |
| 1.5 | `orbit_live_longer` | 136 passed, 103 failed | The same from event 15 on, with `RUN_STATUS` 0x000007fd, the first record at BC 11483 with bunch 975 and event number 55 |
| 1.5 | `orbit_live_longer +orbit_launch=3` | 238 passed, 1 failed | Only `VERSION` fails. The write lands in BCN 5 or 6, and the reads in flight cover the reads that pass the bunch check |
| 1.5 | `restart_core`, `restart_relock_80`, `restart_relock_320`, `restart_power` | 245, 201, 193 and 203 passed, 2 failed each | Event 108 (191 in `restart_power`) of bunch 996 sends a record that must be suppressed |

## Restarts

After a core reset, a relock or a board reset the core runs again from the
next BCR. Its column index follows the first accepted entry of the current
orbit, which is an entry read at BCN `ALIGN_DELAY` or later (the
specification's Alignment section). The reads of the first `ALIGN_DELAY` BCs
after the BCR name counts of the orbit before, and they cannot set the index.
The testbench therefore classes each record by the BC in which the core reads
column 0 of its event:

| Column 0 of the event | Record |
|---|---|
| Read before the BCR | Must not arrive, unless the disturbance itself cuts the record, which is then optional |
| Read before the core can take the index | Must not arrive |
| Read while a link can still be locking, after the reads in flight and before the core can take the index | Optional, any link may be flagged (`board_reset` only) |
| The first event read once the core can take the index | Must arrive, any link may be flagged |
| Every later event | Exact at `63 + ALIGN_DELAY + 22` BC |

The core can take the index from the first read at BCN `ALIGN_DELAY` or later
that follows the reads in flight at the start and, after a board reset, the
`RUN_STATUS` answer that shows every link locked again. The specification takes the reads in flight as missing
but gives no number for them. The testbench takes the reads of BCN 0 and 1
(`START_FLIGHT_BCS`), and the classes do not depend on that figure while it
stays below 7 BC, the smallest `ALIGN_DELAY`. In `restart_core`,
`restart_relock` and `restart_power` every link is locked at the BCR, so the
index is taken at BCN `ALIGN_DELAY`. `board_reset` takes the first read at BCN
`ALIGN_DELAY` or later after `RUN_STATUS` has shown every link locked again.

At `ORBIT_LENGTH` 1000 the events move by 40 BC against the orbit from one
orbit to the next, so a restart can put column 0 of an event into the first
`ALIGN_DELAY` BCs after its BCR. The third restart of `restart_core`, the
restart of both `restart_relock` runs and the second power-up of
`restart_power` do so. The event of bunch 996, whose column 0 is read at BCN
6, sends no record, and the event of bunch 60 is the first one read whole. The
RTL sends it with every link zeroed, and the events after it match.

Three events after the BCR, `RUN_STATUS` must show the core running with
every link locked and none zeroed.

Which entries are in flight when the core starts depends on the orbit phase
at which it leaves reset, so each restart is placed a given number of BCs
after an orbit BCR (`+restart_phases`). The runs use these phases:

| Run | Restarts | Phases (BC) |
|---|---|---|
| `restart_core` | Core reset held 168, 1,200 and 400 BC (4.2, 30 and 10 us) | 40, 100, 500 |
| `restart_relock_80` | Bunch clock stopped for 80 BC (2 us) | 980 |
| `restart_relock_320` | Bunch clock stopped for 320 BC (8 us) | 0 |
| `restart_power` | The run's own power-up, then a board reset of 1 us | 0, 20 |

A core reset lasts at least one SPI frame, 168 BC (4.2 us), because its
release is the next frame. In `restart_relock` and `restart_power` the TTC
sends no BCR from the loss or the reset until `RUN_STATUS` shows every link
locked, about 130 us later, and then sends the next BCR of its orbit. For
the run's own power-up the testbench places source count 0 so that the
release of `board_rst_n` in BC 8 lies at the first phase.

## Playback from silent links

`playback_silent` never starts the sources, so every line of every link
stays at 0. After the bring-up and the first BCR, with `smoke` events 2 to 4
in `PLAYBACK` and `PLAYBACK_EVENTS` 3, it writes `CONTROL` 0x13 (playback,
recorder and outputs). No link gives the records their bunch and event
numbers, so these fields and the CRC-16 are not compared with the model.
Instead, a record whose first bit leaves in BC `t`, counted from source count
0, must carry bunch number `(t - 63 - ALIGN_DELAY - 22) mod ORBIT_LENGTH`,
with the first bit 20.83 ns into the BC. The event numbers must count up by
one per record and the CRC-16 must be good. Every other field must equal the
model's record of the played event, with the playback bit set and no link
flagged. The first record's column 0 must be read after the write's launch
and at most 84 BC later, one event plus the 20 BC that the write can take,
and the records must follow each other 64 BC apart, at least 10 of them in
the 11 events after the write. A record of the event that was being read when
the write arrived does not come from playback and is not checked.

## Board reset

`board_reset` turns the outputs off and writes `CALIBRATION` entry 17 with
0x003E8005 and 0x00000001 (c0 5, c1 1000 and c2 1). No case event has a jet
of entry 17, so the same values also go into the entry that most of the
events after the reset use. It then holds `board_rst_n` low for 1 us, placed
so that the next orbit BCR comes 20 us or more after the release, when the
PLL has locked again. The default table gives entry `n = 4 r + g` the
coefficients `c0 = 4 g`, `c1 = 1024 + 4 |2 r - 43|` and `c2 = -g` (the
specification's Calibration section), so entry 17 (row 4, range 1) must read
0x0048C004 and 0x00000FFF after the reset. The calibrated energy rises with
the raw sum, so the range of a jet in a record follows from its calibrated
energy against those of raw sums 63, 255 and 1,023 in its row. After the
reset the testbench writes the case settings again and waits until
`RUN_STATUS` shows every link locked. Records from the second event read
after both that and the BCR must match the model, and at least one of them
must hold a jet of the changed entry.

## First ring records

`ring_start` starts the sources and the BCRs as soon as the PLL has locked,
without the usual configuration, because the case keeps every register at
its reset value. The SDRAM's power-up sequence ends with its LOAD MODE
REGISTER, which the testbench sees at the FPGA's SDRAM pins on a rising
`sdram_clk`, at 105.03 us. About 15 records leave before it. No record may
start within 10 BC of it, so that the first record after the sequence is not
in doubt. The testbench freezes the ring 30 BC after the first bit of a
record, and requires `RECORDER_POINTER` to equal the number of records sent
after the LOAD MODE REGISTER and before the freeze, and ring records 0 and 1
to hold the first two of those records, 384 bits each.

## Full-length run

`make release-long` runs `tb/top/run.sh --scenario long`. The generator draws
1,000 events from seed 1010: 5% empty, 10% busy with 8 to 16 jets, 5% with a
saturated tower and the rest with up to 8 jets on a noise floor. They follow
100 warm-up events with no gap. `run.sh` writes the case into
`build/tb_top/generated/long.json` and redraws it when the generator changes.
The run covers 1.76 ms of stimulus and reads 20 records back from the ring,
which takes 3.95 ms of simulated time and about 10 minutes on the 15-core
machine while other runs share it, plus the build when the sources changed.

## Checks that must fail

Each of these runs gives a bad input or a wrong expectation to one check and
must fail there:

| Command | Check that fails |
|---|---|
| `run.sh --case smoke --flip-expected` | Record comparison |
| `run.sh --case smoke --flip-bit 55` | Record comparison in the central MHT field |
| `run.sh --scenario sdram_bringup +corrupt_ring=2` | Ring record equal to the model |
| `run.sh --scenario sdram_bringup +default_capture=pass` | Reset setting at 0.5 ns |
| `run.sh --scenario arrival +arrival_expect_shift=2` | Arrival figures |
| `run.sh --scenario arrival +align_delay_adjust=-2` | Exact records at the new latency |
| `run.sh --scenario bcr_error +monitor_expect_shift=1` | `BCR_ERRORS` |
| `run.sh --scenario bcr_error +cut_slices_shift=-1` | Slices of the cut record, at the count of release 1.1 |
| `run.sh --case smoke +tx_shift_cycles=1` | Latency to the `clk_tx` cycle, every record |
| `run.sh --case smoke +tx_shift_bits=1` | Latency inside the `clk_tx` cycle, every record at 95 BC |
| `run.sh --scenario relock +monitor_expect_shift=1` | `PLL_LOSSES` |
| `run.sh --scenario long +corrupt_ring=5` | Ring record equal to the model |
| `run.sh --scenario orbit_live_early +monitor_expect_shift=1` | `BCR_ERRORS` after the orbit change |
| `run.sh --scenario orbit_live +orbit_launch=8` | Landing inside the first `ALIGN_DELAY` BCs of the orbit (the run stops) |
| `run.sh --scenario orbit_live_early +orbit_launch=-25` | Landing inside the last 20 BCs of the orbit (the run stops) |
| `run.sh --scenario align_reread +reread_column=8` | Second read of column 63 after the reads in flight (the run stops) |

`plant.sh` runs the testbench on copies of the RTL with the behaviour of
release 1.1 planted back, and fails unless a check fails on each. A copy that
does not build is not counted as caught. `TB_TOP_PLANTS` names the faults to
plant, all of them when it is unset.

| Fault | Run | Check that fails |
|---|---|---|
| `abort_one_cycle`: the builder loads idle words from `bcr_error` itself | `bcr_error` | Slices of the cut record, 7 instead of 8 |
| `local_decode_four`: the slave answers only 0x000000 to 0x000003 | `smoke` | `VERSION` at bring-up and the last core status after local accesses |

## Netlist runs

With `--netlist FILE`, `run.sh` compiles the netlist with the yosys ECP5 cell
library, leaving out the cells that the library declares as blackboxes, and
with yosys `simcells.v` for internal cells such as `$_TBUF_`. The primitive
models of `sim/primitives` cover the other cells. A netlist cell that no model
covers stops the run with its name. You can write the netlist from the
synthesis JSON:

```
yosys -p "read_json build/synth/mht_top.json; write_verilog -noattr build/tb_top/netlist/mht_top.v"
tb/top/run.sh --netlist build/tb_top/netlist/mht_top.v --case smoke
```
