`verilator_config
lint_off -file "/usr/local/share/yosys/ecp5/cells_bb.v"
lint_off -rule PINCONNECTEMPTY -file "*rtl/io/io_*.sv"
lint_off -rule PROCASSINIT -file "*rtl/io/io_reset_sync.sv"
