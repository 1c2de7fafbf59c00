# strathspey-eco top-level targets
PYTHON ?= python3
export PYTHONPATH := $(CURDIR)

.PHONY: test unit ci

UNIT_WORKERS ?= 8

unit:
	$(PYTHON) -m pytest tests/unit -q -n $(UNIT_WORKERS) --dist loadgroup

test: unit

# The cpu_core variables come first, since other files name them in their rules.
include mk/cpu_core.mk
include $(filter-out mk/cpu_core.mk,$(sort $(wildcard mk/*.mk)))
