# ---------------------------------------------------------------------------
# place.tcl : electrical repair, legal placement and timing report
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint stitch
read_constraints

# ===========================================================================
# Repair and legalization
# ===========================================================================

estimate_parasitics -placement
repair_design
connect_supplies

# Legalization spreads the overfull middle of the spine by up to 200 um,
# splitting paths whose cells global placement had put side by side. The
# detailed placement optimizer pulls them back (run T17: WNS -8.5 ns to
# -4.7 ns, TNS -686 ns to -248 ns on one placement).
detailed_placement -max_displacement $legalize_displacement
improve_placement
mirror_cells place
check_placement -verbose

estimate_parasitics -placement

# ===========================================================================
# Reports
# ===========================================================================

set report $build_dir/place.timing.rpt
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3 >> $report

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    } elseif {[$master getType] eq "BLOCK"} {
        set macro_area [expr {$macro_area + $area}]
    }
}
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

record place setup_wns_slow_ns   [format %.3f [sta::worst_slack -max -corner slow]]
record place setup_tns_slow_ns   [format %.3f [sta::total_negative_slack -max -corner slow]]
record place hold_wns_fast_ns    [format %.3f [sta::worst_slack -min -corner fast]]
record place cells               $cells
record place cell_area_um2       [format %.0f $cell_area]
record place utilization_pct     [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

save_checkpoint place
write_def $build_dir/place.def
