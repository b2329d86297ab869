UNIT_CTL := $(BUILD)/unit_ctl

UNIT_CTL_PHASOR_SRC := tb/unit/phasor/tb_unit_phasor.sv rtl/common/mult18x18.sv rtl/phasor/phasor_lane.sv \
    rtl/phasor/phasor_seed.sv rtl/phasor/phasor_poly_ram.sv rtl/phasor/phasor_eval.sv rtl/phasor/phasor_sched.sv \
    rtl/phasor/phasor_gen.sv
UNIT_CTL_TIMEBASE_SRC := tb/unit/timebase/tb_unit_timebase.sv rtl/timebase/timebase.sv
UNIT_CTL_ETH_SRC := rtl/eth/eth_pkg.sv rtl/eth/eth_reset_sync.sv rtl/eth/eth_rx_mac.sv rtl/eth/eth_rx_fifo.sv \
    rtl/eth/eth_rx_parse.sv rtl/eth/eth_arp_table.sv rtl/eth/eth_tx.sv rtl/eth/eth_registers.sv rtl/eth/eth_core.sv \
    rtl/eth/eth_rgmii_io.sv rtl/eth/eth_port.sv tb/common/rgmii_phy_sender.sv tb/unit/eth/tb_unit_eth.sv

# the latency is read from the phasor generator chapter, and the unit refuses to elaborate with another
UNIT_CTL_PHASOR_LATENCY := $(shell sed -n 's/.*``PHASOR_LATENCY`` is \([0-9][0-9]*\),.*/\1/p' doc/phasor.rst)
UNIT_CTL_FLAGS_PHASOR := -Irtl/phasor -GLATENCY=$(UNIT_CTL_PHASOR_LATENCY)
UNIT_CTL_FLAGS_TIMEBASE :=
UNIT_CTL_FLAGS_ETH := --timescale 1ns/1ps

CI_TARGETS += unit-ctl unit-ctl-planted unit-ctl-timebase-release

.PHONY: unit-ctl unit-ctl-phasor unit-ctl-timebase unit-ctl-eth unit-ctl-planted unit-ctl-timebase-release

unit-ctl: unit-ctl-phasor unit-ctl-timebase unit-ctl-eth
	@echo "unit-ctl: phasor generator, timebase and Ethernet port passed in Verilator and Icarus"

# vector sets
$(UNIT_CTL)/bin/phasor_cases: tests/cases/unit_ctl/phasor_cases.cpp $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) -O2 -std=c++17 -Wall -Wextra -Imodel/include -o $@ $< $(MODEL_LIB)

$(UNIT_CTL)/phasor/cases/done: $(UNIT_CTL)/bin/phasor_cases
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$< $(dir $@) > $(UNIT_CTL)/phasor/cases.log
	touch $@

# re-arms that abort the short pass of a commit, and short clk_dp resets while seeds are pushed
$(UNIT_CTL)/bin/phasor_rules: tests/cases/unit_ctl/phasor_rules.cpp $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) -O2 -std=c++17 -Wall -Wextra -Imodel/include -o $@ $< $(MODEL_LIB)

$(UNIT_CTL)/phasor/rules/done: $(UNIT_CTL)/bin/phasor_rules
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$< $(dir $@) > $(UNIT_CTL)/phasor/rules.log
	touch $@

$(UNIT_CTL)/timebase/cases/done: tests/cases/unit_ctl/timebase_cases.py
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(PYTHON) $< $(dir $@) > $(UNIT_CTL)/timebase/cases.log
	touch $@

$(UNIT_CTL)/timebase/release/done: tests/cases/unit_ctl/timebase_cases.py
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(PYTHON) $< $(dir $@) --release-cycles 3 > $(UNIT_CTL)/timebase/release.log
	touch $@

$(UNIT_CTL)/eth/cases/done: tests/cases/unit_ctl/eth_cases.py scripts/ethframes.py
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	$(PYTHON) $< $(dir $@) > $(UNIT_CTL)/eth/cases.log
	touch $@

