# ---------------------------------------------------------------------------
# final.tcl : final database, netlist and parasitics
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint sizing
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
record final netlist_digest [file_md5 $build_dir/final/antthrush.v]
save_checkpoint final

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
record final cells         $cells
record final cell_area_um2 [format %.0f $cell_area]
