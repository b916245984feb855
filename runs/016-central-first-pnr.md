# Run 016: first place and route with the central sums

`make -k -j8 timing crossings` from a clean clone of commit `7b9ca80`, the
first commit with the central HT and MHT in the sums unit, the record builder
and the register block, and with the release 1.0 floorplan, register block
and receivers. Seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 with the flow of
run 013. The run took about 30 minutes.

```
| Seed | Exit | clk_core (MHz) | clk_capture (MHz) | clk_tx (MHz) | spi_sck (MHz) | Hold | Result |
|---|---|---|---|---|---|---|---|
| seed1 | 1 | 119.46 / 120.00 FAIL | 185.67 / 160.00 | 321.13 / 120.02 | 117.27 / 20.00 | 0 | fails |
| seed2 | 0 | 124.10 / 120.00 | 165.95 / 160.00 | 365.10 / 120.02 | 131.01 / 20.00 | 0 | meets |
| seed3 | 0 | 124.22 / 120.00 | 172.21 / 160.00 | 289.10 / 120.02 | 110.68 / 20.00 | 0 | meets |
| seed4 | 0 | 120.15 / 120.00 | 163.96 / 160.00 | 334.90 / 120.02 | 123.69 / 20.00 | 0 | meets |

1821 crossings, 0 failing
```

The Hold column of this run's summary still came from the script of release
1.0, which counted reported violations only.

Synthesis grew by 1,224 LUT4, 863 CCU2C and 769 flip-flops against release
1.0, almost all in the sums unit's second adder trees and accumulators. No
central path is among the worst paths of any seed.

| Seed | Clock | Worst path | Delay | Slack | Cause |
|---|---|---|---|---|---|
| 1 | clk_core | `control.spy.word` to the output spy memory's write data | 8.37 ns, 81% routing | -0.04 ns | a 14-way select of the record's 32-bit words, four LUT levels, in front of a block RAM 1.8 ns away |
| 2 | clk_core | `control.registers.entry_word` to `read_value` | 8.06 ns | 0.28 ns | the register block's read select |
| 3 | clk_core | `control.registers.register_index` to `read_value` | 8.05 ns | 0.28 ns | the same select, with a 2.23 ns route from the index register |
| 4 | clk_core | `control.registers.memory_address` to the arrival monitor's clear | 8.32 ns, 85% routing | 0.01 ns | the clear decoded from the register index in the commit cycle |
| 2, 4 | clk_capture | link 0 phase loop, `frame_delay` to `aligned_r` | 6.03 and 6.10 ns | 0.22 and 0.15 ns | the delay compare and the frame select add in one cycle |

The fixes that followed, all in the next run (017):

- The output spy shifts its buffer by one word per write, so the memory's
  write data comes from a register.
- The register block decodes each request into registered per-register
  selects ahead of the commit and selects the read value over two cycles.
  Out of context it went from 167.0 and 164.8 MHz to 192.4 and 192.6 MHz.
- The link frame search takes its pattern match one word early, and the phase
  loop compares the delays one stage ahead of the frame select add.
- The bunch counter's reset and pass copies are placed in the regions of the
  units they feed, as in trial run 014.

![placement](016-central-first-pnr.png)

Placement of seed 1.