# one binary per testbench and simulator
$(UNIT_CTL)/%/obj/tb:
	@test -n "$(UNIT_CTL_PHASOR_LATENCY)" || { echo "unit-ctl: no PHASOR_LATENCY in doc/phasor.rst" >&2; exit 1; }
	@mkdir -p $(UNIT_CTL)/$*
	verilator --binary --timing -j 2 -Wno-fatal -Wno-INITIALDLY $(UNIT_CTL_FLAGS_$(shell echo $* | tr a-z A-Z)) \
	    --top-module tb_unit_$* --Mdir $(UNIT_CTL)/$*/obj -o tb $(UNIT_CTL_$(shell echo $* | tr a-z A-Z)_SRC) \
	    > $(UNIT_CTL)/$*/verilator.build.log 2>&1 || { tail -20 $(UNIT_CTL)/$*/verilator.build.log; exit 1; }
	@! grep -A 2 -E '%Warning-USERERROR|%Error' $(UNIT_CTL)/$*/verilator.build.log || { rm -f $@; exit 1; }

$(UNIT_CTL)/%/tb.vvp:
	@test -n "$(UNIT_CTL_PHASOR_LATENCY)" || { echo "unit-ctl: no PHASOR_LATENCY in doc/phasor.rst" >&2; exit 1; }
	@mkdir -p $(UNIT_CTL)/$*
	iverilog -g2012 $(subst -G,-Ptb_unit_$*.,$(filter -I% -G%,$(UNIT_CTL_FLAGS_$(shell echo $* | tr a-z A-Z)))) \
	    -o $@ -s tb_unit_$* \
	    $(UNIT_CTL_$(shell echo $* | tr a-z A-Z)_SRC) > $(UNIT_CTL)/$*/icarus.build.log 2>&1 \
	    || { tail -20 $(UNIT_CTL)/$*/icarus.build.log; exit 1; }

$(UNIT_CTL)/phasor/obj/tb $(UNIT_CTL)/phasor/tb.vvp: $(UNIT_CTL_PHASOR_SRC) rtl/phasor/phasor_tables.svh doc/phasor.rst
$(UNIT_CTL)/timebase/obj/tb $(UNIT_CTL)/timebase/tb.vvp: $(UNIT_CTL_TIMEBASE_SRC)
$(UNIT_CTL)/eth/obj/tb $(UNIT_CTL)/eth/tb.vvp: $(UNIT_CTL_ETH_SRC)

# A run passes on a zero exit status, its own count line with no failure, and no error line,
# because Icarus prints the units' $error checks (the phasor seed-drop assertion among them)
# and carries on.
# $(call UNIT_CTL_RUN,log,command)
define UNIT_CTL_RUN
	$(2) > $(1) 2>&1 || { grep -m 10 -E 'FAIL|rror|passed' $(1); echo "unit-ctl: $(1) failed" >&2; exit 1; }
	@grep -q -E '^[1-9][0-9]* passed, 0 failed$$' $(1) || { echo "unit-ctl: no passing count line in $(1)" >&2; exit 1; }
	@! grep -E '%Error|ERROR|^FAIL|seed request dropped' $(1)
	@echo "$(1): $$(grep -E 'passed, ' $(1))"
endef

UNIT_CTL_VERILATOR = $(UNIT_CTL)/$(1)/obj/tb
UNIT_CTL_ICARUS = vvp -n $(UNIT_CTL)/$(1)/tb.vvp

# the rule sets take about 480,000 cycles, three minutes in Icarus, so they run in Verilator alone
unit-ctl-phasor: $(UNIT_CTL)/phasor/cases/done $(UNIT_CTL)/phasor/rules/done $(UNIT_CTL)/phasor/obj/tb \
    $(UNIT_CTL)/phasor/tb.vvp
	$(call UNIT_CTL_RUN,$(UNIT_CTL)/phasor/verilator.log,$(call UNIT_CTL_VERILATOR,phasor) +dir=$(UNIT_CTL)/phasor/cases)
	$(call UNIT_CTL_RUN,$(UNIT_CTL)/phasor/icarus.log,$(call UNIT_CTL_ICARUS,phasor) +dir=$(UNIT_CTL)/phasor/cases)
	$(call UNIT_CTL_RUN,$(UNIT_CTL)/phasor/abort.log,$(call UNIT_CTL_VERILATOR,phasor) +dir=$(UNIT_CTL)/phasor/rules/abort)
	$(call UNIT_CTL_RUN,$(UNIT_CTL)/phasor/reset.log,$(call UNIT_CTL_VERILATOR,phasor) +dir=$(UNIT_CTL)/phasor/rules/reset)

