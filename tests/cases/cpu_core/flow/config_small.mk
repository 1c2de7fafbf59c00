# cpu_core_small on ASAP7, reduced size for CI

export DESIGN_NAME = cpu_core_small
export DESIGN_NICKNAME ?= cpu_core_small

export CPU_CORE_PERIOD_PS ?= 1000
export SKIP_REPORT_METRICS ?= 1

include $(dir $(DESIGN_CONFIG))common.mk

export CORE_UTILIZATION ?= 55
export PLACE_DENSITY ?= 0.66

# Setup margin
# As on the full block, repair aims at 13% of the period, so that the start keeps 5 to 10% after power
# recovery has taken its share.
CPU_CORE_SETUP_MARGIN_PCT ?= 13
export SETUP_SLACK_MARGIN = $(if $(CPU_CORE_PERIOD_PS),$(shell expr $(CPU_CORE_PERIOD_PS) \* $(CPU_CORE_SETUP_MARGIN_PCT) / 100),0)
