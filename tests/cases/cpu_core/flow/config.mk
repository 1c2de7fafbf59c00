# cpu_core on ASAP7, full size

export DESIGN_NAME = cpu_core
export DESIGN_NICKNAME ?= cpu_core

include $(dir $(DESIGN_CONFIG))common.mk

# Floorplan
# The SRAMs count in the flow's utilization. Repair and the tree add about 1%, so the layout ends near 65%.
export CORE_UTILIZATION ?= 64
export PLACE_DENSITY ?= 0.66

# Setup margin
# The stock repair stops at zero slack, and every earlier step relaxes to the period as well, so a
# run without a margin ends within a few ps of zero at any period. Power recovery then gives back up
# to half of the worst slack, since it keeps a move while the worst slack stays above half its start.
# Repair therefore aims at 13% of the period, which leaves the start's worst setup slack at the slow
# corner inside its window of 5 to 10%.
CPU_CORE_SETUP_MARGIN_PCT ?= 13
export SETUP_SLACK_MARGIN = $(shell expr $(CPU_CORE_PERIOD_PS) \* $(CPU_CORE_SETUP_MARGIN_PCT) / 100)
