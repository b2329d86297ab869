.PHONY: top-lint

TOP_CELLS := $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v

top-lint:
	test -f $(TOP_CELLS)
	verilator --lint-only -Wall --top-module tile_top -Irtl/io -Irtl/phasor \
		rtl/top/top_lint.vlt rtl/io/io_lint.vlt $(TOP_CELLS) $(sort $(shell find rtl -name '*.sv'))

LINT_TARGETS += top-lint
