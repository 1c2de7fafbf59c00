# Slew and capacitance after power recovery
# The stock power recovery downsizes drivers without the slow corner's slew limit in view, and left a
# reset tree at 540 ps against 320. repair_design mends such nets before detailed routing.
# Detailed routing makes slews worse than the global route's estimate: at 65% utilization a 46-load net that
# this repair had left 10% under the slew limit routed 0.5% over it. The repair therefore keeps 20% of the slew
# limit and 10% of the capacitance limit in hand.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
