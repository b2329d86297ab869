NETLIST := $(BUILD)/netlist
NETLIST_LATTICE := $(shell yosys-config --datdir)/lattice
NETLIST_QUIET_CYCLES := 1000
NETLIST_MODELS := tb/prims/dp16kd.sv tb/prims/mult18x18d.sv tb/prims/ecp5_gearing.sv
# the top-level fragment sets the bench sources after this one is read
NETLIST_BENCH = $(sort $(TBTOP_BENCH) tb/common/ecp5_hr_models.sv) $(NETLIST_MODELS) $(TBTOP_TOP)
NETLIST_BENCH_FILES := $(wildcard tb/common/*.sv tb/top/*.sv) $(NETLIST_MODELS)

# The fabric cells come from the two files that cells_sim_ecp5.v includes, because that file
# also declares an empty DP16KD.
NETLIST_JOBS ?= 2
NETLIST_VERILATOR := verilator --binary --timing -O1 -j $(NETLIST_JOBS) --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
	-Werror-MODDUP -Wno-SPECIFYIGN +define+PORTS_ONLY +define+NO_INCLUDES \
	-Irtl/io -Irtl/phasor --top-module tb_top $(NETLIST_LATTICE)/common_sim.vh $(NETLIST_LATTICE)/ccu2c_sim.vh

.PHONY: netlist-smoke netlist-prims netlist-prim-dp16kd netlist-prim-mult netlist-prim-gearing netlist-prim-pll

# the flow's synthesis with the testbench's quiet time, written as Verilog
$(NETLIST)/synth/tile_netlist.v: $(TBTOP_RTL) rtl/io/tile_ports.svh flow/full.sh flow/lut4_blackbox.v scripts/netlist_synth.py
	$(PYTHON) scripts/netlist_synth.py --out $(NETLIST)/synth -G QUIET_CYCLES=$(NETLIST_QUIET_CYCLES)

$(NETLIST)/synth/fault.v: $(NETLIST)/synth/tile_netlist.v scripts/netlist_fault.py
	$(PYTHON) scripts/netlist_fault.py $< $@ > $(NETLIST)/synth/fault.txt
	cat $(NETLIST)/synth/fault.txt

$(NETLIST)/%/obj/Vtb_top: $(NETLIST)/synth/%.v $(NETLIST)/synth/tile_netlist.v $(NETLIST_BENCH_FILES)
	mkdir -p $(NETLIST)/$*
	$(NETLIST_VERILATOR) -Mdir $(NETLIST)/$*/obj $< $(NETLIST)/synth/tile_netlist_top.sv $(NETLIST_BENCH) \
	    > $(NETLIST)/$*/build.log 2>&1 || { tail -30 $(NETLIST)/$*/build.log; false; }

# the short case bit-exact on the netlist, then on the netlist with one LUT entry flipped,
# which must fail on the frames it compares
netlist-smoke: $(NETLIST)/tile_netlist/obj/Vtb_top $(NETLIST)/fault/obj/Vtb_top $(BUILD)/tbtop/bin/top_case
	$(PYTHON) tb/top/tbtop.py netlist --sim verilator --binary $(NETLIST)/tile_netlist/obj/Vtb_top \
	    --tools $(BUILD)/tbtop/bin --out $(NETLIST)/runs/clean --timeout 14400
	! $(PYTHON) tb/top/tbtop.py netlist --sim verilator --binary $(NETLIST)/fault/obj/Vtb_top \
	    --tools $(BUILD)/tbtop/bin --out $(NETLIST)/runs/fault --timeout 14400 > $(NETLIST)/runs/fault.log 2>&1
	cat $(NETLIST)/runs/fault.log
	grep -q -E "^FAIL short" $(NETLIST)/runs/fault.log
	grep -q -E "^    short: errors idle [0-9]+ crc [0-9]+ sync [0-9]+ header [0-9]+ data [1-9]" $(NETLIST)/runs/fault.log \
	    || { echo "netlist-smoke: the planted netlist failed without a payload mismatch"; false; }
	@echo "netlist-smoke: the netlist passes the short case and the planted netlist fails it"

FULL_TARGETS += netlist-smoke

# each model against its documented behaviour, under Verilator
NETLIST_PRIM_VERILATOR := verilator --binary --timing -j 2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style

# $(call NETLIST_PRIM,name,top,sources)
define NETLIST_PRIM
	rm -rf $(NETLIST)/prims/$(1) && mkdir -p $(NETLIST)/prims/$(1)
	$(NETLIST_PRIM_VERILATOR) --top-module $(2) -Mdir $(NETLIST)/prims/$(1)/obj $(3) \
	    > $(NETLIST)/prims/$(1)/build.log 2>&1 || { tail -20 $(NETLIST)/prims/$(1)/build.log; false; }
	$(NETLIST)/prims/$(1)/obj/V$(2) > $(NETLIST)/prims/$(1)/run.log 2>&1 \
	    || { tail -20 $(NETLIST)/prims/$(1)/run.log; echo "$(1): run failed"; false; }
	@grep -q -E "^PASS $(2) [1-9][0-9]* checks$$" $(NETLIST)/prims/$(1)/run.log \
	    || { tail -20 $(NETLIST)/prims/$(1)/run.log; echo "$(1): no PASS line"; false; }
	@grep "^PASS" $(NETLIST)/prims/$(1)/run.log
endef

netlist-prim-dp16kd:
	$(call NETLIST_PRIM,dp16kd,tb_dp16kd,tb/prims/dp16kd.sv tb/prims/tb_dp16kd.sv)

netlist-prim-mult:
	$(call NETLIST_PRIM,mult,tb_mult18x18d,tb/prims/mult18x18d.sv tb/prims/tb_mult18x18d.sv)

netlist-prim-gearing:
	$(call NETLIST_PRIM,gearing,tb_gearing,tb/common/ecp5_io_models.sv tb/common/ecp5_hr_models.sv \
	    tb/prims/ecp5_gearing.sv tb/prims/tb_gearing.sv)

netlist-prim-pll:
	$(call NETLIST_PRIM,pll,tb_pll,tb/common/ecp5_io_models.sv tb/prims/tb_pll.sv)

netlist-prims: netlist-prim-dp16kd netlist-prim-mult netlist-prim-gearing netlist-prim-pll

CI_TARGETS += netlist-prims
