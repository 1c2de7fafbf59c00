# Asynchronous clears and sets of cpu_core, both sizes

CPU_CORE_RESET_RTL ?= tests/cases/cpu_core/rtl
CPU_CORE_RESET_MODELS ?= tests/cases/cpu_core/models
CPU_CORE_RESET_CHECK = $(PYTHON) tests/cases/cpu_core/tools/reset_clear_check.py --rtl $(CPU_CORE_RESET_RTL) \
    --models $(CPU_CORE_RESET_MODELS)

.PHONY: cpu_core-reset-check

# Both tops are checked even when the first fails, and the worse exit code is kept.
cpu_core-reset-check:
	@status=0; \
	for top in cpu_core cpu_core_small; do \
	    $(CPU_CORE_RESET_CHECK) --top $$top; code=$$?; \
	    if [ $$code -gt $$status ]; then status=$$code; fi; \
	done; \
	exit $$status
