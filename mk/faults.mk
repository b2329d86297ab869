.PHONY: faults faults-break

# every active row of the fault table must be caught by its check
faults:
	$(PYTHON) scripts/faults.py run --work $(BUILD)/faults

# a fault planted where its named check cannot see it must be reported as missed
faults-break:
	! $(PYTHON) scripts/faults.py run --table tests/cases/faults/unchecked.tsv --work $(BUILD)/faults-break \
		> $(BUILD)/faults-break.log 2>&1
	grep -q "MISSED by io-pins" $(BUILD)/faults-break.log
	@echo "faults-break: an unchecked fault is reported as missed"

CI_TARGETS += faults faults-break