unit-ctl-timebase: $(UNIT_CTL)/timebase/cases/done $(UNIT_CTL)/timebase/obj/tb $(UNIT_CTL)/timebase/tb.vvp
	$(call UNIT_CTL_RUN,$(UNIT_CTL)/timebase/verilator.log,$(call UNIT_CTL_VERILATOR,timebase) +dir=$(UNIT_CTL)/timebase/cases)
	$(call UNIT_CTL_RUN,$(UNIT_CTL)/timebase/icarus.log,$(call UNIT_CTL_ICARUS,timebase) +dir=$(UNIT_CTL)/timebase/cases)

unit-ctl-eth: $(UNIT_CTL)/eth/cases/done $(UNIT_CTL)/eth/obj/tb $(UNIT_CTL)/eth/tb.vvp
	$(call UNIT_CTL_RUN,$(UNIT_CTL)/eth/verilator.log,$(call UNIT_CTL_VERILATOR,eth) +dir=$(UNIT_CTL)/eth/cases \
	    +phy_in=$(UNIT_CTL)/eth/cases/phy_in.hex)
	$(call UNIT_CTL_RUN,$(UNIT_CTL)/eth/icarus.log,$(call UNIT_CTL_ICARUS,eth) +dir=$(UNIT_CTL)/eth/cases \
	    +phy_in=$(UNIT_CTL)/eth/cases/phy_in.hex)

# the reset of the fourth run ends three cycles before a tick
unit-ctl-timebase-release: $(UNIT_CTL)/timebase/release/done $(UNIT_CTL)/timebase/obj/tb
	$(call UNIT_CTL_RUN,$(UNIT_CTL)/timebase/release.run.log,$(call UNIT_CTL_VERILATOR,timebase) \
	    +dir=$(UNIT_CTL)/timebase/release)

# one expected word of a copied set has its lowest bit flipped, and the testbench must fail
# $(call UNIT_CTL_PLANT,unit,file,line,field,arguments)
define UNIT_CTL_PLANT
	rm -rf $(UNIT_CTL)/planted/$(1) && mkdir -p $(UNIT_CTL)/planted && cp -r $(UNIT_CTL)/$(1)/cases $(UNIT_CTL)/planted/$(1)
	$(PYTHON) tests/cases/unit/plant.py $(UNIT_CTL)/planted/$(1)/$(2) $(3) $(4)
	@if $(UNIT_CTL)/$(1)/obj/tb +dir=$(UNIT_CTL)/planted/$(1) $(5) > $(UNIT_CTL)/planted/$(1).log 2>&1; then \
	    echo "unit-ctl-planted: $(1) passed on a corrupted $(2)" >&2; exit 1; fi
	@grep -q -E '^[0-9]+ passed, [1-9][0-9]* failed$$' $(UNIT_CTL)/planted/$(1).log \
	    || { echo "unit-ctl-planted: $(1) did not report the failure" >&2; exit 1; }
	@echo "unit-ctl-planted: $(1) caught $(2) line $(3): $$(grep -m 1 '^FAIL' $(UNIT_CTL)/planted/$(1).log)"
endef

unit-ctl-planted: $(foreach u,phasor timebase eth,$(UNIT_CTL)/$(u)/cases/done $(UNIT_CTL)/$(u)/obj/tb)
	$(call UNIT_CTL_PLANT,phasor,weights.hex,30001,1,)
	@mkdir -p $(UNIT_CTL)/planted
	@if $(UNIT_CTL)/phasor/obj/tb +dir=$(UNIT_CTL)/phasor/cases +drop_step=200 > $(UNIT_CTL)/planted/phasor-drop.log 2>&1; \
	    then echo "unit-ctl-planted: phasor passed with a step push dropped" >&2; exit 1; fi
	@grep -q "seed request dropped, lane" $(UNIT_CTL)/planted/phasor-drop.log \
	    || { echo "unit-ctl-planted: the dropped step push was not reported" >&2; exit 1; }
	@echo "unit-ctl-planted: phasor caught a dropped step push: $$(grep -m 1 -o 'seed request dropped.*' $(UNIT_CTL)/planted/phasor-drop.log)"
	$(call UNIT_CTL_PLANT,timebase,expected.hex,30001,1,)
	$(call UNIT_CTL_PLANT,eth,frames.hex,110,1,+phy_in=$(UNIT_CTL)/planted/eth/phy_in.hex)
	@echo "unit-ctl-planted: every testbench failed on its corrupted expected file"
