# ---------------------------------------------------------------------------
# eco_route.tcl : detailed routing of the ECO's nets
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint eco_patch
corner_rc
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# ===========================================================================
# Detailed route
# ===========================================================================

file delete -force $build_dir/eco_route.drc.rpt
detailed_route -output_drc $build_dir/eco_route.drc.rpt -droute_end_iter $route_end_iteration -verbose 1

# ===========================================================================
# Antenna rounds
# ===========================================================================

set antenna_lock_placed 1
antenna_rounds eco_route $build_dir/eco_route.drc.rpt

# ===========================================================================
# Keep-out
# ===========================================================================

# Fillers that the rows along the keep-out put into it, as in the closure
# stage
remove_keepout_fillers eco_route
connect_supplies

save_checkpoint eco_route
