HOST_BUILD := $(BUILD)/host
HOST_MODEL := $(HOST_BUILD)/model
HOST_CHECK := protocol/check_model.sh

TAKEOVER := 's/^  HOSTS: 1;/  HOSTS: 2;/' 's/^  RUNS: 2;/  RUNS: 1;/' 's/^  RESETS: 1;/  RESETS: 0;/'

.PHONY: model model-bad
model:
	$(HOST_CHECK) session_reset protocol/session.m $(HOST_MODEL) pass
	$(HOST_CHECK) session_takeover protocol/session.m $(HOST_MODEL) pass $(TAKEOVER)
	$(HOST_CHECK) pipeline protocol/pipeline.m $(HOST_MODEL) pass
	$(HOST_CHECK) handshake protocol/handshake.m $(HOST_MODEL) pass
	$(HOST_CHECK) handshake_ready protocol/handshake.m $(HOST_MODEL) pass 's/^  READY: false;/  READY: true;/'

model-bad:
	$(HOST_CHECK) bad_last_restart protocol/session.m $(HOST_MODEL) "reply does not belong to its request" \
	    's/^  VARIANT: 0;/  VARIANT: 1;/' 's/^  RESETS: 1;/  RESETS: 0;/'
	$(HOST_CHECK) bad_last_delayed protocol/session.m $(HOST_MODEL) "request executed twice" \
	    's/^  VARIANT: 0;/  VARIANT: 1;/' 's/^  RESETS: 1;/  RESETS: 0;/' 's/^  RUNS: 2;/  RUNS: 1;/'
	$(HOST_CHECK) bad_no_nonce protocol/session.m $(HOST_MODEL) "request executed twice" \
	    's/^  VARIANT: 0;/  VARIANT: 2;/'
	$(HOST_CHECK) bad_no_quiet protocol/session.m $(HOST_MODEL) "request executed twice" \
	    's/^  VARIANT: 0;/  VARIANT: 3;/'
	$(HOST_CHECK) bad_early_decision protocol/pipeline.m $(HOST_MODEL) "request executed twice" \
	    's/^  VARIANT: 0;/  VARIANT: 1;/'
	$(HOST_CHECK) bad_no_tx_wait protocol/pipeline.m $(HOST_MODEL) "reply word taken from another request" \
	    's/^  VARIANT: 0;/  VARIANT: 2;/'
	$(HOST_CHECK) bad_second_reset_cycle protocol/handshake.m $(HOST_MODEL) "access refused with TIMEOUT" \
	    's/^  VARIANT: 0;/  VARIANT: 1;/'
	$(HOST_CHECK) bad_flag_cleared protocol/handshake.m $(HOST_MODEL) "x_ack_ok changes after the access was acknowledged" \
	    's/^  VARIANT: 0;/  VARIANT: 2;/'
	$(HOST_CHECK) bad_no_late_ack protocol/handshake.m $(HOST_MODEL) "every access ends" \
	    's/^  VARIANT: 0;/  VARIANT: 3;/'

FULL_TARGETS += model model-bad

HOST_RTL := rtl/host/sync_bit.sv rtl/host/cdc_reg_source.sv rtl/host/cdc_reg_target.sv \
    rtl/host/host_globals.sv rtl/host/host_bridge.sv rtl/host/host_engine.sv rtl/host/host_port.sv
