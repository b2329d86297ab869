HOST_BUILD := $(BUILD)/host
HOST_MODEL := $(HOST_BUILD)/model
HOST_CHECK := protocol/check_model.sh

TAKEOVER := 's/^  HOSTS: 1;/  HOSTS: 2;/' 's/^  RUNS: 2;/  RUNS: 1;/' 's/^  RESETS: 1;/  RESETS: 0;/'

.PHONY: model model-bad
model:
	$(HOST_CHECK) session_reset protocol/session.m $(HOST_MODEL) pass
	$(HOST_CHECK) session_takeover protocol/session.m $(HOST_MODEL) pass $(TAKEOVER)
	$(HOST_CHECK) pipeline protocol/pipeline.m $(HOST_MODEL) pass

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

FULL_TARGETS += model model-bad

HOST_RTL := rtl/host/sync_bit.sv rtl/host/cdc_reg_source.sv rtl/host/cdc_reg_target.sv \
    rtl/host/host_globals.sv rtl/host/host_bridge.sv rtl/host/host_engine.sv rtl/host/host_port.sv
HOST_CASES := $(sort $(wildcard tests/cases/host/*.in.hex))
HOST_TB := tb/host_dev/host_dev_tb.sv

.PHONY: host-lint host-cases host-dev host-dev-mutant host-ooc
host-lint:
	verilator --lint-only -Wall --top-module host_port $(HOST_RTL)

# the committed cases must match their generator
host-cases:
	rm -rf $(HOST_BUILD)/cases
	mkdir -p $(HOST_BUILD)/cases
	$(PYTHON) scripts/tilehost.py cases $(HOST_BUILD)/cases
	diff -r -q tests/cases/host $(HOST_BUILD)/cases
	test -n "$(HOST_CASES)"

host-dev: host-cases
	mkdir -p $(HOST_BUILD)/iverilog
	iverilog -g2012 -o $(HOST_BUILD)/iverilog/tb $(HOST_RTL) $(HOST_TB) 2> $(HOST_BUILD)/iverilog/build.log \
	    || { cat $(HOST_BUILD)/iverilog/build.log; exit 1; }
	verilator --binary --timing -Wno-fatal --top-module host_dev_tb $(HOST_RTL) $(HOST_TB) \
	    --Mdir $(HOST_BUILD)/verilator -o tb -j 2 > $(HOST_BUILD)/verilator.log 2>&1 \
	    || { tail -20 $(HOST_BUILD)/verilator.log; exit 1; }
	for case in $(HOST_CASES); do \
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
