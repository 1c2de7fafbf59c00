# cpu_core test block: stock flow to a routed, extracted database, GDS and judge

CPU_CORE_RUN = python3 tests/cases/cpu_core/flow/run_flow.py
CPU_CORE_VARIANT ?= base
CPU_CORE_SMALL_CORES ?= 6
CPU_CORE_FULL_CORES ?= 8
# Empty keeps the period that the SDC commits; a number in ps overrides it for a search.
CPU_CORE_PERIOD_PS ?=
cpu_core_period = $(if $(CPU_CORE_PERIOD_PS),--period $(CPU_CORE_PERIOD_PS))

.PHONY: cpu_core-small cpu_core-full cpu_core-signoff-small cpu_core-signoff-full

cpu_core-small:
	$(CPU_CORE_RUN) --config small --work build/cpu_core/small --variant $(CPU_CORE_VARIANT) \
	  --cores $(CPU_CORE_SMALL_CORES) $(cpu_core_period)

cpu_core-full:
	$(CPU_CORE_RUN) --config full --work build/cpu_core/full --variant $(CPU_CORE_VARIANT) \
	  --cores $(CPU_CORE_FULL_CORES) $(cpu_core_period)

# The judge reads the variant's own database, GDS and netlist.
cpu_core_judged = -D db=$(1)/6_final.odb -D gds=$(1)/6_final.gds -D synth=$(1)/1_2_yosys.v -D core_period_ps=$(CPU_CORE_PERIOD_PS)

cpu_core-signoff-small: cpu_core-small
	signoff run signoff/cpu_core_small.toml --out build/signoff/cpu_core_small-$(CPU_CORE_VARIANT) \
	  $(call cpu_core_judged,build/cpu_core/small/results/asap7/cpu_core_small/$(CPU_CORE_VARIANT))

cpu_core-signoff-full: cpu_core-full
	signoff run signoff/cpu_core.toml --out build/signoff/cpu_core-$(CPU_CORE_VARIANT) \
	  $(call cpu_core_judged,build/cpu_core/full/results/asap7/cpu_core/$(CPU_CORE_VARIANT))

# Parasitics of a start, one SPEF for each corner of the tool's configuration
CPU_CORE_CORNERS := SS TT FF
SMALL_RESULT := build/cpu_core/small/results/asap7/cpu_core_small/base
SMALL_SPEF_DIR := build/cpu_core/small/spef
SMALL_SPEFS := $(foreach corner,$(CPU_CORE_CORNERS),$(SMALL_SPEF_DIR)/$(corner).spef)
FULL_RESULT := build/cpu_core/full/results/asap7/cpu_core/base
FULL_SPEF_DIR := build/cpu_core/full/spef
FULL_SPEFS := $(foreach corner,$(CPU_CORE_CORNERS),$(FULL_SPEF_DIR)/$(corner).spef)

# $(call cpu_core_stamp,FILES): rewrite the target only when the hashes of FILES change
# Two passes can check the stamp at once, so each writes its own temporary file and the rename is atomic.
define cpu_core_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

.PHONY: FORCE
FORCE:

# $(call cpu_core_extract,DATABASE,SPEF FOLDER)
define cpu_core_extract
rm -rf $(2)
mkdir -p $(2)
EXTRACT_ODB=$(1) EXTRACT_SPEF=$(2)/extracted.spef openroad -no_splash -no_init -exit \
    tests/cases/cpu_core/flow/extract.tcl > $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }
for corner in $(CPU_CORE_CORNERS); do cp $(2)/extracted.spef $(2)/$$corner.spef; done
rm $(2)/extracted.spef
endef

.PHONY: cpu_core-small-spef cpu_core-full-spef
cpu_core-small-spef: $(SMALL_SPEFS)
cpu_core-full-spef: $(FULL_SPEFS)

# Parasitics follow the content of the database and the script, not their dates, since a checkout is laid anew
# each session. The stamp is rewritten only when a hash changes.
$(SMALL_SPEF_DIR).inputs: FORCE
	$(call cpu_core_stamp,$(SMALL_RESULT)/6_final.odb tests/cases/cpu_core/flow/extract.tcl)
# The full start's stamp waits for the flow, which redoes only the stages whose inputs changed, so that a parallel
# make of the release cannot extract a database that is not written yet.
$(FULL_SPEF_DIR).inputs: FORCE | cpu_core-full
	$(call cpu_core_stamp,$(FULL_RESULT)/6_final.odb tests/cases/cpu_core/flow/extract.tcl)

$(SMALL_SPEFS) &: $(SMALL_SPEF_DIR).inputs
	$(call cpu_core_extract,$(SMALL_RESULT)/6_final.odb,$(SMALL_SPEF_DIR))

$(FULL_SPEFS) &: $(FULL_SPEF_DIR).inputs
	$(call cpu_core_extract,$(FULL_RESULT)/6_final.odb,$(FULL_SPEF_DIR))