HOST_CASES := $(sort $(wildcard tests/cases/host/*.in.hex))
HOST_TB := tb/host_dev/host_dev_tb.sv
HOST_RULES := $(addprefix $(HOST_BUILD)/rules/,block_release block_failure block_unaligned)

.PHONY: host-lint host-cases host-rule-cases host-dev host-dev-mutant host-ooc
host-lint:
	verilator --lint-only -Wall --top-module host_port $(HOST_RTL)

# the committed cases must match their generator
host-cases:
	rm -rf $(HOST_BUILD)/cases
	mkdir -p $(HOST_BUILD)/cases
	$(PYTHON) scripts/tilehost.py cases $(HOST_BUILD)/cases
	diff -r -q tests/cases/host $(HOST_BUILD)/cases
	test -n "$(HOST_CASES)"

# the block read cases are generated into the build folder on every run
host-rule-cases:
	rm -rf $(HOST_BUILD)/rules
	$(PYTHON) tests/cases/host_rules/host_rules.py $(HOST_BUILD)/rules

host-dev: host-cases host-rule-cases
	mkdir -p $(HOST_BUILD)/iverilog
	iverilog -g2012 -o $(HOST_BUILD)/iverilog/tb $(HOST_RTL) $(HOST_TB) 2> $(HOST_BUILD)/iverilog/build.log \
	    || { cat $(HOST_BUILD)/iverilog/build.log; exit 1; }
	verilator --binary --timing -Wno-fatal --top-module host_dev_tb $(HOST_RTL) $(HOST_TB) \
	    --Mdir $(HOST_BUILD)/verilator -o tb -j 2 > $(HOST_BUILD)/verilator.log 2>&1 \
	    || { tail -20 $(HOST_BUILD)/verilator.log; exit 1; }
	for case in $(HOST_CASES) $(addsuffix .in.hex,$(HOST_RULES)); do \
	    for sim in "vvp -n $(HOST_BUILD)/iverilog/tb" "$(HOST_BUILD)/verilator/tb"; do \
	        timeout 300 $$sim +in=$$case +out=$${case%.in.hex}.out.hex > $(HOST_BUILD)/run.log 2>&1; \
	        grep -q "^PASS" $(HOST_BUILD)/run.log || { grep -E "ERROR|FAIL" $(HOST_BUILD)/run.log | head; \
	            echo "host-dev: $$case failed under $$sim"; exit 1; }; \
	        grep "^PASS" $(HOST_BUILD)/run.log; \
	    done; \
	done

# an engine that matches sessions on the open count alone must fail the reset case
host-dev-mutant:
	mkdir -p $(HOST_BUILD)/mutant
	sed 's/match_nonce  <= session_active \&\& e_nonce == session_nonce;/match_nonce  <= session_active;/' \
	    rtl/host/host_engine.sv > $(HOST_BUILD)/mutant/host_engine.sv
	! cmp -s rtl/host/host_engine.sv $(HOST_BUILD)/mutant/host_engine.sv
	iverilog -g2012 -o $(HOST_BUILD)/mutant/tb $(filter-out rtl/host/host_engine.sv,$(HOST_RTL)) \
	    $(HOST_BUILD)/mutant/host_engine.sv $(HOST_TB) 2> /dev/null
	timeout 300 vvp -n $(HOST_BUILD)/mutant/tb +in=tests/cases/host/reset_open_copy.in.hex \
	    +out=tests/cases/host/reset_open_copy.out.hex > $(HOST_BUILD)/mutant/run.log 2>&1
	grep -q "^FAIL" $(HOST_BUILD)/mutant/run.log
	@echo "host-dev-mutant: the reset case caught the count-only session match"

host-ooc:
	OOC_FREQ=167 flow/ooc.sh host_port host_port $(HOST_BUILD)/ooc $(HOST_RTL)

LINT_TARGETS += host-lint
CI_TARGETS += host-dev host-dev-mutant
FULL_TARGETS += host-ooc

# cycles per operation against the access times of the protocol chapter, at the clk_dp read
# latency of host_port, at the one that the top level sets, and with the slowest clk_hr answer
# that the transient buffer chapter allows
HOST_DP_LATENCY := $(shell sed -n 's/.*parameter int DP_READ_LATENCY *= *\([0-9][0-9]*\).*/\1/p' rtl/host/host_port.sv)
HOST_TOP_LATENCY := $(shell sed -n 's/.*\.DP_READ_LATENCY(\([0-9][0-9]*\)).*/\1/p' rtl/top/tile_top.sv)
HOST_HR_SLOWEST := 96
HOST_TIMING_RUNS := $(foreach latency,$(sort $(HOST_DP_LATENCY) $(HOST_TOP_LATENCY)),$(latency),1) \
    $(HOST_DP_LATENCY),$(HOST_HR_SLOWEST)

.PHONY: host-timing
host-timing:
	test -n "$(HOST_DP_LATENCY)"
	mkdir -p $(HOST_BUILD)/timing
	for run in $(HOST_TIMING_RUNS); do \
	    latency=$${run%,*}; answer=$${run#*,}; \
	    iverilog -g2012 -Phost_timing_tb.DP_LATENCY=$$latency -Phost_timing_tb.HR_ANSWER=$$answer \
	        -o $(HOST_BUILD)/timing/tb $(HOST_RTL) tb/host_dev/host_timing_tb.sv 2> $(HOST_BUILD)/timing/build.log \
	        || { cat $(HOST_BUILD)/timing/build.log; exit 1; }; \
	    timeout 300 vvp -n $(HOST_BUILD)/timing/tb > $(HOST_BUILD)/timing/run.log 2>&1 \
	        || { cat $(HOST_BUILD)/timing/run.log; exit 1; }; \
	    echo "DP_READ_LATENCY $$latency, clk_hr answer after $$answer"; \
	    grep -E "cycles per operation|ERROR" $(HOST_BUILD)/timing/run.log; \
	    grep -q "^PASS host timing" $(HOST_BUILD)/timing/run.log || exit 1; \
	done

CI_TARGETS += host-timing
