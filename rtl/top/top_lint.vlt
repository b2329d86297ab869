`verilator_config
lint_off -file "*/lattice/cells_bb_ecp5.v"
// units that come later: transient buffer bus, correlator window, spare pairs
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_top.sv" -match "*'hr_reg_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_top.sv" -match "*'unit_wr'[4]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_top.sv" -match "*'unit_rd'[4]*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_top.sv" -match "*'clk_hr_90'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/io/tile_ports.svh" -match "*'spare'*"
// supervisor settings that the supervisor does not take yet
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_top.sv" -match "*'supervisor_*"
// capture clocks and monitors stay inside the ring
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_top.sv" -match "*'clk_cap_*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_top.sv" -match "*'bclk_monitor'*"
// the tile number register of the datapath decoder duplicates the link's own
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_top.sv" -match "*'tile_number'*"
// address and data bits outside the decoded words
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_eth_regs.sv" -match "*'reg_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/tile_eth_regs.sv" -match "*'reg_wdata'*"
// every top-level instance is connected by name, unused outputs left open
lint_off -rule PINCONNECTEMPTY
