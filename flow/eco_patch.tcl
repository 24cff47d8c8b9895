# ---------------------------------------------------------------------------
# eco_patch.tcl : second-peak logic patched into the frozen database
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_closure.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/settings_eco.tcl

load_checkpoint frozen
read_constraints
set_propagated_clock [all_clocks]

# Standard cells of the frozen database, fillers aside, with their places
set frozen_cells {}
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![string match sg13g2_fill* [$master getName]]} {
        dict set frozen_cells [$inst getName] [list [$master getName] [$inst getOrigin] [$inst getOrient]]
    }
}

# Sign-off's goal on moved cells, from these cells: fewer than 3%, that is
# the largest count m with 100 m < 3 N. signoff/antthrush_eco.toml
# includes the file.
set moved_limit [expr {(3 * [dict size $frozen_cells] - 1) / 100}]
set handle [open $build_dir/cells_moved_goal.toml w]
puts $handle "# Written by flow/eco_patch.tcl from the frozen database's [dict size $frozen_cells] placed"
puts $handle "# standard cells, fillers aside: fewer than 3% of them may move."
puts $handle {[[goal]]}
puts $handle {figure = "cells_moved"}
puts $handle "max    = $moved_limit"
close $handle
record eco_patch cells_moved_limit $moved_limit

# ===========================================================================
# Timing of the frozen database
# ===========================================================================

if {[file exists $build_dir/frozen.spef]} {
    read_corner_spef $build_dir/frozen.spef
} else {
    estimate_parasitics -placement
}
record eco_patch setup_wns_frozen_ns [format %.3f [sta::worst_slack -max -corner slow]]
record eco_patch hold_wns_frozen_ns  [format %.3f [sta::worst_slack -min -corner fast]]

# ===========================================================================
# Procedures
# ===========================================================================


# Database names escape the brackets of bus bits
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

# A logic cell whose outputs all lost their loads goes, and then the cells
# behind it that this leaves without loads
proc sweep {names} {
    global antenna_diode
    set removed 0
    while {[llength $names] > 0} {
        set net [[block] findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [load_count $net] > 0 || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![[$inst getMaster] isCore] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp|fill|decap)} $master]
            || $master eq $antenna_diode || [$inst isDoNotTouch]} {
            continue
        }
        set loaded 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
                set loaded 1
            }
        }
        if {$loaded} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set other [$iterm getNet]
            if {$other ne "NULL" && [$iterm isInputSignal] && [$other getSigType] eq "SIGNAL"} {
                lappend names [$other getName]
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output [$iterm getNet]
                $iterm disconnect
                odb::dbNet_destroy $output
            }
        }
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

# Clock net a number of buffers above a clock pin's net, and the buffers
# passed on the way
proc clock_tap {net levels} {
    set passed {}
    while {[llength $passed] < $levels} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            break
        }
        lappend passed [$driver getInst]
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [list $net $passed]
}

