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
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set keepout_x0 [expr {$core_x1 - $keepout_fraction * ($core_x1 - $core_x0)}]
set keepout_y0 [expr {$core_y1 - $keepout_fraction * ($core_y1 - $core_y0)}]
set fillers_out 0
foreach inst [[block] getInsts] {
    if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[microns [$box xMax]] > $keepout_x0 && [microns [$box yMax]] > $keepout_y0} {
        odb::dbInst_destroy $inst
        incr fillers_out
    }
}
record eco_route keepout_fillers_removed $fillers_out
connect_supplies

save_checkpoint eco_route
