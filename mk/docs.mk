# needs docutils for python3 (apt package python3-docutils)
DOCS_OUT := $(BUILD)/spec

CI_TARGETS += docs-check docs-check-break

.PHONY: docs-check docs-check-break

docs-check:
	mkdir -p $(DOCS_OUT)
	$(PYTHON) scripts/docs_check.py --folder doc > $(DOCS_OUT)/docs-check.log 2>&1 || { cat $(DOCS_OUT)/docs-check.log; exit 1; }
	tail -n 1 $(DOCS_OUT)/docs-check.log

# the checker must reject a chapter with a broken table and an open literal
docs-check-break:
	mkdir -p $(DOCS_OUT)
	if $(PYTHON) scripts/docs_check.py --no-index tests/cases/docs/broken_table.rst > $(DOCS_OUT)/docs-check-break.log 2>&1; then \
	    cat $(DOCS_OUT)/docs-check-break.log; echo "docs-check-break: the broken chapter was accepted"; exit 1; fi
	grep -q "ERROR" $(DOCS_OUT)/docs-check-break.log || { cat $(DOCS_OUT)/docs-check-break.log; echo "docs-check-break: no parser error reported"; exit 1; }
	grep -q "WARNING" $(DOCS_OUT)/docs-check-break.log || { cat $(DOCS_OUT)/docs-check-break.log; echo "docs-check-break: no parser warning reported"; exit 1; }
	echo "docs-check-break: broken chapter rejected"
