# ---------------------------------------------------------------------------
# grt.tcl : global routing, repair, antenna diodes and fillers
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint cts
read_constraints
set_propagated_clock [all_clocks]

# ===========================================================================
# Global route
# ===========================================================================

foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Without -allow_congestion the router stops on any overflow that is left,
# so a stage that ends has none.
global_route -congestion_iterations 50 -congestion_report_file $build_dir/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
record grt overflow 0

record grt setup_wns_before_ns [format %.3f [sta::worst_slack -max -corner slow]]
record grt hold_wns_before_ns  [format %.3f [sta::worst_slack -min -corner fast]]

# ===========================================================================
# Repair on global routes
# ===========================================================================

# Setup reads worse here than once extracted, so only what fails at the
# global route's estimate is repaired, and hold with the same margin as
# after the tree.
global_route -start_incremental
set_dont_touch [get_cells $fixed_delay_cells]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_passes 5 -skip_gate_cloning
unset_dont_touch [get_cells $fixed_delay_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
connect_supplies
detailed_placement -max_displacement $legalize_displacement
global_route -end_incremental -congestion_report_file $build_dir/grt.incremental.rpt
estimate_parasitics -global_routing

# ===========================================================================
# Antennas
# ===========================================================================

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
connect_supplies
check_placement -verbose

# ===========================================================================
# Fillers
# ===========================================================================

# Plain fill only: the kit's decap cells break Metal1 spacing here. The
# padding of the legal placement is given back to the fillers.
set_placement_padding -global -left 0 -right 0
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# ===========================================================================
# Reports
# ===========================================================================

estimate_parasitics -global_routing
set report $build_dir/grt.timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report

record grt setup_wns_slow_ns  [format %.3f [sta::worst_slack -max -corner slow]]
record grt setup_tns_slow_ns  [format %.3f [sta::total_negative_slack -max -corner slow]]
record grt hold_wns_fast_ns   [format %.3f [sta::worst_slack -min -corner fast]]
record grt hold_tns_fast_ns   [format %.3f [sta::total_negative_slack -min -corner fast]]
record grt antenna_diodes     [llength [lsearch -all [lmap inst [[block] getInsts] {[$inst getMaster] getName}] $antenna_diode]]

save_checkpoint grt
