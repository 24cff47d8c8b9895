# ---------------------------------------------------------------------------
# eco_fix.tcl : the ECO's last repairs, on the extraction of its sized
# database: capacitance near the limits, and useful skew at setup misses
# ---------------------------------------------------------------------------

# The ECO's sizing stage repairs setup on the extraction of the ECO's
# routed database by gate sizing alone, and sizes up only buffers near
# their capacitance limit. This stage reads the extraction of that stage's
# result, which fits every net, and then:
#
# * sizes up each driver (scan registers and gates too) whose load is
#   within closure_cap_margin of its capacitance limit, or, at its largest
#   size, puts a buffer beside it that takes over its net. Sign-off reads the
#   extraction's capacitance times 1.12 at its slow corner; in run T63 it
#   found two pins over their limit, u_core.u_capture.started (315 fF of
#   300 fF) and an ECO buffer, and in run T67 the started register drove
#   291 fF on the flow's extraction.
# * gives a register whose input still misses setup a later clock edge, as
#   in the frozen chip's closure stage (flow/closure.tcl, useful skew): one
#   delay cell in front of its clock pin, shared by the misses on one clock
#   net, and a clock buffer behind it at the registers, provided that every
#   path from them keeps eco_skew_out_margin ns beyond eco_skew_step. In
#   run T67 the ECO's one setup miss after sizing was a frozen path into
#   u_core.u_spectrum.u_scale.stage_shift[0] (-0.191 ns on the final
#   extraction), which runs along the ECO area's edge; every path from that
#   register had 0.746 ns.
#
# Hold repair then pays for the later edges, and the changes are routed.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_closure.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/settings_eco.tcl

load_checkpoint eco_sizing
read_constraints
set_dont_use $closure_dont_use
set_propagated_clock [all_clocks]
read_corner_spef $build_dir/eco_sizing.spef

set pins_before [net_pins]
set held [placed_masters]

remove_fillers
global_route -start_incremental

record eco_fix setup_wns_before_ns [format %.3f [sta::worst_slack -max -corner slow]]
record eco_fix hold_wns_before_ns  [format %.3f [sta::worst_slack -min -corner fast]]

# A delayed register's clock arrival stays within skew_latency_window of
# the mean arrival of the core_clk registers, as in closure
# ===========================================================================
# Capacitance
# ===========================================================================

set drive_sizes {}
foreach cell [get_lib_cells */sg13g2_*] {
    if {[regexp {^(.*)_(\d+)$} [get_name $cell] -> base size]} {
        dict lappend drive_sizes $base $size
    }
}
proc next_size {master} {
    global drive_sizes closure_dont_use
    if {![regexp {^(.*)_(\d+)$} $master -> base size] || ![dict exists $drive_sizes $base]} {
        return ""
    }
    foreach other [lsort -integer -unique [dict get $drive_sizes $base]] {
        set candidate ${base}_$other
        set barred 0
        foreach pattern $closure_dont_use {
            set barred [expr {$barred || [string match $pattern $candidate]}]
        }
        if {$other > $size && !$barred} {
            return $candidate
        }
    }
    return ""
}

sta::redirect_string_begin
foreach scene {slow fast} {
    report_check_types -max_capacitance -scenes $scene -max_count 1000 -digits 4 -no_line_splits
}
set text [sta::redirect_string_end]
set parsed 0
set drivers {}
set driver_pins {}
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)} $line -> pin_name limit cap slack]} {
        continue
    }
    incr parsed
    if {$slack > $limit * $closure_cap_margin / 100.0 || [string match u_pad_* $pin_name]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
        fail "max_capacitance report: no pin $pin_name"
    }
    set cell [get_cells -of_objects $pin]
    dict set drivers [get_full_name $cell] [get_property $cell ref_name]
    dict set driver_pins [get_full_name $cell] $pin
}
if {$parsed == 0} {
    fail "max_capacitance report: no line parsed"
}
set cap_upsized 0
set cap_buffers 0
set cap_left {}
dict for {name master} $drivers {
    if {$master in $sram_masters} {
        lappend cap_left $name
        continue
    }
    set bigger [next_size $master]
    if {$bigger ne ""} {
        replace_cell [get_cells $name] $bigger
        incr cap_upsized
        continue
    }
    # At its largest size: a buffer beside it takes over its net
    lassign [inst_center [sta::sta_to_db_inst [get_cells $name]]] x y
    insert_buffer -buffer_cell $eco_cap_buffer -net [get_nets -of_objects [dict get $driver_pins $name]] \
        -location [list $x $y] -buffer_name eco_cap_buffer
    incr cap_buffers
}
record eco_fix capacitance_upsized $cap_upsized
record eco_fix capacitance_buffers $cap_buffers
record eco_fix capacitance_left    [llength $cap_left]
if {[llength $cap_left] > 0} {
    puts "eco_fix: SRAM pins near their capacitance limit: $cap_left"
}

# ===========================================================================
# Useful skew
# ===========================================================================

set arrivals {}
foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
    set arrival [rise_arrival $pin]
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters && [string is double -strict $arrival]} {
        lappend arrivals $arrival
    }
}
set latency_cap [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + $skew_latency_window}]

set groups {}
set left {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $eco_skew_setup_target] {
    set endpoint [get_property $path endpoint]
    set name [get_full_name $endpoint]
    if {[llength [get_ports -quiet $name]] > 0} {
        lappend left $name
        continue
    }
    set cell [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq "" || ![string match sg13g2_*df* [get_property $cell ref_name]]} {
        lappend left $name
        continue
    }
    set arrival [rise_arrival $clock_pin]
    if {![string is double -strict $arrival] || $arrival + $eco_skew_step > $latency_cap} {
        lappend left $name
        continue
    }
    set out [find_timing_paths -from $cell -path_delay max -scenes slow]
    if {[llength $out] > 0 && [get_property [lindex $out 0] slack] < $eco_skew_step + $eco_skew_out_margin} {
        lappend left $name
        continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
}

set registers 0
dict for {net pins} $groups {
    lassign [centroid [lmap pin $pins {sta::sta_to_db_inst [get_cells -of_objects $pin]}]] x y
    set delay [insert_buffer -buffer_cell $eco_skew_delay_cell -load_pins $pins -location [list $x $y] \
                   -buffer_name eco_skew]
    insert_buffer -buffer_cell $clock_pin_buffer -load_pins $pins -location [list $x $y] \
        -buffer_name eco_skew_buffer
    incr registers [llength $pins]
    puts "eco_skew: [llength $pins] registers on $net behind [get_full_name $delay]"
}
record eco_fix skew_cells     [dict size $groups]
record eco_fix skew_registers $registers
record eco_fix misses_left    [llength $left]

# Hold repair for the later edges, as in the sizing stage
set_dont_touch [get_cells $fixed_delay_cells]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $closure_hold_margin -max_buffer_percent 1
set_dont_use $hold_cells
unset_dont_touch [get_cells $fixed_delay_cells]
record eco_fix setup_wns_view_ns [format %.3f [sta::worst_slack -max -corner slow]]
record eco_fix hold_wns_view_ns  [format %.3f [sta::worst_slack -min -corner fast]]

# ===========================================================================
# Placement and routing of the changes
# ===========================================================================

set antenna_lock_placed 1
route_repairs eco_fix $pins_before $held

save_checkpoint eco_fix
