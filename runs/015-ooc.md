# Run 015: out-of-context timing of the release RTL

`make ooc` from a clean clone of commit `7c2e319`, whose RTL is that of the
release commit `d055e1f`, seeds 1 and 2 side by side for each unit, in 17
minutes. Method and targets as in run 009: each unit synthesized alone with
`synth_ecp5 -nowidelut`, placed and routed with `nextpnr-ecp5
--out-of-context --placer static`, against a third above its clock (160 MHz
for `clk_core`, 213 MHz for `clk_capture`).

```
| Unit | Clock | Target (MHz) | Seed | Achieved (MHz) | Verdict |
|---|---|---|---|---|---|
| bank_engine | clk_core | 160 | 1 | 185.7 | meets |
| bank_engine | clk_core | 160 | 2 | 181.6 | meets |
| calib_lane | clk_core | 160 | 1 | 190.0 | meets |
| calib_lane | clk_core | 160 | 2 | 194.9 | meets |
| jet_sorter | clk_core | 160 | 1 | 175.7 | meets |
| jet_sorter | clk_core | 160 | 2 | 174.2 | meets |
| ht_mht | clk_core | 160 | 1 | 161.6 | meets |
| ht_mht | clk_core | 160 | 2 | 173.3 | meets |
| lanes | clk_core | 160 | 1 | 166.8 | meets |
| lanes | clk_core | 160 | 2 | 166.1 | meets |
| column_feed | clk_core | 160 | 1 | 179.9 | meets |
| column_feed | clk_core | 160 | 2 | 184.7 | meets |
| record_builder | clk_core | 160 | 1 | 176.6 | meets |
| record_builder | clk_core | 160 | 2 | 200.0 | meets |
| sdram_recorder | clk_core | 160 | 1 | 201.9 | meets |
| sdram_recorder | clk_core | 160 | 2 | 185.5 | meets |
| register_block | clk_core | 160 | 1 | 162.0 | meets |
| register_block | clk_core | 160 | 2 | 165.0 | meets |
| link_rx | clk_capture | 213 | 1 | 232.6 | meets |
| link_rx | clk_capture | 213 | 2 | 244.0 | meets |
| link_rx | clk_core | 160 | 1 | 262.5 | meets |
| link_rx | clk_core | 160 | 2 | 233.8 | meets |

```

Every unit meets its target on both seeds. Against run 009, only the units
whose RTL changed moved; the others gave the same figures:

| Unit | Run 009 | Run 015 | Change in between |
|---|---|---|---|
| column_feed | 170.3 and 170.0 MHz | 179.9 and 184.7 MHz | local copy of the orbit length, playback enables formed from pass 1 |
| register_block | 174.3 and 169.0 MHz | 162.0 and 165.0 MHz | 342 status input registers before the read select |

The smallest margins are those of `ht_mht` on seed 1 (161.6 MHz, 1%) and
`register_block` on seed 1 (162.0 MHz, 1%). Out of context a unit's inputs
are unconstrained, so paths from its ports are not timed here (README, Known
issues).
