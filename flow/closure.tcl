# ---------------------------------------------------------------------------
# closure.tcl : last timing and electrical repairs on the routed database
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_closure.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/clock_pins.tcl

load_checkpoint route
read_constraints
# Repairs here take no sg13g2_buf_1: the fanout buffers that the first
# electrical repair put on the worst path of run T30 were all of that size,
# 0.46 to 0.75 ns each once routed.
set_dont_use $closure_dont_use
set_propagated_clock [all_clocks]
read_corner_spef $build_dir/route.spef

# Pins of every net before the repairs, and the cells that may not move
set pins_before [net_pins]
set held [placed_masters]

remove_fillers
global_route -start_incremental

# ===========================================================================
# Clock pins with slow edges
# ===========================================================================

# (flow/clock_pins.tcl)
buffer_slow_clock_pins closure

# ===========================================================================
# Sample port registers
# ===========================================================================

# The registers at the front-end data pads are fe_clk's port registers,
# which sign-off holds within 3% of its period (1.83 ns) of their mean
# clock arrival. They stand at their pads along the west edge, and the tree
# builder serves them from branches of different depth: in run T29
# sample[1] saw its edge at 1.367 ns against a mean of 3.633 ns, four of
# eight over. Each round puts a delay cell in front of the clock pin of
# every one that leads the mean by more than sample_skew_target, in the
# functional mode (scan_mode 0), where fe_clk alone reaches them.
proc sample_port_pins {} {
    set pins {}
    foreach path [find_timing_paths -from [get_ports {fe_data[*]}] -path_delay max -scenes slow \
                      -group_path_count 100 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_name $endpoint] eq "D"} {
            lappend pins [get_pins [get_full_name [get_cells -of_objects $endpoint]]/CLK]
        }
    }
    return $pins
}
set sample_cells 0
for {set round 0} {$round < $sample_skew_rounds} {incr round} {
    set_case_analysis 0 [get_ports scan_mode]
    set latencies {}
    foreach pin [sample_port_pins] {
        lappend latencies [list $pin [rise_arrival $pin]]
    }
    unset_case_analysis [get_ports scan_mode]
    if {[llength $latencies] == 0} {
        fail "no register found behind the fe_data ports"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 1}]] / [llength $latencies]}]
    set early {}
    foreach entry $latencies {
        if {[lindex $entry 1] < $mean - $sample_skew_target} {
            lappend early [lindex $entry 0]
        }
    }
    puts [format "closure: sample port registers, mean %.3f ns, %d lead it by more than %.2f ns" \
        $mean [llength $early] $sample_skew_target]
    if {[llength $early] == 0} {
        break
    }
    foreach pin $early {
        lassign [inst_center [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
        insert_buffer -buffer_cell $sample_delay_cell -load_pins $pin -location [list $x $y] \
            -buffer_name sample_clock_delay
        incr sample_cells
    }
}
record closure sample_clock_delay_cells $sample_cells

# ===========================================================================
# Useful skew
# ===========================================================================

# Setup misses at the butterfly's block exponent end at registers whose
# own outputs have time to spare: in run T24 they missed by 2.0 ns at
# sign-off, while every path from them had 7.7 ns. Each round puts one
# delay cell in front of the clock pins of the registers whose setup slack
# is under skew_setup_target, shared by those on one clock net, as long as
# the paths from them keep the margin. This runs first, on the routed
# wires' own parasitics: after the repairs below, the nets that they change
# carry none, and in run T27 the registers chosen there were those that
# missed on that view (3), while 22 missed on the final extraction, by up
# to 1.16 ns. Hold repair below pays for the later edge on their inputs.
proc skew_round {latency_cap} {
    global skew_delay_cell skew_step skew_out_margin skew_setup_target
    set groups {}
    # Endpoint pins first: a later path search frees the paths found here
    set endpoints {}
    foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 5000 -endpoint_path_count 1 \
                      -slack_max $skew_setup_target] {
        lappend endpoints [get_property $path endpoint]
    }
    foreach endpoint $endpoints {
        if {[llength [get_ports -quiet [get_full_name $endpoint]]] > 0} {
            continue
        }
        set cell [get_cells -of_objects $endpoint]
        set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {$clock_pin eq "" || ![string match sg13g2_*df* [get_property $cell ref_name]]} {
            continue
        }
        # In shift every scan register is a port register, held within
        # 1.2 ns of the mean clock arrival (run T29 put some 2.8 ns late)
        set arrival [rise_arrival $clock_pin]
        if {![string is double -strict $arrival] || $arrival + $skew_step > $latency_cap} {
            continue
        }
        set out [find_timing_paths -from $cell -path_delay max -scenes slow]
        if {[llength $out] > 0 && [get_property [lindex $out 0] slack] < $skew_step + $skew_out_margin} {
            continue
        }
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    dict for {net pins} $groups {
        set xs 0.0
        set ys 0.0
        foreach pin $pins {
            lassign [inst_center [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
        }
        set count [llength $pins]
        insert_buffer -buffer_cell $skew_delay_cell -load_pins $pins \
            -location [list [expr {$xs / $count}] [expr {$ys / $count}]] -buffer_name useful_skew
    }
    return [list [dict size $groups] [llength [concat {*}[dict values $groups]]]]
}

set skew_arrivals {}
foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
    set arrival [rise_arrival $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters && [string is double -strict $arrival]} {
        lappend skew_arrivals $arrival
    }
}
set skew_latency_cap [expr {[tcl::mathop::+ {*}$skew_arrivals] / [llength $skew_arrivals] + $skew_latency_window}]
puts [format "closure: useful skew keeps clock arrivals under %.3f ns" $skew_latency_cap]
set skew_cells 0
set skew_registers {}
for {set round 0} {$round < $skew_max_cells} {incr round} {
    lassign [skew_round $skew_latency_cap] groups registers
    if {$groups == 0} {
        break
    }
    incr skew_cells $groups
    lappend skew_registers $registers
}
puts "closure: useful skew rounds, registers delayed in each: $skew_registers"
record closure useful_skew_cells $skew_cells

# A delay cell's output edge is slow: in run T28, eleven register clock
# pins behind them reached 0.18 to 0.25 ns at the slow corner. The last
# delay cell of each chain, here and at the sample registers, drives a
# clock buffer at its registers instead.
set skew_buffers 0
foreach inst [[block] getInsts] {
    if {![string match useful_skew* [$inst getName]] && ![string match sample_clock_delay* [$inst getName]]} {
        continue
    }
    if {[string match useful_skew_buffer* [$inst getName]]} {
        continue
    }
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend pins [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/CLK"]
        }
    }
    if {[llength $pins] == 0} {
        continue
    }
    lassign [centroid [lmap pin $pins {sta::sta_to_db_inst [get_cells -of_objects $pin]}]] x y
    insert_buffer -buffer_cell $clock_pin_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name useful_skew_buffer
    incr skew_buffers
}
record closure useful_skew_buffers $skew_buffers

# ===========================================================================
# Electrical, setup and hold repair
# ===========================================================================

# Setup is repaired once more on the extracted wires, where a few long
# nets that placement stretched still miss
set_dont_touch [get_cells $fixed_delay_cells]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
# The nets that repair adds carry no parasitics on the extracted view, and
# the repair took them as bare pins: 16 buffers of placement repair drove
# 0.61 to 0.71 pF at the slow corner after it (run T27, against 0.6 pF).
# A second pass judges every net on placement estimates, with a margin for
# the routes' detours, and the extracted wires then come back for timing.
estimate_parasitics -placement
repair_design -slew_margin $closure_slew_margin -cap_margin $closure_cap_margin
read_corner_spef $build_dir/route.spef
# Weak drivers on the failing paths are sized up before the repair, on the
# extracted wires: repair left four sg13g2_buf_1 fanout buffers of 0.55 to
# 0.99 ns each and a register driving 0.148 pF on the worst path of run
# T29 (-1.223 ns after extraction), where its own view had read +0.19 ns.
# Paths count as failing up to critical_slack_max on this view: in run T31
# the worst path after extraction (-0.917 ns) read better than the setup
# margin here, after useful skew, and kept three sg13g2_buf_1 of placement.
# Every weak buffer on such a path, and a scan register whose output edge
# is slower than critical_slew, goes to the next size of its kind.
set critical_upsized 0
set critical_pins {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $critical_slack_max] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output"} {
            lappend critical_pins $pin
        }
    }
}
set critical_cells {}
foreach pin $critical_pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[dict exists $critical_cells $name] || ![dict exists $critical_sizes $master]} {
        continue
    }
    # Buffers are sized up on sight: the ones that repair put in during
    # this stage carry no extracted wire yet, so their edge reads fast.
    set slew [get_property $pin slew_max]
    if {[string match sg13g2_buf_* $master]
        || ([string is double -strict $slew] && $slew > $critical_slew)} {
        dict set critical_cells $name [dict get $critical_sizes $master]
    }
}
dict for {name master} $critical_cells {
    replace_cell [get_cells $name] $master
    incr critical_upsized
}
record closure critical_upsized $critical_upsized
repair_timing -setup -setup_margin $closure_setup_margin -repair_tns 100 -max_passes 5 -skip_gate_cloning
unset_dont_touch [get_cells $fixed_delay_cells]

