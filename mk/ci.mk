# Continuous integration, and the reduced cpu_core's parasitics, passes and judge

CI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CI_BUILD := build/ci
CI_RESULTS := $(CI_BUILD)/steps

# Cores
# CI gets the whole machine. The flow runs beside the unit tests and the testbench, and the two passes, the
# judge on the start and the fault checks share the cores after it.
CI_JOBS ?= 10
CI_FLOW_CORES ?= 12
CI_TINY_CORES ?= 4
CI_BENCH_JOBS ?= 2
CI_UNIT_WORKERS ?= 6
CI_JUDGE_CORES ?= 4
CI_FAULT_JOBS ?= 3
CI_FAULT_JUDGE_CORES ?= 2

# Reduced cpu_core start
SMALL_CONFIG := tests/cases/cpu_core/strathspey_small.toml
SMALL_PERIOD_PS := $(shell sed -n 's/^export CPU_CORE_PERIOD_PS ?= *\([0-9][0-9]*\)$$/\1/p' \
    $(CI_ROOT)/tests/cases/cpu_core/flow/config_small.mk)

.PHONY: cpu_core-small-pass cpu_core-small-null cpu_core-small-judge cpu_core-small-judge-start

# One pass on the start, into PASS
# The SDC reads the core period from the environment, and the reduced block runs at its own.
PASS ?= $(CI_BUILD)/pass
cpu_core-small-pass: $(SMALL_SPEFS)
	test -n "$(SMALL_PERIOD_PS)" || { echo "no CPU_CORE_PERIOD_PS in config_small.mk"; exit 1; }
	CPU_CORE_PERIOD_PS=$(SMALL_PERIOD_PS) $(PYTHON) -m strathspey recover $(SMALL_CONFIG) --out $(PASS)

# The null edit of the pass in PASS, into NULL: the same nets rerouted with no cell changed
NULL ?= $(CI_BUILD)/null
cpu_core-small-null:
	test -f $(PASS)/summary.json || { echo "$(PASS): no finished pass"; exit 1; }
	CPU_CORE_PERIOD_PS=$(SMALL_PERIOD_PS) $(PYTHON) -m strathspey reroute $(SMALL_CONFIG) --from $(PASS) --out $(NULL)

# The judge on one database: RUN names it, DB is the database, and its GDS is streamed beside it.
# The netlist is held to the start's synthesis.
JUDGE_CHECKS ?= timing,layout,equiv
JUDGE_RUN ?= output
JUDGE_DB ?= $(PASS)/final.odb
JUDGE_OUT ?= $(CI_BUILD)/judge-$(JUDGE_RUN)
cpu_core-small-judge:
	test -f $(JUDGE_DB) || { echo "$(JUDGE_DB): no database to judge"; exit 1; }
	test -n "$(SMALL_PERIOD_PS)" || { echo "no CPU_CORE_PERIOD_PS in config_small.mk"; exit 1; }
	$(PYTHON) tests/cases/cpu_core/flow/stream_gds.py --odb $(JUDGE_DB) --out $(JUDGE_DB:.odb=.gds) \
	    --top cpu_core_small
	signoff run signoff/cpu_core_small.toml -j $(CI_JUDGE_CORES) --only $(JUDGE_CHECKS) --out $(JUDGE_OUT) \
	    -D run=$(JUDGE_RUN) -D db=$(JUDGE_DB) -D gds=$(JUDGE_DB:.odb=.gds) -D synth=$(SMALL_RESULT)/1_2_yosys.v \
	    -D core_period_ps=$(SMALL_PERIOD_PS)

# The start is judged on the flow's own GDS.
cpu_core-small-judge-start:
	signoff run signoff/cpu_core_small.toml -j $(CI_JUDGE_CORES) --only $(JUDGE_CHECKS) --out $(CI_BUILD)/judge-start \
	    -D run=start -D db=$(SMALL_RESULT)/6_final.odb -D gds=$(SMALL_RESULT)/6_final.gds \
	    -D synth=$(SMALL_RESULT)/1_2_yosys.v -D core_period_ps=$(SMALL_PERIOD_PS)

# CI steps
# Each step records its result and time in $(CI_RESULTS) and never stops make, so that independent
# steps still run. A step whose prerequisite did not pass fails without running.
CI_STEPS := tools tiny unit resets bench flow spef judge-start pass1 pass2 changes coverage judge null judge-null bars faults
CI_KNOWN_MISSES := tests/ci_known_misses.tsv
.PHONY: ci ci-steps ci-summary $(addprefix ci-,$(CI_STEPS))