# First cell above a clock net that is not a buffer
proc clock_top {net} {
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "" || ![is_buffer [$driver getInst]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# First cell above a clock net that is not a buffer or a clock gate
proc clock_root {net} {
    while {1} {
        set driver [clock_top $net]
        if {$driver eq "" || ![string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} {
            return $driver
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
}

# Instances in rows of bands, west to east and back, cut into groups
proc groups_by_place {insts size band} {
    set keyed {}
    foreach inst $insts {
        lassign [inst_center $inst] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]
    set groups {}
    for {set first 0} {$first < [llength $ordered]} {incr first $size} {
        lappend groups [lrange $ordered $first [expr {$first + $size - 1}]]
    }
    return $groups
}

# Only the listed cells may move in legalization
proc legalize {movable {improve 0}} {
    global legalize_displacement
    set locked {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    foreach inst $movable {
        $inst setPlacementStatus PLACED
    }
    connect_supplies
    detailed_placement -max_displacement $legalize_displacement
    if {$improve} {
        improve_placement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc place_at {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [dbu [expr {$x - [microns [$master getWidth]] / 2}]] \
        [dbu [expr {$y - [microns [$master getHeight]] / 2}]]
    $inst setPlacementStatus PLACED
}

# ===========================================================================
# Netlist comparison
# ===========================================================================

# The pins of every net before the patch: a net whose pins change (one
# added or removed, or a cell on it moved or resized) is routed again.
remove_fillers
set pins_before [net_pins]

set frozen_netlist $build_dir/frozen.v
write_verilog -remove_cells [concat $filler_cells [list $antenna_diode]] $frozen_netlist

set liberty {}
lassign $corner_suffix(slow) cell_suffix io_suffix sram_suffix
lappend liberty $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib $platform_dir/lib/sg13g2_io_$io_suffix.lib
foreach master $sram_masters {
    lappend liberty $platform_dir/lib/${master}_$sram_suffix.lib
}

# The stitch stage rewired the scan_out pads' inputs, which the new
# netlist still ties low
set kept {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend kept [string map {\\ ""} [[port_pad scan_out\[$chain\]] getName]]
}

set patch_file $build_dir/eco_patch.txt
if {[catch {exec python3 [file dirname $::env(FLOW_DIR)]/scripts/eco_netlist.py --frozen $frozen_netlist \
        --new $build_dir/synth.v --liberty {*}$liberty --keep {*}$kept --out $patch_file >@ stdout} message]} {
    fail "netlist comparison: $message"
}

# ===========================================================================
# Patch
# ===========================================================================

set inst_by_name {}
foreach inst [[block] getInsts] {
    dict set inst_by_name [string map {\\ ""} [$inst getName]] $inst
}
set net_by_name {}
foreach net [[block] getNets] {
    dict set net_by_name [string map {\\ ""} [$net getName]] $net
}

set new_cells {}
set new_registers {}
set old_nets {}
set new_loads {}
set clock_reference {}
set gated_registers {}
set handle [open $patch_file]
foreach line [split [read $handle] "\n"] {
    if {$line eq ""} {
        continue
    }
    lassign $line kind name value target
    switch $kind {
        net {
            dict set net_by_name $name [odb::dbNet_create [block] [db_name $name]]
        }
        cell - register {
            if {$kind eq "register" && [dict exists $scan_flop_map $value]} {
                set value [dict get $scan_flop_map $value]
            }
            set master [[ord::get_db] findMaster $value]
            if {$master eq "NULL"} {
                fail "no master $value for $name"
            }
            set inst [odb::dbInst_create [block] $master [db_name $name]]
            dict set inst_by_name $name $inst
            lappend new_cells $inst
            if {$kind eq "register"} {
                lappend new_registers $inst
            }
        }
        connect {
            set inst [dict get $inst_by_name $name]
            set iterm [$inst findITerm $value]
            if {$iterm eq "NULL"} {
                fail "no pin $value on $name"
            }
            set net [dict get $net_by_name $target]
            if {[$iterm getNet] ne "NULL"} {
                lappend old_nets [[$iterm getNet] getName]
                $iterm disconnect
            }
            $iterm connect $net
            if {[$iterm isInputSignal] && $inst ni $new_cells} {
                continue
            }
            if {[$iterm isInputSignal]} {
                dict lappend new_loads [$net getName] $iterm
            }
        }
        clock {
            dict set clock_reference [dict get $inst_by_name $name] [dict get $inst_by_name $value]
        }
        gated {
            dict lappend gated_registers [dict get $inst_by_name $value] [dict get $inst_by_name $name]
        }
        remove {
            set inst [dict get $inst_by_name $name]
            foreach iterm [$inst getITerms] {
                if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
                    lappend old_nets [[$iterm getNet] getName]
                }
            }
            odb::dbInst_destroy $inst
        }
    }
}
close $handle
record eco_patch cells_patched     [llength $new_cells]
record eco_patch registers_added   [llength $new_registers]

set new_flops {}
foreach inst $new_registers {
    if {[[$inst getMaster] getName] in [dict values $scan_flop_map]} {
        lappend new_flops $inst
    }
}

# Existing nets that take many new loads pass them to a buffer of their
# own, so that repair buffers the new loads without rewiring the old.
set fanout_buffers {}
dict for {name iterms} $new_loads {
    set net [[block] findNet $name]
    if {[llength $iterms] <= 8 || [driver_of $net] eq "" && [llength [$net getBTerms]] == 0} {
        continue
    }
    set old_loads [expr {[load_count $net] - [llength $iterms]}]
    if {$old_loads == 0} {
        continue
    }
    set index [llength $fanout_buffers]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_4] eco_fanout_$index]
    set output [odb::dbNet_create [block] eco_fanout_net_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $output
    }
    lappend fanout_buffers $buffer
    lappend new_cells $buffer
}
record eco_patch fanout_buffers [llength $fanout_buffers]

record eco_patch cells_swept [sweep [lsort -unique $old_nets]]

# ===========================================================================
# Placement of the new cells
# ===========================================================================

# The ECO area is the placement blockage of its planned size
set eco_area ""
foreach blockage [[block] getBlockages] {
    set box [$blockage getBBox]
    set width  [microns [expr {[$box xMax] - [$box xMin]}]]
    set height [microns [expr {[$box yMax] - [$box yMin]}]]
    if {abs($width - $eco_area_length) < 1.0 && abs($height - $eco_area_depth) < 1.0} {
        set eco_area [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        odb::dbBlockage_destroy $blockage
        break
    }
}
if {$eco_area eq ""} {
    fail "no placement blockage of $eco_area_length x $eco_area_depth um for the ECO area"
}
record eco_patch eco_area_box [join [lmap value $eco_area {format %.2f $value}] ,]
lassign $eco_area area_x0 area_y0 area_x1 area_y1

# The new cells are legalized with the placement stage's padding, as the
# frozen cells were before routing: abutting new cells left their Metal2
# pin access to the detailed router, and most of its markers then stood
# between two new cells (777 of 1,247 pairs after four passes on T24's
# database, with no padding). Frozen cells are locked whenever the
# legalizer runs.
set_placement_padding -global -left $cell_padding -right $cell_padding

# Each new cell first goes to the mean place of the cells it connects to,
# frozen cells held. Nets of more than 24 pins pull nothing.
set is_new {}
foreach inst $new_cells {
    dict set is_new $inst 1
}
set neighbours {}
foreach inst $new_cells {
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} {
                lappend others [$other getInst]
            }
        }
    }
    dict set neighbours $inst $others
}
set centre_x [expr {($area_x0 + $area_x1) / 2}]
set centre_y [expr {($area_y0 + $area_y1) / 2}]
foreach inst [[block] getInsts] {
    if {[dict exists $is_new $inst]} {
        set position($inst) [list $centre_x $centre_y]
    } elseif {[$inst isPlaced]} {
        set position($inst) [inst_center $inst]
    }
}
for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $new_cells {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach other [dict get $neighbours $inst] {
            if {[info exists position($other)]} {
                lassign $position($other) x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count > 0} {
            set position($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

# The new cells fall into clusters joined by the nets that new cells
# drive. A cluster without a new register rebuilds the input of a frozen
# register elsewhere in the chip (a few changed inputs lie far from the
# peak search), so it starts at its mean place, among the cells it serves,
# and stays outside the fence of the ECO area. So does a logic cell whose
# mean place lies more than 500 um outside the ECO area: the rebuilt read
# multiplexer of the register file holds the frozen read registers' own
# outputs, which the code banks separate from the ECO area. New registers
# always go into the fence.
proc cluster_root {inst} {
    global cluster_parent
    while {$cluster_parent($inst) ne $inst} {
        set cluster_parent($inst) $cluster_parent($cluster_parent($inst))
        set inst $cluster_parent($inst)
    }
    return $inst
}
foreach inst $new_cells {
    set cluster_parent($inst) $inst
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[dict exists $is_new [$other getInst]]} {
                set cluster_parent([cluster_root [$other getInst]]) [cluster_root $inst]
            }
        }
    }
}
set with_register {}
set is_register {}
foreach inst $new_registers {
    dict set with_register [cluster_root $inst] 1
    dict set is_register $inst 1
}
set spread {}
set remote {}
foreach inst $new_cells {
    lassign $position($inst) x y
    set distance [expr {max($area_x0 - $x, 0, $x - $area_x1) + max($area_y0 - $y, 0, $y - $area_y1)}]
    if {[dict exists $is_register $inst]
        || ([dict exists $with_register [cluster_root $inst]] && $distance <= 500.0)} {
        lappend spread $inst
    } else {
        lappend remote $inst
        place_at $inst $x $y
    }
}
record eco_patch cells_placed_remote [llength $remote]

lassign [core_box] core_x0 core_y0 core_x1 core_y1

# The new cells are placed by global placement, alone, with the frozen
# cells locked, at the placement stage's padding, within the ECO area
# widened by eco_fence_margin on each side. Run E1 instead dealt them into
# bins round the area at 60% of the row area; their routes then went
# round the crowded area, up to seven times their length
# (runs/r11_eco_first_route.rst).
set locked_frozen {}
foreach inst [[block] getInsts] {
    if {![dict exists $is_new $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked_frozen $inst
    }
}
foreach inst $new_cells {
    place_at $inst {*}$position($inst)
}
set fence [odb::dbRegion_create [block] eco_fence]
$fence setRegionType INCLUSIVE
odb::dbBox_create $fence [dbu [expr {max($area_x0 - $eco_fence_margin, $core_x0)}]] \
    [dbu [expr {max($area_y0 - $eco_fence_margin, $core_y0)}]] \
    [dbu [expr {min($area_x1 + $eco_fence_margin, $core_x1)}]] \
    [dbu [expr {min($area_y1 + $eco_fence_margin, $core_y1)}]]
set group [odb::dbGroup_create $fence eco_fence]
foreach inst $spread {
    $group addInst $inst
}
global_placement -skip_initial_place -density $eco_density -pad_left $cell_padding -pad_right $cell_padding
foreach inst $locked_frozen {
    $inst setPlacementStatus PLACED
}
# The fence goes ahead of legalization: with it the detailed placer
# crashed in its padding check (signal 11 in checkPadding)
odb::dbGroup_destroy $group
odb::dbRegion_destroy $fence
legalize $new_cells 1

proc count_inside {insts} {
    global area_x0 area_y0 area_x1 area_y1
    set inside 0
    foreach inst $insts {
        lassign [inst_center $inst] x y
        if {$x >= $area_x0 && $x <= $area_x1 && $y >= $area_y0 && $y <= $area_y1} {
            incr inside
        }
    }
    return $inside
}
record eco_patch cells_in_eco_area [count_inside $new_cells]

# ===========================================================================
# Clock
# ===========================================================================

# A tree of new buffers from a clock net to the clock pins of the sinks,
# eight loads to a buffer as at the tree's leaves, each buffer at the mean
# place of its loads. Returns the number of levels.
proc build_tree {sinks tap name} {
    global cts_cluster_size cts_root_buffer clock_buffers
    set loads [lmap inst $sinks {$inst findITerm CLK}]
    set level 0
    while {1} {
        set iterm_of {}
        foreach iterm $loads {
            dict set iterm_of [$iterm getInst] $iterm
        }
        set next {}
        set group_index 0
        foreach group [groups_by_place [dict keys $iterm_of] $cts_cluster_size 20.0] {
            set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster $cts_root_buffer] ${name}_${level}_$group_index]
            set net [odb::dbNet_create [block] ${name}_${level}_${group_index}_net]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            foreach inst $group {
                [dict get $iterm_of $inst] connect $net
            }
            place_at $buffer {*}[centroid $group]
            lappend clock_buffers $buffer
            lappend next [$buffer findITerm A]
            incr group_index
        }
        set loads $next
        incr level
        if {[llength $loads] == 1} {
            break
        }
    }
    [lindex $loads 0] connect $tap
    set ::tree_root [lindex $loads 0]
    return $level
}

# Levels of a tree for a number of sinks
proc tree_levels {count} {
    global cts_cluster_size
    set levels 1
    while {$count > $cts_cluster_size} {
        set count [expr {($count + $cts_cluster_size - 1) / $cts_cluster_size}]
        incr levels
    }
    return $levels
}

# Registers behind a new clock gate get a tree below it. The gates, and new
# registers without one, hang on the tree of a reference register on the
# same clock, as many buffers up as the new path has stages, so that both
# see the same number of cells: a gate and its tree count as two more.
set clock_buffers {}
set balance_trees {}
set gate_index 0
dict for {gate registers} $gated_registers {
    set output [[$gate findITerm GCLK] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [block] eco_gated_clock_$gate_index]
        [$gate findITerm GCLK] connect $output
    }
    $output setSigType CLOCK
    build_tree $registers $output eco_gated_clock_$gate_index
    incr gate_index
}

set by_top {}
dict for {inst reference} $clock_reference {
    set top [clock_top [[$reference findITerm CLK] getNet]]
    dict lappend by_top [$top getInst] [list $inst $reference]
}
set tree_index 0
dict for {top pairs} $by_top {
    set sinks [lmap pair $pairs {lindex $pair 0}]
    set reference [lindex [lindex $pairs 0] 1]
    set stages [tree_levels [llength $sinks]]
    if {[dict exists $gated_registers [lindex $sinks 0]]} {
        incr stages 2
    }
    lassign [clock_tap [[$reference findITerm CLK] getNet] $stages] tap passed
    set levels [build_tree $sinks $tap eco_clock_$tree_index]
    puts "clock tree $tree_index: [llength $sinks] sinks, $levels levels, on [$tap getName]"
    set registers {}
    foreach sink $sinks {
        if {[dict exists $gated_registers $sink]} {
            lappend registers {*}[dict get $gated_registers $sink]
        } else {
            lappend registers $sink
        }
    }
    lappend balance_trees [list $tree_root $reference $registers]
    incr tree_index
}
legalize $clock_buffers
record eco_patch clock_buffers [llength $clock_buffers]

# ===========================================================================
# Clock taps
# ===========================================================================

# A tap a fixed number of buffers up missed: in run E1 the new registers
# were clocked up to 2.3 ns after the frozen ones at the slow corner and
# spread over 1.04 ns at the fast corner, since the new trees' wires and
# the distance from the reference register to the new cells were not
# counted. Each tree's root now moves, on placement estimates, to the
# frozen clock net whose arrival, plus the tree's own
# insertion delay, comes nearest to the mean arrival at the frozen
# registers of that clock around the tree's registers. Candidates are the
# outputs of frozen clock buffers within balance_radius of the tree's
# root buffer, below the same clock gate (or none) as the reference
# register, with room for one more load under the tree's fanout of eight.
set balance_radius 150.0
proc sta_pin {iterm} {
    return [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
}
proc net_arrival {net} {
    return [rise_arrival [sta_pin [driver_of $net]]]
}
proc mean {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}
set frozen_flops {}
set frozen_clock_nets {}
foreach inst [[block] getInsts] {
    if {[dict exists $is_new $inst] || [lsearch -exact $clock_buffers $inst] >= 0} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master in [dict values $scan_flop_map]} {
        set net [[$inst findITerm CLK] getNet]
        if {$net ne "NULL"} {
            lappend frozen_flops [list $inst [inst_center $inst] $net]
        }
    } elseif {[is_buffer $inst]} {
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            lappend frozen_clock_nets [list $net [inst_center $inst]]
        }
    }
}
# The instance that clock_root or clock_top finds above a net, once a net
set clock_drivers {}
proc cached_driver {finder net} {
    global clock_drivers
    if {![dict exists $clock_drivers $finder $net]} {
        set driver [$finder $net]
        dict set clock_drivers $finder $net [expr {$driver eq "" ? "" : [$driver getInst]}]
    }
    return [dict get $clock_drivers $finder $net]
}
proc cached_root {net} {
    return [cached_driver clock_root $net]
}
proc cached_top {net} {
    return [cached_driver clock_top $net]
}

# Target arrival of each tree: the frozen registers of its clock round it
estimate_parasitics -placement
set targets {}
foreach tree $balance_trees {
    lassign $tree root_input reference registers
    set root [cached_root [[$reference findITerm CLK] getNet]]
    lassign [centroid $registers] cx cy
    set nearby {}
    foreach entry $frozen_flops {
        lassign $entry inst spot net
        lassign $spot x y
        if {abs($x - $cx) + abs($y - $cy) <= 2 * $balance_radius && [cached_root $net] eq $root} {
            lappend nearby [rise_arrival [sta_pin [$inst findITerm CLK]]]
        }
    }
    if {[llength $nearby] == 0} {
        set nearby [list [rise_arrival [sta_pin [$reference findITerm CLK]]]]
    }
    lappend targets [mean $nearby]
}

# Mean arrival at a tree's registers less its target
proc tree_offsets {} {
    global balance_trees targets
    set offsets {}
    foreach tree $balance_trees target $targets {
        set registers [lindex $tree 2]
        lappend offsets [expr {[mean [lmap inst $registers {rise_arrival [sta_pin [$inst findITerm CLK]]}]] - $target}]
    }
    return $offsets
}
proc largest_offset {offsets} {
    return [format %.3f [tcl::mathfunc::max 0.0 {*}[lmap offset $offsets {expr {abs($offset)}}]]]
}
set offsets [tree_offsets]
record eco_patch clock_offset_before_ns [largest_offset $offsets]

for {set round 0} {$round < 3} {incr round} {
    set moved_taps 0
    foreach tree $balance_trees offset $offsets {
        lassign $tree root_input reference registers
        set top [cached_top [[$reference findITerm CLK] getNet]]
        set tap [$root_input getNet]
        set want [expr {[net_arrival $tap] - $offset}]
        lassign [inst_center [$root_input getInst]] rx ry
        set best $tap
        set best_error [expr {abs($offset)}]
        foreach entry $frozen_clock_nets {
            lassign $entry net spot
            lassign $spot x y
            if {abs($x - $rx) + abs($y - $ry) > $balance_radius || [load_count $net] >= $cts_cluster_size
                || [cached_top $net] ne $top} {
                continue
            }
            set error [expr {abs([net_arrival $net] - $want)}]
            if {$error < $best_error - 0.02} {
                set best $net
                set best_error $error
            }
        }
        if {$best ne $tap} {
            $root_input disconnect
            $root_input connect $best
            incr moved_taps
        }
    }
    puts "clock taps, round $round: $moved_taps moved"
    if {$moved_taps == 0} {
        break
    }
    estimate_parasitics -placement
    set offsets [tree_offsets]
}
record eco_patch clock_offset_after_ns [largest_offset $offsets]
record eco_patch clock_trees [llength $balance_trees]

# ===========================================================================
# Scan
# ===========================================================================

# Flops of a chain in order, from its scan_in pad through buffers, scan
# data pins and lockup latches
proc chain_flops {chain} {
    set flops {}
    set net [pad_core_net scan_in\[$chain\]]
    while {$net ne "NULL"} {
        set next "NULL"
        set nets [list $net]
        while {[llength $nets] > 0 && $next eq "NULL"} {
            set current [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach iterm [$current getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$pin eq "SCD"} {
                    lappend flops $inst
                    set next [[$inst findITerm Q] getNet]
                    break
                }
                if {[string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
                    set next [[$inst findITerm Q] getNet]
                    break
                }
                if {[is_buffer $inst]} {
                    lappend nets [[$inst findITerm X] getNet]
                }
            }
        }
        set net $next
    }
    return $flops
}

# The new flops join the four chains in equal parts, each part between
# two neighbouring flops of the main clock tree's body of its chain.
set scan_enable [pad_core_net scan_en]
set enable_buffer [odb::dbInst_create [block] [[ord::get_db] findMaster sg13g2_buf_4] eco_scan_enable]
set enable_net [odb::dbNet_create [block] eco_scan_enable_net]
[$enable_buffer findITerm A] connect $scan_enable
[$enable_buffer findITerm X] connect $enable_net
foreach inst $new_flops {
    [$inst findITerm SCE] connect $enable_net
}
place_at $enable_buffer {*}[centroid $new_flops]
legalize [list $enable_buffer]
lappend new_cells $enable_buffer

set chain_lengths {}
set handle [open $build_dir/frozen.chains]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+)\s+length\s+(\d+)\s+trees (.*)$} $line -> chain length trees]} {
        dict set chain_lengths $chain [list $length $trees]
    }
}
close $handle

