# ---------------------------------------------------------------------------
# repair.tcl : bookkeeping, placement and routing of repairs made on a
# routed database (closure and sizing stages)
# ---------------------------------------------------------------------------

# Pins of every net, with their cell's master and place, to find the nets
# that a repair touches, resizes or moves
proc net_pins {} {
    set pins {}
    foreach net [[block] getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

# Master of every placed (not fixed) instance, by name: only the cells that
# a repair adds or resizes may move
proc placed_masters {} {
    set held {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            dict set held [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $held
}

# Instances of the dictionary from placed_masters whose master is unchanged
proc unchanged_insts {held} {
    set insts {}
    dict for {name master} $held {
        set inst [[block] findInst $name]
        if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
            lappend insts $inst
        }
    }
    return $insts
}

# After repairs between 'remove_fillers; global_route -start_incremental'
# and here: legalizes the new and resized cells with every other one
# locked, takes out the detailed wires of each net whose pins changed, and
# routes them again, with the antenna rounds and the fillers. Records the
# rerouted nets, the antenna figures and the markers for the stage.
proc route_repairs {stage pins_before held} {
    global legalize_displacement filler_cells route_end_iteration build_dir
    set locked [unchanged_insts $held]
    foreach inst $locked {
        $inst setPlacementStatus LOCKED
    }
    connect_supplies

    # No padding for the repaired cells: between locked neighbours that
    # keep theirs, it sent the 22 cells of a trial on run T32's closure
    # database up to 65.7 um from their nets (1.0 um without it)
    set_placement_padding -global -left 0 -right 0
    detailed_placement -max_displacement $legalize_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set pins_after [net_pins]
    set rerouted 0
    dict for {name pins} $pins_after {
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
            continue
        }
        set net [[block] findNet $name]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    record $stage rerouted_nets $rerouted

    global_route -end_incremental -congestion_report_file $build_dir/$stage.congestion.rpt
    filler_placement $filler_cells
    connect_supplies

    file delete -force $build_dir/$stage.drc.rpt
    detailed_route -output_drc $build_dir/$stage.drc.rpt -droute_end_iter $route_end_iteration -verbose 1

    # Rerouted nets can break an antenna ratio anew, so the rounds of the
    # routing stage follow
    antenna_rounds $stage $build_dir/$stage.drc.rpt

    remove_keepout_fillers $stage
    connect_supplies
}
