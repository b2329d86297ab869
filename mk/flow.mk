.PHONY: synth pack pnr pnr-seeds bitstream pnr-summary-check

PNR_SEED ?= 2
PNR_SEEDS ?= 1 2 3 4

synth:
	BUILD=$(BUILD) flow/full.sh synth

pack:
	BUILD=$(BUILD) flow/full.sh pack

pnr:
	BUILD=$(BUILD) flow/full.sh pnr $(PNR_SEED)
	$(PYTHON) flow/pnr_summary.py $(BUILD)/full/seed$(PNR_SEED)

# seeds side by side, nextpnr uses one core
pnr-seeds: synth
	for seed in $(PNR_SEEDS); do BUILD=$(BUILD) flow/full.sh pnr $$seed & done; wait
	$(PYTHON) flow/pnr_summary.py $(foreach s,$(PNR_SEEDS),$(BUILD)/full/seed$(s))

# synthesis, place and route of the committed seed and ecppack, from a clean checkout
bitstream: pnr
	BUILD=$(BUILD) flow/full.sh bit $(PNR_SEED)

CI_TARGETS += synth pack
FULL_TARGETS += pnr-seeds bitstream

# the run summary must reject a crossing beyond its bound, a log without Fmax and a tick sample off its window
pnr-summary-check:
	! $(PYTHON) flow/pnr_summary.py tests/cases/pnr/bad_crossing > $(BUILD)/pnr-summary-bad.log 2>&1
	grep -q "BEYOND the bound" $(BUILD)/pnr-summary-bad.log
	! $(PYTHON) flow/pnr_summary.py tests/cases/pnr/no_fmax > $(BUILD)/pnr-summary-nofmax.log 2>&1
	grep -q "no Fmax section" $(BUILD)/pnr-summary-nofmax.log
	! $(PYTHON) flow/pnr_summary.py tests/cases/pnr/bad_tick > $(BUILD)/pnr-summary-tick.log 2>&1
	grep -q "OUTSIDE the window" $(BUILD)/pnr-summary-tick.log
	@echo "pnr-summary-check: a crossing beyond its bound, a missing Fmax section and a station clock sample outside its window fail"

CI_TARGETS += pnr-summary-check

# what nextpnr reports for hold on a delayed clock, a late launch must fail
.PHONY: hold-probe
hold-probe:
	flow/hold_probe.sh $(BUILD)/hold-probe

CI_TARGETS += hold-probe
