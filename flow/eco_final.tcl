# ---------------------------------------------------------------------------
# eco_final.tcl : ECO database, netlist, parasitics and timing
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint eco_fix
connect_supplies

set unconnected [open_supply_pins]
if {[llength $unconnected] > 0} {
    fail "[llength $unconnected] supply pins on no supply net, first [lindex $unconnected 0]"
}

# ===========================================================================
# Database, DEF and netlist
# ===========================================================================

# Written ahead of extraction, which drops the router's patches
file mkdir $build_dir/final
write_db $build_dir/final/antthrush.odb
write_def $build_dir/final/antthrush.def
write_verilog -remove_cells [concat $filler_cells [list $antenna_diode]] $build_dir/final/antthrush.v
write_verilog -include_pwr_gnd -remove_cells $filler_cells $build_dir/final/antthrush_pg.v
record eco_final netlist_digest [file_md5 $build_dir/final/antthrush.v]
save_checkpoint eco_final

# ===========================================================================
# Parasitics
# ===========================================================================

define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/final/antthrush.spef

set cells 0
set cell_area 0.0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill_* [$master getName]]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# Cells against the frozen database, after the sizing stage
set handle [open $build_dir/frozen_cells.txt]
set frozen_cells {}
foreach line [split [read $handle] \n] {
    if {[llength $line] == 5} {
        lassign $line name master x y orient
        dict set frozen_cells $name [list $master $x $y $orient]
    }
}
close $handle
if {[dict size $frozen_cells] == 0} {
    fail "$build_dir/frozen_cells.txt: no cell read"
}
set added 0
set resized 0
set moved 0
set kept 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isCore] || [string match sg13g2_fill* $master]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $frozen_cells $name]} {
        incr added
        continue
    }
    incr kept
    lassign [dict get $frozen_cells $name] old_master x y orient
    if {$old_master ne $master} {
        incr resized
    } elseif {[list $x $y] ne [$inst getOrigin] || $orient ne [$inst getOrient]} {
        incr moved
    }
}
record eco_final cells_added   $added
record eco_final cells_removed [expr {[dict size $frozen_cells] - $kept}]
record eco_final cells_resized $resized
record eco_final cells_moved   $moved
record eco_final moved_pct     [format %.2f [expr {100.0 * ($moved + $resized) / [dict size $frozen_cells]}]]
record eco_final cells         $cells
record eco_final cell_area_um2 [format %.0f $cell_area]

# ===========================================================================
# Timing
# ===========================================================================

read_constraints
set_propagated_clock [all_clocks]
read_corner_spef $build_dir/final/antthrush.spef
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
record eco_final setup_wns_slow_ns [format %.3f [sta::worst_slack -max -corner slow]]
record eco_final hold_wns_fast_ns  [format %.3f [sta::worst_slack -min -corner fast]]