# Full-size pass, null-edit reroute and the judge on each
# The start is the frozen baseline. Each judge run streams its GDS with the R, L and SL layouts first.
FULL_CONFIG := tests/cases/cpu_core/strathspey_full.toml
FULL_PASS := build/cpu_core/full/pass
FULL_NULL := build/cpu_core/full/null
FULL_JUDGE := build/signoff/cpu_core
FULL_CHECKS ?= timing,layout,logic,decks
FULL_JUDGE_CORES ?= 8

# $(call cpu_core_full_judge,RUN,DATABASE,GDS)
define cpu_core_full_judge
signoff run signoff/cpu_core.toml -j $(FULL_JUDGE_CORES) --only $(FULL_CHECKS) --out $(FULL_JUDGE)-$(1) \
    -D run=$(1) -D db=$(2) -D gds=$(3) -D synth=$(FULL_RESULT)/1_2_yosys.v
endef

.PHONY: cpu_core-full-judge-start cpu_core-full-survey cpu_core-full-pass cpu_core-full-null \
    cpu_core-full-judge-null cpu_core-full-judge-output cpu_core-full-compare cpu_core-release

cpu_core-full-judge-start: cpu_core-full
	$(call cpu_core_full_judge,start,$(FULL_RESULT)/6_final.odb,$(FULL_RESULT)/6_final.gds)

cpu_core-full-survey: $(FULL_SPEFS)
	$(PYTHON) -m strathspey survey $(FULL_CONFIG) --out build/cpu_core/full/survey \
	    --judge $(FULL_JUDGE)-start/report.json

# A finished pass or null edit is kept, since each takes hours; remove its folder to run it again.
cpu_core-full-pass: $(FULL_SPEFS)
	@if [ -f $(FULL_PASS)/summary.json ]; then echo "$(FULL_PASS) holds a finished pass"; else \
	    echo "$(PYTHON) -m strathspey recover $(FULL_CONFIG) --out $(FULL_PASS)"; \
	    $(PYTHON) -m strathspey recover $(FULL_CONFIG) --out $(FULL_PASS); fi

cpu_core-full-null: cpu_core-full-pass
	@if [ -f $(FULL_NULL)/summary.json ]; then echo "$(FULL_NULL) holds a finished null edit"; else \
	    echo "$(PYTHON) -m strathspey reroute $(FULL_CONFIG) --from $(FULL_PASS) --out $(FULL_NULL)"; \
	    $(PYTHON) -m strathspey reroute $(FULL_CONFIG) --from $(FULL_PASS) --out $(FULL_NULL); fi

cpu_core-full-judge-null: cpu_core-full-null
	$(PYTHON) tests/cases/cpu_core/flow/stream_gds.py --odb $(FULL_NULL)/null.odb --out $(FULL_NULL)/null.gds --top cpu_core
	$(call cpu_core_full_judge,null,$(FULL_NULL)/null.odb,$(FULL_NULL)/null.gds)

cpu_core-full-judge-output: cpu_core-full-pass
	$(PYTHON) tests/cases/cpu_core/flow/stream_gds.py --odb $(FULL_PASS)/final.odb --out $(FULL_PASS)/final.gds --top cpu_core
	$(call cpu_core_full_judge,output,$(FULL_PASS)/final.odb,$(FULL_PASS)/final.gds)

# The null-edit spread that margins.null_spread of the full configuration names, from the judge on the start
# and on the null edit. The committed file was written by this target.
FULL_SPREAD := runs/cpu_core/null_spread.json
.PHONY: cpu_core-full-spread
cpu_core-full-spread:
	$(PYTHON) -m strathspey spread $(FULL_JUDGE)-start/report.json $(FULL_JUDGE)-null/report.json --out $(FULL_SPREAD)

cpu_core-full-compare:
	$(PYTHON) -m strathspey compare $(FULL_JUDGE)-start/report.json $(FULL_JUDGE)-output/report.json \
	    --spread $(FULL_JUDGE)-null/report.json

# Every full-size result from a clean checkout: baseline, its judge and survey, the pass, the null edit and the bars.
# The flow runs alone, since the flows underneath cannot take make's parallel jobs. The judge on the start then
# runs beside the pass, and the judge on the output beside the null edit. Each step's start and end are logged
# to build/cpu_core/release_times.log.
release_step = echo "$$(date -u +%FT%TZ) $(1)" >> build/cpu_core/release_times.log
cpu_core-release:
	@mkdir -p build/cpu_core
	@$(call release_step,start flow)
	env MAKEFLAGS= $(MAKE) --no-print-directory cpu_core-full
	@$(call release_step,start judge-start and pass)
	$(MAKE) --no-print-directory -j 2 cpu_core-full-judge-start cpu_core-full-pass
	@$(call release_step,start survey and null edit and judge-output)
	$(MAKE) --no-print-directory -j 3 cpu_core-full-survey cpu_core-full-null cpu_core-full-judge-output
	@$(call release_step,start judge-null)
	$(MAKE) --no-print-directory cpu_core-full-judge-null
	@$(call release_step,start compare)
	$(MAKE) --no-print-directory cpu_core-full-compare
	@$(call release_step,end)
