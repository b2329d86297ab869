TBTOP := $(BUILD)/tbtop
TBTOP_JOBS ?= 2
TBTOP_BENCH := tb/common/ecp5_io_models.sv tb/top/wire_delay.sv tb/top/link_receiver.sv tb/top/link_checker.sv
TBTOP_RTL := $(sort $(wildcard rtl/*/*_pkg.sv)) $(sort $(filter-out %_pkg.sv,$(wildcard rtl/*/*.sv)))
TBTOP_TOP := tb/common/adc_serializer.sv tb/common/rgmii_phy_sender.sv tb/common/rgmii_phy_receiver.sv \
	tb/common/adc_spi_model.sv tb/common/mdio_phy_model.sv tb/common/hyperram_model.sv tb/top/tb_top.sv
TBTOP_VERILATOR := verilator --binary --timing -O2 -j 2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
	-Irtl/io -Irtl/phasor

.PHONY: tbtop-link tbtop-short tbtop-icarus tbtop-full tbtop-corner tbtop-tools tbtop-transient tbtop-link-loss

# receiver and frame checker against the model's link words
$(TBTOP)/link/vectors/link/words.hex: $(MODEL_BUILD)/bin/unit_vectors
	mkdir -p $(TBTOP)/link/vectors
	$(MODEL_BUILD)/bin/unit_vectors link $(TBTOP)/link/vectors

TBTOP_LINK_SRC := $(TBTOP_BENCH) rtl/io/io_link_phy.sv tb/top/tb_link.sv

tbtop-link: $(TBTOP)/link/vectors/link/words.hex
	$(TBTOP_VERILATOR) --top-module tb_link -Mdir $(TBTOP)/link/obj $(TBTOP_LINK_SRC) > $(TBTOP)/link/verilator.log 2>&1 \
	    || { tail -20 $(TBTOP)/link/verilator.log; false; }
	iverilog -g2012 -o $(TBTOP)/link/tb_link.vvp -s tb_link $(TBTOP_LINK_SRC)
	$(PYTHON) tb/top/tbtop.py link --sim verilator --binary $(TBTOP)/link/obj/Vtb_link \
	    --vectors $(TBTOP)/link/vectors/link --out $(TBTOP)/link/verilator
	$(PYTHON) tb/top/tbtop.py link --sim icarus --binary $(TBTOP)/link/tb_link.vvp \
	    --vectors $(TBTOP)/link/vectors/link --out $(TBTOP)/link/icarus

# case generator on the model library
$(TBTOP)/bin/top_case: tb/top/top_case.cpp $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) -O2 -std=c++17 -Wall -Wextra -Imodel/include -o $@ $< $(MODEL_LIB)

tbtop-tools: $(TBTOP)/bin/top_case

# top level
$(TBTOP)/verilator/obj/Vtb_top: $(TBTOP_BENCH) $(TBTOP_TOP) $(TBTOP_RTL) rtl/io/tile_ports.svh
	mkdir -p $(TBTOP)/verilator
	$(TBTOP_VERILATOR) --top-module tb_top -Mdir $(TBTOP)/verilator/obj $(TBTOP_BENCH) $(TBTOP_TOP) $(TBTOP_RTL) \
	    > $(TBTOP)/verilator/build.log 2>&1 || { tail -30 $(TBTOP)/verilator/build.log; false; }

# the PPS cases run on a second of 30,000 ticks
$(TBTOP)/verilator-second/obj/Vtb_top: $(TBTOP_BENCH) $(TBTOP_TOP) $(TBTOP_RTL) rtl/io/tile_ports.svh
	mkdir -p $(TBTOP)/verilator-second
	$(TBTOP_VERILATOR) --top-module tb_top -GTICKS_PER_SECOND=30000 -Mdir $(TBTOP)/verilator-second/obj \
	    $(TBTOP_BENCH) $(TBTOP_TOP) $(TBTOP_RTL) \
	    > $(TBTOP)/verilator-second/build.log 2>&1 || { tail -30 $(TBTOP)/verilator-second/build.log; false; }

$(TBTOP)/icarus/tb_top.vvp: $(TBTOP_BENCH) $(TBTOP_TOP) $(TBTOP_RTL) rtl/io/tile_ports.svh
	mkdir -p $(TBTOP)/icarus
	iverilog -g2012 -Irtl/io -Irtl/phasor -o $@ -s tb_top $(TBTOP_BENCH) $(TBTOP_TOP) $(TBTOP_RTL) \
	    > $(TBTOP)/icarus/build.log 2>&1 || { tail -30 $(TBTOP)/icarus/build.log; false; }

tbtop-short: $(TBTOP)/verilator/obj/Vtb_top $(TBTOP)/bin/top_case
	$(PYTHON) tb/top/tbtop.py short --sim verilator --binary $(TBTOP)/verilator/obj/Vtb_top \
	    --tools $(TBTOP)/bin --out $(TBTOP)/short

# the transient buffer and link loss cases alone, each with its planted runs
tbtop-transient: $(TBTOP)/verilator/obj/Vtb_top $(TBTOP)/bin/top_case
	$(PYTHON) tb/top/tbtop.py transient --sim verilator --binary $(TBTOP)/verilator/obj/Vtb_top \
	    --tools $(TBTOP)/bin --out $(TBTOP)/transient --jobs 2

tbtop-link-loss: $(TBTOP)/verilator/obj/Vtb_top $(TBTOP)/bin/top_case
	$(PYTHON) tb/top/tbtop.py link-loss --sim verilator --binary $(TBTOP)/verilator/obj/Vtb_top \
	    --tools $(TBTOP)/bin --out $(TBTOP)/link-loss --jobs 2

tbtop-icarus: $(TBTOP)/icarus/tb_top.vvp $(TBTOP)/bin/top_case
	$(PYTHON) tb/top/tbtop.py icarus --sim icarus --binary $(TBTOP)/icarus/tb_top.vvp \
	    --tools $(TBTOP)/bin --out $(TBTOP)/icarus/runs

tbtop-full: $(TBTOP)/verilator/obj/Vtb_top $(TBTOP)/verilator-second/obj/Vtb_top $(TBTOP)/bin/top_case
	$(PYTHON) tb/top/tbtop.py full --sim verilator --binary $(TBTOP)/verilator/obj/Vtb_top \
	    --second-binary $(TBTOP)/verilator-second/obj/Vtb_top $(TBTOP_FULL_BINARIES) --tools $(TBTOP)/bin \
	    --out $(TBTOP)/full --jobs $(TBTOP_JOBS)

# the phasor commit and reset cases and the block read rules alone
tbtop-corner: $(TBTOP)/verilator/obj/Vtb_top $(TBTOP)/bin/top_case
	$(PYTHON) tb/top/tbtop.py corner --sim verilator --binary $(TBTOP)/verilator/obj/Vtb_top \
	    --tools $(TBTOP)/bin --out $(TBTOP)/corner --jobs $(TBTOP_JOBS)

CI_TARGETS += tbtop-link tbtop-short
FULL_TARGETS += tbtop-icarus tbtop-full