set main_top ""
if {[llength $new_flops] > 0} {
    set main_top [clock_root [[[lindex $new_flops 0] findITerm CLK] getNet]]
}
set ordered [concat {*}[groups_by_place $new_flops 1 20.0]]
set part [expr {int(ceil([llength $ordered] / double($scan_chains)))}]
for {set chain 0} {$chain < $scan_chains && [llength $ordered] > 0} {incr chain} {
    set members [lrange $ordered [expr {$chain * $part}] [expr {($chain + 1) * $part - 1}]]
    if {[llength $members] == 0} {
        continue
    }
    lassign [inst_center [lindex $members 0]] first_x first_y
    set flops [chain_flops $chain]
    set best ""
    for {set index 0} {$index < [llength $flops] - 1} {incr index} {
        set flop [lindex $flops $index]
        set next [lindex $flops [expr {$index + 1}]]
        if {[clock_root [[$flop findITerm CLK] getNet]] ne $main_top || [clock_root [[$next findITerm CLK] getNet]] ne $main_top} {
            continue
        }
        lassign [inst_center $flop] x y
        set distance [expr {abs($x - $first_x) + abs($y - $first_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $next
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        fail "chain $chain has no two neighbouring flops on the new flops' clock"
    }
    set scan_input [$best findITerm SCD]
    set previous [$scan_input getNet]
    $scan_input disconnect
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }
    $scan_input connect $previous
    lassign [dict get $chain_lengths $chain] length trees
    dict set chain_lengths $chain [list [expr {$length + [llength $members]}] $trees]
    puts "chain $chain: [llength $members] flops ahead of [$best getName]"
}

set handle [open $build_dir/eco.chains w]
dict for {chain entry} $chain_lengths {
    lassign $entry length trees
    puts $handle [format "chain %d  length %5d  trees %s" $chain $length $trees]
}
close $handle

# ===========================================================================
# Repair within the change
# ===========================================================================

# Cells and nets that the patch left alone are held for the repairs: only
# new cells, the cells on changed nets and the changed nets may change. The
# resizer buffers no net with a held load, so every cell on a changed net
# stays free.
set pins_patched [net_pins]
set changed_nets {}
dict for {name pins} $pins_patched {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        dict set changed_nets $name 1
    }
}
set free {}
foreach inst $new_cells {
    dict set free $inst 1
}
dict for {name value} $changed_nets {
    foreach iterm [[[block] findNet $name] getITerms] {
        dict set free [$iterm getInst] 1
    }
}
set held_insts {}
foreach inst [[block] getInsts] {
    if {![dict exists $free $inst] && ![$inst isDoNotTouch] && [[$inst getMaster] isCore]} {
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [[block] getNets] {
    if {![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        lappend held_nets $net
    }
}
proc hold_unchanged {value} {
    global held_insts held_nets
    foreach inst $held_insts {
        $inst setDoNotTouch $value
    }
    foreach net $held_nets {
        $net setDoNotTouch $value
    }
}

# Sizing and buffering within the change, on the estimates that are set.
# Pin swaps and buffer removal would rewire held nets, so setup repair
# only sizes and buffers.
proc repair_change {} {
    global fixed_delay_cells repair_slew_margin repair_cap_margin closure_setup_margin
    global hold_cells closure_hold_margin
    hold_unchanged 1
    lock_frozen LOCKED
    set_dont_touch [get_cells $fixed_delay_cells]
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
    repair_timing -setup -setup_margin $closure_setup_margin -repair_tns 100 -max_passes 5 \
        -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp
    unset_dont_touch [get_cells $fixed_delay_cells]
    report_checks -path_delay max -scenes slow -digits 3
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $closure_hold_margin -max_buffer_percent 2
    set_dont_use $hold_cells
    lock_frozen PLACED
    hold_unchanged 0
}

# The frozen cells are locked while the resizer works: on the global
# routes its repair legalizes every placed cell, and in a trial on T42's
# database that moved 1,280 frozen cells by a few sites
proc lock_frozen {status} {
    global frozen_cells
    foreach inst [[block] getInsts] {
        if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] in {PLACED LOCKED}} {
            $inst setPlacementStatus $status
        }
    }
}

# Cells that the repairs added or resized since placed_masters gave the
# dictionary are legalized, the rest held
proc legalize_repairs {held} {
    set movable {}
    foreach inst [[block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        set name [$inst getName]
        if {![dict exists $held $name] || [dict get $held $name] ne [[$inst getMaster] getName]} {
            lappend movable $inst
        }
    }
    legalize $movable
}

set held [placed_masters]

estimate_parasitics -placement
record eco_patch setup_wns_patched_ns [format %.3f [sta::worst_slack -max -corner slow]]
record eco_patch hold_wns_patched_ns  [format %.3f [sta::worst_slack -min -corner fast]]

repair_change
record eco_patch setup_wns_repaired_ns [format %.3f [sta::worst_slack -max -corner slow]]
record eco_patch hold_wns_repaired_ns  [format %.3f [sta::worst_slack -min -corner fast]]
legalize_repairs $held
record eco_patch cells_in_eco_area_final [count_inside [[block] getInsts]]

# ===========================================================================
# Global routing of the changed nets
# ===========================================================================

# Each net whose pins changed loses its detailed wires, and one global
# route then routes every net without wires, around the frozen wires,
# which count as used tracks. The flat adjustment of read_constraints
# applies, as in the closure stage: with the routing stage's adjustments
# by layer (0.65 on Metal2) on top of the frozen wires, the new nets
# overflowed in the spine after 50 rounds of rip-up (GRT-0116).
#
# The router's incremental mode cannot route these nets alone. At the end
# of a session it removes the wires of every net that an edit touched,
# but routes again only the nets whose pins, counted by routing cell and
# layer, differ from those at the session's start. A net on which the
# patch replaced a removed cell's pin by a new cell's pin in the same
# routing cell, or on which a cell was moved or resized within its cell,
# is then left with neither wire nor global route. On run T63's frozen
# database 12 such nets had loads; on one of them,
# u_core.u_regs.read_stage_middle[20], the resizer stopped (RSZ-0074).
proc changed_since {pins_before} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            lappend changed $name
        }
    }
    return $changed
}

