# REPAIR ON GLOBAL ROUTES
# The one hold repair of the flow. Its margin comes from the difference
# between the router's hold slack at global route and sign-off's on the
# routed layout, measured on release 1.0 and 1.1.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(RAST_HOLD_REPAIR_OPTIONS)
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