# $(call ci_step,NAME,STEPS IT NEEDS,COMMAND)
define ci_step
@mkdir -p $(CI_RESULTS); \
for need in $(2); do \
    if [ "$$(cat $(CI_RESULTS)/$$need.result 2>/dev/null)" != pass ]; then \
        echo "ci: $(1) cannot run, because $$need did not pass" | tee $(CI_RESULTS)/$(1).log; \
        echo 0 > $(CI_RESULTS)/$(1).seconds; echo fail > $(CI_RESULTS)/$(1).result; exit 0; \
    fi; \
done; \
echo "ci: $(1) started at $$(date +%T)"; \
start=$$(date +%s); \
( $(3) ) > $(CI_RESULTS)/$(1).log 2>&1; code=$$?; \
seconds=$$(( $$(date +%s) - start )); \
if [ $$code -eq 0 ]; then result=pass; else result=fail; fi; \
if [ $$code -eq 124 ]; then echo "ci: $(1) timed out after $$seconds s" | tee -a $(CI_RESULTS)/$(1).log; fi; \
echo $$seconds > $(CI_RESULTS)/$(1).seconds; echo $$result > $(CI_RESULTS)/$(1).result; \
echo "ci: $(1) $$result after $$seconds s"; \
if [ $$result = fail ]; then sed 's/^/ci: $(1): /' $(CI_RESULTS)/$(1).log | tail -40; fi
endef

ci_tools = for tool in openroad sta yosys signoff klayout verilator tclsh git cmp timeout; do \
        command -v $$tool > /dev/null || { echo "$$tool: not on PATH"; exit 1; }; done; \
    test -d "$(FLOW_HOME)/platforms/asap7" || { echo "FLOW_HOME does not hold the asap7 platform"; exit 1; }; \
    $(PYTHON) -c 'import numpy, pytest, xdist, klayout.db'

ci_changes = cmp $(CI_BUILD)/pass1/changes.tcl $(CI_BUILD)/pass2/changes.tcl \
    && cmp $(CI_BUILD)/pass1/report.tsv $(CI_BUILD)/pass2/report.tsv \
    && echo "changes.tcl and report.tsv of both passes are equal, $$(wc -l < $(CI_BUILD)/pass1/changes.tcl) lines"

# The flows underneath cannot take make's parallel jobs, so each sub-make starts afresh.
ci_make = env MAKEFLAGS= $(MAKE) --no-print-directory

# Time-outs
# Each is about twice the step's time in the last rehearsal (runs/ci/rehearsal.md), and less for the flow and
# the passes, so that the longest chain (flow, parasitics, a pass, the null edit, its judge and the bars) stays at
# 169 minutes, under CI's own limit, and a slow machine fails a step with a clear line. A pass may make two null
# edits of its own besides its two routing rounds.
ci_tiny = timeout 10m $(ci_make) tiny TINY_CORES=$(CI_TINY_CORES)
ci_unit = timeout 15m $(PYTHON) -m pytest tests/unit -q -p no:cacheprovider -n $(CI_UNIT_WORKERS) --dist loadgroup
ci_resets = timeout 2m $(ci_make) cpu_core-reset-check
# The three testbench configurations build side by side, since the Verilator builds take most of the time.
ci_bench = timeout 6m sh -c 'pids=; \
    for config in full xlen32 small link; do \
        mkdir -p $(CI_BUILD)/bench_$$config; \
        JOBS=$(CI_BENCH_JOBS) sh tests/cases/cpu_core/bench/run_bench.sh $$config $(CI_BUILD)/bench_$$config \
            > $(CI_BUILD)/bench_$$config/runs.log 2>&1 & pids="$$pids $$!"; \
    done; \
    status=0; for pid in $$pids; do wait $$pid || status=1; done; \
    for config in full xlen32 small link; do sed "s/^/$$config: /" $(CI_BUILD)/bench_$$config/runs.log; done; \
    exit $$status'
ci_flow = timeout 50m $(ci_make) cpu_core-small CPU_CORE_SMALL_CORES=$(CI_FLOW_CORES)
ci_spef = timeout 2m $(ci_make) cpu_core-small-spef
ci_pass = timeout 85m $(ci_make) cpu_core-small-pass PASS=$(CI_BUILD)/$(1)
ci_judge_start = timeout 10m $(ci_make) cpu_core-small-judge-start CI_JUDGE_CORES=$(CI_JUDGE_CORES)
ci_judge = timeout 10m $(ci_make) cpu_core-small-judge PASS=$(CI_BUILD)/pass1 JUDGE_RUN=output \
    JUDGE_DB=$(CI_BUILD)/pass1/final.odb CI_JUDGE_CORES=$(CI_JUDGE_CORES)
