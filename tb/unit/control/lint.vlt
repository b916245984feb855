`verilator_config
// The package serves every module, so a single module leaves most of it unused.
lint_off -rule UNUSEDPARAM -file "*/mht_pkg.sv"
// Cell stand-ins for lint only.
lint_off -rule UNUSEDSIGNAL -file "*/lint_cells.sv"
lint_off -rule DECLFILENAME -file "*/lint_cells.sv"
// The SPI frame registers take their reset values at configuration too, because chip select
// can sit high from power-up.
lint_off -rule PROCASSINIT -file "*/spi_slave.sv"
