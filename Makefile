# lumut-bf tile image
BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

CI_TARGETS :=
LINT_TARGETS :=
FULL_TARGETS :=

include $(sort $(wildcard mk/*.mk))

.PHONY: ci lint full
ci: lint $(CI_TARGETS)
	@echo "ci: all stages passed"
	@echo "$(words $(LINT_TARGETS) $(sort $(CI_TARGETS))) passed, 0 failed"

lint: $(LINT_TARGETS)

full: $(FULL_TARGETS)
