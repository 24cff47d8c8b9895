# ---------------------------------------------------------------------------
# blockages.tcl : keep-out, macro halos and lane fences
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint macros

lassign [core_box] core_x0 core_y0 core_x1 core_y1
set core_side [expr {$core_x1 - $core_x0}]
set macro_figures [read_figures $build_dir/macros.figures]

# ===========================================================================
# Keep-out
# ===========================================================================

# No cells and no signal wires in the northeast corner. The supply mesh
# above Metal5 may cross it. The placement blockage's side is rounded up to
# the site grid, so that no cell abutting it reaches into the exact fifth.
set keepout_exact [expr {$keepout_fraction * $core_side}]
set keepout_side [expr {0.48 * ceil($keepout_exact / 0.48)}]
set keepout [list [expr {$core_x1 - $keepout_side}] [expr {$core_y1 - $keepout_side}] $core_x1 $core_y1]
lassign $keepout kx0 ky0 kx1 ky1

set banks [find_banks]
foreach role [dict keys $banks] {
    set box [[dict get $banks $role] getBBox]
    if {[microns [$box xMax]] > $kx0 && [microns [$box yMax]] > $ky0} {
        fail "keep-out overlaps bank $role"
    }
}

odb::dbBlockage_create [block] [dbu $kx0] [dbu $ky0] [dbu $kx1] [dbu $ky1]

# The wiring obstruction covers the exact square on every signal layer,
# its edges rounded outward onto the manufacturing grid. The grid, built
# after it, ends its Metal1 rails and their via stacks at the obstruction,
# on the grid, so that only the TopMetal1 and TopMetal2 mesh crosses the
# square.
set grid [[ord::get_db_tech] getManufacturingGrid]
set obstruction [list \
    [expr {[dbu [expr {$core_x1 - $keepout_exact}]] / $grid * $grid}] \
    [expr {[dbu [expr {$core_y1 - $keepout_exact}]] / $grid * $grid}] \
    [expr {([dbu $kx1] + $grid - 1) / $grid * $grid}] \
    [expr {([dbu $ky1] + $grid - 1) / $grid * $grid}]]
foreach layer_name $keepout_layers {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    odb::dbObstruction_create [block] $layer {*}$obstruction
}

# ===========================================================================
# Rows
# ===========================================================================

# Rows are cut around macros and the keep-out, which leaves the macro halo
# free of cells. The ECO area, set after global placement, keeps its rows.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

record blockages keepout_side_um [format %.2f $keepout_side]
record blockages keepout_box     [join [lmap value $keepout {format %.2f $value}] ,]
record blockages keepout_obstruction_box [join [lmap value $obstruction {format %.3f [microns $value]}] ,]

# ===========================================================================
# Lane fences
# ===========================================================================

# Each lane gets an exclusive region in the top channel, from west to east
# after the capture logic, when lane_fences is set.
if {$lane_fences} {
    set lanes {}
    foreach inst [[block] getInsts] {
        if {![[$inst getMaster] isCore]} {
            continue
        }
        if {[regexp $lane_regexp [string map {\\ ""} [$inst getName]] -> first second]} {
            set index [expr {$first ne "" ? $first : $second}]
            dict lappend lanes $index $inst
        }
    }
    if {[dict size $lanes] == 0} {
        fail "lane fences asked for, but no instance matches $lane_regexp"
    }
    set top_y0 [expr {[dict get $macro_figures row_c_y_um] + [microns [[[dict get $banks CAP_L1] getMaster] getHeight]] + $macro_halo}]
    set fence_x0 [expr {$core_x0 + $lane_fence_west}]
    set fence_x1 [expr {$kx0 - $macro_halo}]
    set fence_width [expr {($fence_x1 - $fence_x0) / [dict size $lanes]}]
    set slot 0
    foreach index [lsort -integer [dict keys $lanes]] {
        set x0 [snap [expr {$fence_x0 + $slot * $fence_width}] 0.48]
        set x1 [snap [expr {$x0 + $fence_width - $lane_fence_gap}] 0.48]
        set region [odb::dbRegion_create [block] lane_$index]
        $region setRegionType EXCLUSIVE
        odb::dbBox_create $region [dbu $x0] [dbu $top_y0] [dbu $x1] [dbu $core_y1]
        set group [odb::dbGroup_create $region lane_$index]
        foreach inst [dict get $lanes $index] {
            $group addInst $inst
        }
        incr slot
    }
    record blockages lane_fences [dict size $lanes]
}

save_checkpoint blockages
