# ---------------------------------------------------------------------------
# final.tcl : final database, netlist and parasitics
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint sizing
connect_supplies

# ===========================================================================
# Supply shapes on the manufacturing grid
# ===========================================================================

# Supply shapes with an edge off the manufacturing grid: the grid generator
# ends each Metal1 rail west of the keep-out 0.22 um short of the wiring
# obstruction, whose edge lies on the exact square at 3,072.384 um and so
# off the 5 nm grid, which leaves the rail ends at 3,072.164 um. Each such
# edge is moved inward onto the grid, on the routed database. A via off the
# grid stops the stage.
proc snap_supply_shapes {stage} {
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set snapped 0
    foreach net [[block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    lassign [$box getViaXY] x y
                    if {$x % $grid || $y % $grid} {
                        fail "[$net getName] via at ($x, $y) off the $grid database-unit grid"
                    }
                    continue
                }
                set old [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lassign $old x0 y0 x1 y1
                set new [list [expr {($x0 + $grid - 1) / $grid * $grid}] [expr {($y0 + $grid - 1) / $grid * $grid}] \
                             [expr {$x1 / $grid * $grid}] [expr {$y1 / $grid * $grid}]]
                if {$new eq $old} {
                    continue
                }
                set layer [$box getTechLayer]
                set type [$box getWireShapeType]
                set direction [$box getDirection]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $layer {*}$new $type $direction
                incr snapped
            }
        }
    }
    record $stage supply_shapes_snapped $snapped
}

snap_supply_shapes final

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
