PHASOR_OUT := $(BUILD)/phasor
PHASOR_BIN := $(PHASOR_OUT)/bin
PHASOR_DEV := $(PHASOR_OUT)/dev
PHASOR_CXX := g++ -O2 -std=c++17 -Wall -Wextra -pthread -Imodel/include

PHASOR_SRC := rtl/common/mult18x18.sv rtl/phasor/phasor_lane.sv rtl/phasor/phasor_seed.sv \
    rtl/phasor/phasor_poly_ram.sv rtl/phasor/phasor_eval.sv rtl/phasor/phasor_sched.sv rtl/phasor/phasor_gen.sv
PHASOR_DEV_TB := tb/phasor_dev/tb_phasor_dev.sv

CI_TARGETS += phasor-tables-check phasor-model-test phasor-model-test-break phasor-dev phasor-dev-break \
    phasor-dev-drop phasor-dev-icarus
LINT_TARGETS += phasor-lint
FULL_TARGETS += phasor-sweep phasor-ooc

.PHONY: phasor-lint phasor-tables phasor-tables-check phasor-model-test phasor-model-test-break \
    phasor-dev phasor-dev-break phasor-dev-drop phasor-dev-icarus phasor-sweep phasor-ooc

$(PHASOR_BIN)/phasor_%: model/tools/phasor_%.cpp model/src/phasor.cpp model/include/lumut/phasor.hpp model/include/lumut/fixed.hpp
	mkdir -p $(PHASOR_BIN)
	$(PHASOR_CXX) model/src/phasor.cpp $< -o $@

# The top-level phasor rule cases take their frames from this generator. It is built beside the
# case generator, which every suite target and the coverage build make, and this fragment is read
# before the one that names that folder.
$(BUILD)/tbtop/bin/phasor_rules_case: tests/cases/top/phasor_rules_case.cpp $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) -O2 -std=c++17 -Wall -Wextra -Imodel/include -o $@ $< $(MODEL_LIB)

$(BUILD)/tbtop/bin/top_case: | $(BUILD)/tbtop/bin/phasor_rules_case

phasor-lint:
	verilator --lint-only -Wall -Irtl/phasor --top-module phasor_gen $(PHASOR_SRC)

# the sine and cubic tables of the seed unit come from the model
phasor-tables: $(PHASOR_BIN)/phasor_tables
	$(PHASOR_BIN)/phasor_tables rtl/phasor/phasor_tables.svh

phasor-tables-check: $(PHASOR_BIN)/phasor_tables
	$(PHASOR_BIN)/phasor_tables $(PHASOR_OUT)/phasor_tables.svh
	cmp $(PHASOR_OUT)/phasor_tables.svh rtl/phasor/phasor_tables.svh
	@echo "phasor-tables-check: committed tables match the model"

# recursion error, short run
phasor-model-test: $(PHASOR_BIN)/phasor_sweep
	$(PHASOR_BIN)/phasor_sweep | tee $(PHASOR_OUT)/model-test.log
	grep -q "^5 passed, 0 failed$$" $(PHASOR_OUT)/model-test.log

# the same check with a reseed interval of 40 must fail
phasor-model-test-break: $(PHASOR_BIN)/phasor_sweep
	! $(PHASOR_BIN)/phasor_sweep --reseed 40 > $(PHASOR_OUT)/model-test-break.log
	grep -q "^FAIL state" $(PHASOR_OUT)/model-test-break.log
	grep -q "^FAIL bound" $(PHASOR_OUT)/model-test-break.log
	@echo "phasor-model-test-break: the sweep fails with R = 40 as expected"

# development check of the RTL against the model, not the unit testbench
define phasor_dev_run
	mkdir -p $(1)
	$(PHASOR_BIN)/phasor_vectors $(1) $(2)
	verilator --binary --timing -Wno-fatal -Wno-lint -j 2 -Irtl/phasor --top-module tb_phasor_dev \
	    -GDIR='"$(1)"' -Mdir $(1)/obj $(PHASOR_DEV_TB) $(PHASOR_SRC) > $(1)/verilator.build.log
endef

phasor-dev: $(PHASOR_BIN)/phasor_vectors
	$(call phasor_dev_run,$(PHASOR_DEV))
	$(PHASOR_DEV)/obj/Vtb_phasor_dev > $(PHASOR_DEV)/run.log 2>&1 || { tail -20 $(PHASOR_DEV)/run.log; false; }
	! grep -i -E "error|assert|mismatch" $(PHASOR_DEV)/run.log
	grep "^phasor dev" $(PHASOR_DEV)/run.log
	grep -q "^PASS$$" $(PHASOR_DEV)/run.log

phasor-dev-break: $(PHASOR_BIN)/phasor_vectors
	$(call phasor_dev_run,$(PHASOR_DEV)-break,--break)
	$(PHASOR_DEV)-break/obj/Vtb_phasor_dev > $(PHASOR_DEV)-break/run.log 2>&1 || { tail -20 $(PHASOR_DEV)-break/run.log; false; }
	grep -q "weights 196607 passed, 1 failed" $(PHASOR_DEV)-break/run.log
	grep -q "^FAIL$$" $(PHASOR_DEV)-break/run.log
	@echo "phasor-dev-break: one corrupted weight is caught"

# reads three and a half spectra behind the evaluations, the assertion must fire
phasor-dev-drop: $(PHASOR_BIN)/phasor_vectors
	$(call phasor_dev_run,$(PHASOR_DEV)-drop,--late)
	! $(PHASOR_DEV)-drop/obj/Vtb_phasor_dev > $(PHASOR_DEV)-drop/run.log 2>&1
	grep -q "seed request dropped" $(PHASOR_DEV)-drop/run.log
	@echo "phasor-dev-drop: the assertion catches an overwritten history"

phasor-dev-icarus: $(PHASOR_BIN)/phasor_vectors
	mkdir -p $(PHASOR_DEV)-icarus
	$(PHASOR_BIN)/phasor_vectors $(PHASOR_DEV)-icarus
	iverilog -g2012 -Irtl/phasor -o $(PHASOR_DEV)-icarus/tb.vvp -s tb_phasor_dev \
	    -Ptb_phasor_dev.DIR='"$(PHASOR_DEV)-icarus"' $(PHASOR_DEV_TB) $(PHASOR_SRC)
	vvp -n $(PHASOR_DEV)-icarus/tb.vvp > $(PHASOR_DEV)-icarus/run.log 2>&1 || { tail -20 $(PHASOR_DEV)-icarus/run.log; false; }
	! grep -i -E "error|assert|mismatch" $(PHASOR_DEV)-icarus/run.log
	grep "^phasor dev" $(PHASOR_DEV)-icarus/run.log
	grep -q "^PASS$$" $(PHASOR_DEV)-icarus/run.log

# full sweep, recorded
phasor-sweep: $(PHASOR_BIN)/phasor_sweep
	$(PHASOR_BIN)/phasor_sweep --full --jobs 2 --record runs/phasor-sweep.md

# out-of-context timing at 160 MHz, the multiplier primitive comes from the yosys blackbox file
PHASOR_CELLS = $(shell yosys-config --datdir)/lattice/cells_bb_ecp5.v

phasor-ooc:
	test -f $(PHASOR_CELLS)
	OOC_SLANG_ARGS="-I rtl/phasor" flow/ooc.sh phasor phasor_gen $(PHASOR_OUT)/ooc $(PHASOR_CELLS) $(PHASOR_SRC)
