`verilator_config

// Package constants are shared by every unit, and a unit uses only some of them.
lint_off -rule UNUSEDPARAM -file "*mht_pkg.sv"

// The clk_tx toggle has no reset on purpose: it only needs to toggle, and its
// initial value keeps four-state simulation from starting at X.
lint_off -rule PROCASSINIT -file "*tx_phase_align.sv"

// The simulation models of the primitives are read as libraries and are not RTL.
lint_off -file "*sim/primitives/*"

// The recorder's own SDRAM ready flag is used inside the recorder only.
lint_off -rule PINCONNECTEMPTY -file "*control_unit.sv" -match "*sdram_ready*"

// The PLL's internal lock, reference and feedback outputs are not used.
lint_off -rule PINCONNECTEMPTY -file "*mht_top.sv" -match "*INTLOCK*"
lint_off -rule PINCONNECTEMPTY -file "*mht_top.sv" -match "*REFCLK*"
lint_off -rule PINCONNECTEMPTY -file "*mht_top.sv" -match "*CLKINTFB*"

// Every lane delays the event close by the same eight cycles, so only lane 0's copy is used.
lint_off -rule UNUSEDSIGNAL -file "*mht_top.sv" -match "*lane_close*"

// The record builder runs on its fixed schedule and checks tags, so the done pulses are spare.
lint_off -rule UNUSEDSIGNAL -file "*mht_top.sv" -match "*sorter_done*"
lint_off -rule UNUSEDSIGNAL -file "*mht_top.sv" -match "*sums_done*"
lint_off -rule UNUSEDSIGNAL -file "*mht_top.sv" -match "*central_done*"

// The held event's valid bit is implied by the pending flag.
lint_off -rule UNUSEDSIGNAL -file "*record_builder.sv" -match "*held_event*"

// Only the rising-edge sample of the BCR input register is used.
lint_off -rule PINCONNECTEMPTY -file "*mht_top.sv" -match "*Q1*"

// The SPI frame registers carry their reset values as configuration values as well.
lint_off -rule PROCASSINIT -file "*spi_slave.sv"

// A domain reset that is only used as a reset, or only used as data, leaves the other output open.
lint_off -rule PINCONNECTEMPTY -file "*mht_top.sv" -match "*'sync_reset'*"
lint_off -rule PINCONNECTEMPTY -file "*mht_top.sv" -match "*'clocked_reset'*"
