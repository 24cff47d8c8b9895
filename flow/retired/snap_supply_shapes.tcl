# ---------------------------------------------------------------------------
# snap_supply_shapes.tcl : supply-shape edges moved onto the manufacturing grid
# ---------------------------------------------------------------------------
#
# Not part of the flow. The final stage of release 1.0.2 (commit b64058d)
# sourced this procedure and ran it on the routed database: there the
# keep-out's wiring obstruction lay on the exact square, whose edge at
# 3,072.384 um is off the 5 nm grid, and the grid generator ended the 180
# Metal1 rails west of it at 3,072.164 um. The blockages stage now rounds
# the obstruction's edges outward onto the grid, so the rails end on it and
# nothing is left to move. This is that stage's procedure, kept outside
# the build and CI; it runs in an OpenROAD session that has sourced
# flow/common.tcl and loaded a routed database.
#
# Each supply-shape edge off the grid is moved inward onto it; a via off
# the grid stops the stage.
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

