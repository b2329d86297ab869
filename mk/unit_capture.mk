UNIT_CAPTURE := $(BUILD)/unit_capture
UNIT_CAPTURE_CASES := tests/cases/unit_capture/cases.hex
UNIT_CAPTURE_SRC := tb/common/ecp5_io_models.sv tb/common/adc_serializer.sv $(sort $(wildcard rtl/io/io_*.sv)) \
    tb/unit/capture/tb_unit_capture.sv
UNIT_CAPTURE_VERILATOR := -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY

CI_TARGETS += unit-capture unit-capture-planted
FULL_TARGETS += unit-capture-icarus

.PHONY: unit-capture unit-capture-verilator unit-capture-icarus unit-capture-planted

# icarus needs several minutes, so the ci target runs verilator alone
unit-capture: unit-capture-verilator
	@grep -E 'passed, ' $(UNIT_CAPTURE)/verilator.log

$(UNIT_CAPTURE)/obj/tb: $(UNIT_CAPTURE_SRC)
	@mkdir -p $(UNIT_CAPTURE)
	verilator --binary --timing -j 2 $(UNIT_CAPTURE_VERILATOR) --top-module tb_unit_capture -Irtl/io \
	    --Mdir $(UNIT_CAPTURE)/obj -o tb $(UNIT_CAPTURE_SRC) \
	    > $(UNIT_CAPTURE)/verilator.build.log 2>&1 || { tail -20 $(UNIT_CAPTURE)/verilator.build.log; exit 1; }

$(UNIT_CAPTURE)/tb.vvp: $(UNIT_CAPTURE_SRC)
	@mkdir -p $(UNIT_CAPTURE)
	iverilog -g2012 -Irtl/io -s tb_unit_capture -o $@ $(UNIT_CAPTURE_SRC) \
	    > $(UNIT_CAPTURE)/icarus.build.log 2>&1 || { tail -20 $(UNIT_CAPTURE)/icarus.build.log; exit 1; }

# a run passes only with a zero exit, a count line with no failure and no error in the log
# $(call UNIT_CAPTURE_RUN,log,command)
define UNIT_CAPTURE_RUN
	$(2) > $(1) 2>&1 || { grep -m 20 -E '^FAIL|rror|passed, ' $(1); echo "unit-capture: $(1) failed" >&2; exit 1; }
	@grep -q -E '^[1-9][0-9]* passed, 0 failed$$' $(1) || { echo "unit-capture: no passing count line in $(1)" >&2; exit 1; }
	@! grep -E '%Error|ERROR|^FAIL' $(1)
	@grep -E '^case ' $(1)
	@echo "$(1): $$(grep -E 'passed, ' $(1))"
endef

unit-capture-verilator: $(UNIT_CAPTURE)/obj/tb $(UNIT_CAPTURE_CASES)
	$(call UNIT_CAPTURE_RUN,$(UNIT_CAPTURE)/verilator.log,timeout 180 $< +cases=$(UNIT_CAPTURE_CASES))

unit-capture-icarus: $(UNIT_CAPTURE)/tb.vvp $(UNIT_CAPTURE_CASES)
	$(call UNIT_CAPTURE_RUN,$(UNIT_CAPTURE)/icarus.log,timeout 1800 vvp -n $< +cases=$(UNIT_CAPTURE_CASES))

# the planted run expects a latency one sample late in the last realignment, which must fail on
# both sides, and link lanes six counts apart instead of five
unit-capture-planted: $(UNIT_CAPTURE)/obj/tb $(UNIT_CAPTURE_CASES)
	@mkdir -p $(UNIT_CAPTURE)/planted
	sed -e '/^0 2149/s/ c$$/ d/' $(UNIT_CAPTURE_CASES) > $(UNIT_CAPTURE)/planted/cases.hex
	@! cmp -s $(UNIT_CAPTURE_CASES) $(UNIT_CAPTURE)/planted/cases.hex || { echo "unit-capture-planted: case file not corrupted" >&2; exit 1; }
	@if timeout 180 $< +cases=$(UNIT_CAPTURE)/planted/cases.hex +link_step=6 > $(UNIT_CAPTURE)/planted/run.log 2>&1; then \
	    echo "unit-capture-planted: the corrupted expectations passed" >&2; exit 1; fi
	@grep -E '^FAIL' $(UNIT_CAPTURE)/planted/run.log
	@grep -q -E '^[1-9][0-9]* passed, 3 failed$$' $(UNIT_CAPTURE)/planted/run.log \
	    || { echo "unit-capture-planted: expected exactly 3 failures" >&2; exit 1; }
	@test $$(grep -c -E '^FAIL check [0-9]+ case 3 latency less base: got 12, expected 13$$' $(UNIT_CAPTURE)/planted/run.log) -eq 2 \
	    || { echo "unit-capture-planted: the latency was not caught on both sides" >&2; exit 1; }
	@grep -q -E '^FAIL check [0-9]+ case [0-9]+ link lane and bit order' $(UNIT_CAPTURE)/planted/run.log \
	    || { echo "unit-capture-planted: the link lane step was not caught" >&2; exit 1; }
	@echo "unit-capture-planted: 1 passed, 0 failed"