ci_null = timeout 20m $(ci_make) cpu_core-small-null PASS=$(CI_BUILD)/pass1 NULL=$(CI_BUILD)/null
ci_judge_null = timeout 10m $(ci_make) cpu_core-small-judge JUDGE_RUN=null JUDGE_DB=$(CI_BUILD)/null/null.odb \
    CI_JUDGE_CORES=$(CI_JUDGE_CORES)
ci_coverage = timeout 1m $(PYTHON) tests/ci_coverage.py $(CI_BUILD)/pass1/summary.json tests/ci_coverage.tsv
ci_bars = timeout 2m $(PYTHON) -m strathspey compare $(CI_BUILD)/judge-start/report.json \
    $(CI_BUILD)/judge-output/report.json --spread $(CI_BUILD)/judge-null/report.json
# The judge shares its timing and audit work between the checks of one run, so a constraint fault's checks
# run together, and the first listed check that catches it is reported.
ci_faults = timeout 10m $(PYTHON) tests/faults/run.py --out $(CI_BUILD)/faults --jobs $(CI_FAULT_JOBS) \
    --judge-cores $(CI_FAULT_JUDGE_CORES) --judge-together --unit-minutes 5 --judge-minutes 7

ci-tools:
	$(call ci_step,tools,,$(ci_tools))

ci-tiny: ci-tools
	$(call ci_step,tiny,tools,$(ci_tiny))

ci-unit: ci-tiny
	$(call ci_step,unit,tiny,$(ci_unit))

ci-resets: ci-tools
	$(call ci_step,resets,tools,$(ci_resets))

ci-bench: ci-tools
	$(call ci_step,bench,tools,$(ci_bench))

ci-flow: ci-tools
	$(call ci_step,flow,tools,$(ci_flow))

ci-spef: ci-flow
	$(call ci_step,spef,flow,$(ci_spef))

ci-judge-start: ci-flow
	$(call ci_step,judge-start,flow,$(ci_judge_start))

ci-pass1 ci-pass2: ci-%: ci-spef
	$(call ci_step,$*,spef,$(call ci_pass,$*))

ci-changes: ci-pass1 ci-pass2
	$(call ci_step,changes,pass1 pass2,$(ci_changes))

ci-coverage: ci-pass1
	$(call ci_step,coverage,pass1,$(ci_coverage))

ci-judge: ci-pass1
	$(call ci_step,judge,pass1,$(ci_judge))

ci-null: ci-pass1
	$(call ci_step,null,pass1,$(ci_null))

ci-judge-null: ci-null
	$(call ci_step,judge-null,null,$(ci_judge_null))

ci-bars: ci-judge-start ci-judge ci-judge-null
	$(call ci_step,bars,judge-start judge judge-null,$(ci_bars))

ci-faults: ci-tiny ci-flow
	$(call ci_step,faults,tiny flow,$(ci_faults))

ci-steps: $(addprefix ci-,$(CI_STEPS))

ci:
	rm -rf $(CI_RESULTS)
	mkdir -p $(CI_RESULTS)
	date +%s > $(CI_RESULTS)/started
	-$(MAKE) --no-print-directory -j$(CI_JOBS) ci-steps
	@$(MAKE) --no-print-directory ci-summary

ci-summary:
	@echo "ci: step         result  seconds"; \
	passed=0; failed=0; missed=0; \
	for step in $(CI_STEPS); do \
	    result=$$(cat $(CI_RESULTS)/$$step.result 2>/dev/null || echo fail); \
	    seconds=$$(cat $(CI_RESULTS)/$$step.seconds 2>/dev/null || echo -); \
	    known=$$(awk -F'\t' -v step=$$step '$$1 == step {print $$2}' $(CI_KNOWN_MISSES)); \
	    if [ -n "$$known" ]; then \
	        printf 'ci: %-12s %-7s %s (known miss: %s)\n' $$step $$result $$seconds "$$known"; \
	        if [ $$result = pass ]; then echo "ci: $$step is listed as a known miss but passed"; fi; \
	        missed=$$((missed + 1)); continue; \
	    fi; \
	    printf 'ci: %-12s %-7s %s\n' $$step $$result $$seconds; \
	    if [ $$result = pass ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_RESULTS)/started) )) s in all"; \
	echo "ci: $$missed known misses ran and are reported above, and are not counted below"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