# Changed nets with two pins or more that have neither a detailed wire nor
# a segment of global route
proc unrouted_nets {names} {
    global build_dir
    set file $build_dir/eco_patch.segments
    grt::write_segments $file
    set routed {}
    set handle [open $file]
    set name ""
    foreach line [split [read $handle] "\n"] {
        if {$line eq "(" || $line eq ")" || $line eq ""} {
            continue
        }
        if {[llength $line] == 1} {
            set name $line
        } elseif {$name ne ""} {
            dict set routed $name 1
        }
    }
    close $handle
    file delete $file
    set unrouted {}
    foreach name $names {
        set net [[block] findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
            || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
            continue
        }
        if {[$net getWire] eq "NULL" && ![dict exists $routed $name]} {
            lappend unrouted $name
        }
    }
    return $unrouted
}

proc route_changed {pins_before report} {
    set changed [changed_since $pins_before]
    foreach name $changed {
        set wire [[[block] findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -verbose -congestion_report_file $report
    set unrouted [unrouted_nets $changed]
    if {[llength $unrouted] > 0} {
        fail "[llength $unrouted] changed nets without a global route, among them [lindex $unrouted 0]"
    }
    return $changed
}

set changed [route_changed $pins_before $build_dir/eco_patch.congestion.rpt]
record eco_patch rerouted_nets [llength $changed]

# Timing on the global routes, which show the detours round crowded bins
# that the placement estimates of the repair miss
estimate_parasitics -global_routing
record eco_patch setup_wns_grt_ns [format %.3f [sta::worst_slack -max -corner slow]]
record eco_patch hold_wns_grt_ns  [format %.3f [sta::worst_slack -min -corner fast]]

# A second round of repair on the global routes, whose detours the first
# round's placement estimates miss (run E4: +0.472 ns on placement
# estimates after the first round read -1.939 ns on the global routes,
# and +0.039 ns after the second). The resizer keeps the routes of the
# nets that it changes within an incremental session; the nets that the
# session's end leaves without wire or route (above) are counted, and
# every changed net is then routed again as after the first round.
set held [placed_masters]
global_route -start_incremental
estimate_parasitics -global_routing
repair_change
legalize_repairs $held
global_route -end_incremental -verbose -congestion_report_file $build_dir/eco_patch.incremental.rpt
record eco_patch incremental_unrouted_nets [llength [unrouted_nets [changed_since $pins_before]]]
set changed [route_changed $pins_before $build_dir/eco_patch.congestion2.rpt]
record eco_patch rerouted_nets_round2 [llength $changed]
estimate_parasitics -global_routing
record eco_patch setup_wns_grt2_ns [format %.3f [sta::worst_slack -max -corner slow]]
record eco_patch hold_wns_grt2_ns  [format %.3f [sta::worst_slack -min -corner fast]]

# The ECO area and the gaps around it held no cells when the frozen chip
# was routed, so frozen Metal2 wires run over the pins of the new cells.
# The detailed router then shorts them with the new nets' pin access
# (6,590 Metal2 shorts of 8,542 markers after two passes, most of them in
# the ECO area) and clears them only slowly. Those frozen nets lose their
# wires here and are routed again along their own frozen guides.
proc frozen_metal2_over {insts skip} {
    set step 10000
    set grid {}
    foreach inst $insts {
        set box [$inst getBBox]
        for {set ix [expr {[$box xMin] / $step}]} {$ix <= [$box xMax] / $step} {incr ix} {
            for {set iy [expr {[$box yMin] / $step}]} {$iy <= [$box yMax] / $step} {incr iy} {
                dict lappend grid "$ix $iy" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set metal2 [[ord::get_db_tech] findLayer Metal2]
    set found {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [[block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $skip [$net getName]]} {
            continue
        }
        set hit 0
        set walker [odb::dbWirePathItr]
        $walker begin $wire
        while {!$hit && [$walker getNextPath $path]} {
            while {!$hit && [$walker getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia] || [$shape getTechLayer] ne $metal2} {
                    continue
                }
                set x0 [$shape xMin]
                set y0 [$shape yMin]
                set x1 [$shape xMax]
                set y1 [$shape yMax]
                for {set ix [expr {$x0 / $step}]} {$ix <= $x1 / $step && !$hit} {incr ix} {
                    for {set iy [expr {$y0 / $step}]} {$iy <= $y1 / $step && !$hit} {incr iy} {
                        if {![dict exists $grid "$ix $iy"]} {
                            continue
                        }
                        foreach box [dict get $grid "$ix $iy"] {
                            lassign $box bx0 by0 bx1 by1
                            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
            }
        }
        if {$hit} {
            lappend found $net
        }
    }
    return $found
}

set added_insts {}
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isCore] && ![dict exists $frozen_cells [$inst getName]]} {
        lappend added_insts $inst
    }
}
set skip {}
foreach name $changed {
    dict set skip $name 1
}
set cleared [frozen_metal2_over $added_insts $skip]
foreach net $cleared {
    odb::dbWire_destroy [$net getWire]
}
record eco_patch metal2_cleared_nets [llength $cleared]

# Fillers and the check take the rows without the placement padding, as
# in the routing stage
set_placement_padding -global -left 0 -right 0
filler_placement $filler_cells
connect_supplies
check_placement -verbose

# ===========================================================================
# Cells against the frozen database
# ===========================================================================

set added 0
set resized 0
set moved 0
set now {}
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isCore] || [string match sg13g2_fill* $master]} {
        continue
    }
    set name [$inst getName]
    dict set now $name 1
    if {![dict exists $frozen_cells $name]} {
        incr added
        continue
    }
    lassign [dict get $frozen_cells $name] old_master old_origin old_orient
    if {$old_master ne $master} {
        incr resized
    } elseif {$old_origin ne [$inst getOrigin] || $old_orient ne [$inst getOrient]} {
        incr moved
    }
}
# The frozen cells with their masters and places, for the comparison
# after the ECO's sizing stage
set handle [open $build_dir/frozen_cells.txt w]
dict for {name entry} $frozen_cells {
    lassign $entry old_master old_origin old_orient
    puts $handle [list $name $old_master {*}$old_origin $old_orient]
}
close $handle

set handle [open $build_dir/eco_removed.txt w]
set removed 0
dict for {name entry} $frozen_cells {
    if {![dict exists $now $name]} {
        puts $handle [string map {\\ ""} $name]
        incr removed
    }
}
close $handle
record eco_patch frozen_cells  [dict size $frozen_cells]
record eco_patch cells_added   $added
record eco_patch cells_removed $removed
record eco_patch cells_resized $resized
record eco_patch cells_moved   $moved
record eco_patch moved_pct     [format %.2f [expr {100.0 * ($moved + $resized) / [dict size $frozen_cells]}]]

save_checkpoint eco_patch
