ETH_BUILD := $(BUILD)/eth
ETH_CORE_RTL := rtl/eth/eth_pkg.sv rtl/eth/eth_reset_sync.sv rtl/eth/eth_rx_mac.sv rtl/eth/eth_rx_fifo.sv \
	rtl/eth/eth_rx_parse.sv rtl/eth/eth_arp_table.sv rtl/eth/eth_tx.sv rtl/eth/eth_registers.sv \
	rtl/eth/eth_core.sv
ETH_RTL := $(ETH_CORE_RTL) rtl/eth/eth_rgmii_io.sv rtl/eth/eth_port.sv
ETH_DEV_TB := tb/common/rgmii_phy_sender.sv tb/common/rgmii_phy_receiver.sv tb/eth_dev/tb_eth_dev.sv
ETH_DEV_ARGS := +phy_in=phy_in.hex +phy_out=phy_out.hex +udp_out=udp_rx.hex +regs_out=regs.hex

.PHONY: eth-lint eth-dev eth-dev-icarus eth-dev-verilator eth-synth eth-ooc

eth-lint:
	verilator --lint-only -Wall --top-module eth_port $(ETH_RTL)

eth-dev: eth-dev-icarus eth-dev-verilator

eth-dev-icarus:
	rm -rf $(ETH_BUILD)/dev-icarus
	$(PYTHON) tb/eth_dev/dev_cases.py gen $(ETH_BUILD)/dev-icarus
	iverilog -g2012 -o $(ETH_BUILD)/dev-icarus/tb.vvp -s tb_eth_dev $(ETH_RTL) $(ETH_DEV_TB)
	cd $(ETH_BUILD)/dev-icarus && (vvp -n tb.vvp $(ETH_DEV_ARGS) > sim.log 2>&1 || (tail -5 sim.log; false))
	$(PYTHON) tb/eth_dev/dev_cases.py check $(ETH_BUILD)/dev-icarus

eth-dev-verilator:
	rm -rf $(ETH_BUILD)/dev-verilator
	$(PYTHON) tb/eth_dev/dev_cases.py gen $(ETH_BUILD)/dev-verilator
	verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-INITIALDLY --top-module tb_eth_dev \
		--Mdir $(ETH_BUILD)/dev-verilator/obj -o tb $(ETH_RTL) $(ETH_DEV_TB) > $(ETH_BUILD)/dev-verilator/build.log
	cd $(ETH_BUILD)/dev-verilator && (obj/tb $(ETH_DEV_ARGS) > sim.log 2>&1 || (tail -5 sim.log; false))
	$(PYTHON) tb/eth_dev/dev_cases.py check $(ETH_BUILD)/dev-verilator

# the port with its io primitives, synthesized to check that the device branch elaborates
eth-synth:
	mkdir -p $(ETH_BUILD)/synth
	yosys -q -l $(ETH_BUILD)/synth/eth_port.log -p "read_slang --top eth_port \
		$$(yosys-config --datdir)/ecp5/cells_bb.v $(ETH_RTL); synth_ecp5 -nowidelut -top eth_port; \
		tee -q -o $(ETH_BUILD)/synth/eth_port.stat.txt stat"
	grep -q "IDDRX1F" $(ETH_BUILD)/synth/eth_port.stat.txt
	grep -q "ODDRX1F" $(ETH_BUILD)/synth/eth_port.stat.txt

eth-ooc:
	OOC_FREQ=167 flow/ooc.sh eth_core eth_core $(ETH_BUILD)/ooc $(ETH_CORE_RTL)

LINT_TARGETS += eth-lint
CI_TARGETS += eth-dev eth-synth
FULL_TARGETS += eth-ooc
