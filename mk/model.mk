MODEL_BUILD := $(BUILD)/model
MODEL_CXX ?= g++
MODEL_CXXFLAGS := -O2 -std=c++17 -Wall -Wextra -MMD -MP -Imodel/include \
    -DLUMUT_TABLE_DIR='"$(CURDIR)/rtl/tables"'
MODEL_JOBS ?= 2

# the phasor generator source belongs with the model, a stand-in can be named here
MODEL_PHASOR ?= model/src/phasor.cpp

MODEL_LIB_SRC := $(filter-out model/src/phasor.cpp,$(wildcard model/src/*.cpp)) $(MODEL_PHASOR)
MODEL_LIB_OBJ := $(patsubst %.cpp,$(MODEL_BUILD)/obj/%.o,$(MODEL_LIB_SRC))
MODEL_LIB := $(MODEL_BUILD)/liblumut.a

MODEL_TOOLS := $(patsubst model/tools/%.cpp,$(MODEL_BUILD)/bin/%,$(wildcard model/tools/*.cpp))
MODEL_LONG := $(patsubst model/long/%.cpp,$(MODEL_BUILD)/bin/%,$(wildcard model/long/*.cpp))
MODEL_TEST := $(MODEL_BUILD)/bin/model_test

.PHONY: model-build model-test model-test-break model-tables model-tables-check \
    model-vectors model-long model-coherence model-correlation

$(MODEL_PHASOR):
	@echo "model: phasor generator source $@ is missing" >&2; exit 1

$(MODEL_BUILD)/obj/%.o: %.cpp
	@mkdir -p $(dir $@)
	$(MODEL_CXX) $(MODEL_CXXFLAGS) -c $< -o $@

$(MODEL_LIB): $(MODEL_LIB_OBJ)
	@mkdir -p $(dir $@)
	rm -f $@
	ar rcs $@ $^

$(MODEL_BUILD)/bin/%: $(MODEL_BUILD)/obj/model/tools/%.o $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) -o $@ $^

$(MODEL_BUILD)/bin/%: $(MODEL_BUILD)/obj/model/long/%.o $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) -o $@ $^ -lpthread

$(MODEL_TEST): $(MODEL_BUILD)/obj/model/tests/model_test.o $(MODEL_LIB)
	@mkdir -p $(dir $@)
	$(MODEL_CXX) -o $@ $^

.PRECIOUS: $(MODEL_BUILD)/obj/%.o

-include $(shell find $(MODEL_BUILD)/obj -name '*.d' 2>/dev/null)

model-build: $(MODEL_TEST) $(MODEL_TOOLS) $(MODEL_LONG)

# tables
MODEL_TABLES ?= rtl/tables

model-tables:
	$(PYTHON) scripts/gen_pfb_coeffs.py rtl/tables/pfb_coeffs.hex
	$(PYTHON) scripts/gen_fft_twiddles.py rtl/tables/fft_twiddles.hex

model-tables-check:
	@mkdir -p $(MODEL_BUILD)/tables
	$(PYTHON) scripts/gen_pfb_coeffs.py $(MODEL_BUILD)/tables/pfb_coeffs.hex
	$(PYTHON) scripts/gen_fft_twiddles.py $(MODEL_BUILD)/tables/fft_twiddles.hex
	cmp $(MODEL_BUILD)/tables/pfb_coeffs.hex $(MODEL_TABLES)/pfb_coeffs.hex
	cmp $(MODEL_BUILD)/tables/fft_twiddles.hex $(MODEL_TABLES)/fft_twiddles.hex
	@echo "model-tables-check: committed tables match their generators"

# unit tests, and every test once more against a corrupted reference
model-test: $(MODEL_TEST)
	$(MODEL_TEST)

model-test-break: $(MODEL_TEST)
	@set -e; names=$$($(MODEL_TEST) --list); test -n "$$names"; \
	for name in $$names; do \
	    if $(MODEL_TEST) --only $$name --break $$name > $(MODEL_BUILD)/break-$$name.log 2>&1; then \
	        echo "model-test-break: $$name passed against a corrupted reference" >&2; exit 1; \
	    fi; \
	    grep -q "^FAIL $$name" $(MODEL_BUILD)/break-$$name.log || { echo "model-test-break: $$name did not report" >&2; exit 1; }; \
	    echo "model-test-break: $$name fails as expected"; \
	done

# unit testbench vectors
MODEL_VECTORS := $(MODEL_BUILD)/vectors

model-vectors: $(MODEL_TOOLS)
	@mkdir -p $(MODEL_VECTORS)
	$(MODEL_BUILD)/bin/unit_vectors all $(MODEL_VECTORS)
	$(MODEL_BUILD)/bin/top_vectors tests/cases/model/top_smoke.cfg $(MODEL_VECTORS)/top
	$(MODEL_BUILD)/bin/stimgen tests/cases/model/top_smoke.cfg 0 4096 $(MODEL_VECTORS)/adc_epoch.hex

CI_TARGETS += model-tables-check model-test model-test-break model-vectors

# long runs
model-coherence: $(MODEL_BUILD)/bin/coherence
	$(MODEL_BUILD)/bin/coherence --jobs $(MODEL_JOBS) --record runs/model-coherence.md --phasor $(MODEL_PHASOR)

model-correlation: $(MODEL_BUILD)/bin/correlation
	$(MODEL_BUILD)/bin/correlation --jobs $(MODEL_JOBS) --record runs/model-correlation.md --phasor $(MODEL_PHASOR)

model-long: model-test model-coherence model-correlation

FULL_TARGETS += model-long