# The SRAM inputs allow 0.595 ns, a quarter of a cell pin's limit, and
# electrical repair left weak gates next to the pins over it. A pin whose
# edge is still slow gets a buffer of its own.
set sram_pin_buffers 0
foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $sram_pin_slew_limit} {
            set box [$iterm getBBox]
            insert_buffer -buffer_cell $sram_pin_buffer -load_pins $pin \
                -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
                -buffer_name sram_pin_buffer
            incr sram_pin_buffers
        }
    }
}
record closure sram_pin_buffers $sram_pin_buffers

# Nets that cross a row of SRAMs detour around it, up to 3.5 times their
# pins' distance (run T27: 2,961 um of wire for 853 um), so that their
# extracted capacitance passes the driver's limit where every estimate,
# and so electrical repair, saw none (16 buffers of placement repair at
# 0.61 to 0.71 pF against 0.6 pF). A buffer over its limit on the
# extracted wires is replaced by the next size whose limit holds the load
# with the margin.
with_output_to_variable capacitance_report {
    report_check_types -max_capacitance -violators -scenes slow
}
set upsized 0
foreach line [split $capacitance_report \n] {
    if {![regexp {^(\S+)/X\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name limit load]} {
        continue
    }
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || ![regexp {^sg13g2_buf_(\d+)$} [[$inst getMaster] getName] -> size]} {
        continue
    }
    foreach bigger {2 4 8 16} {
        if {$bigger > $size && $load <= $limit * $bigger / $size * (1.0 - $closure_cap_margin / 100.0)} {
            replace_cell [get_cells $name] sg13g2_buf_$bigger
            incr upsized
            break
        }
    }
}
record closure capacitance_upsized $upsized

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $closure_hold_margin -max_buffer_percent 2
set_dont_use $hold_cells

# ===========================================================================
# Cells that drive nothing
# ===========================================================================

# Gate cloning in placement repair can leave a copy whose loads the clock
# tree has taken over, with an input left open. The tree's own dummy loads
# drive nothing too, but have every input connected, and stay.
set removed 0
foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [string match sg13g2_fill* [$master getName]] || [$master getName] eq $antenna_diode} {
        continue
    }
    set outputs 0
    set loaded 0
    set open_inputs 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net eq "NULL"} {
            incr open_inputs
        }
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            incr loaded
        }
    }
    if {$outputs > 0 && $loaded == 0 && $open_inputs > 0} {
        puts "closure: removing [$inst getName] ([$master getName]), which drives nothing and has an open input"
        odb::dbInst_destroy $inst
        incr removed
    }
}
record closure removed_cells $removed

# ===========================================================================
# Placement and routing of the changes
# ===========================================================================

route_repairs closure $pins_before $held

save_checkpoint closure
