# ---------------------------------------------------------------------------
# sizing.tcl : setup repair by gate sizing on the closure database's own
# extraction, and hold repair after it (also the ECO's sizing stage)
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_closure.tcl
source $::env(FLOW_DIR)/settings_sizing.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/clock_pins.tcl

# Closure judges the nets that its repairs change on estimates: in run T32
# its own view read +0.555 ns on the worst path and the extraction of its
# database -0.627 ns. This stage reads that extraction, which fits every
# net of the database, and sizes cells only. A resized cell keeps its
# nets, whose extracted wires the timing engine keeps and whose new pin
# loads it takes: on run T32's closure database, 20 cells sized up read
# +0.010 ns, and the same again after the parasitics were read anew. Pin
# swaps, new buffers and removed buffers are left out, since their nets
# would carry no wire (a trial with pin swaps read +0.098 ns in the
# repair's view and -0.101 ns after reading the parasitics anew).
#
# The stage sizes the closure database (stage sizing), or the ECO's routed
# database (stage eco_sizing, from flow/eco_sizing.tcl), each on the
# extraction of the database that it loads
if {![info exists sizing_stage]} {
    set sizing_stage sizing
    set sizing_from  closure
}
if {[info exists sizing_overrides]} {
    dict for {name value} $sizing_overrides {
        set $name $value
    }
}
set sizing_spef $build_dir/$sizing_from.spef
load_checkpoint $sizing_from
read_constraints
set_dont_use $closure_dont_use
set_propagated_clock [all_clocks]
read_corner_spef $sizing_spef

# Worst setup and hold slack and setup TNS over both corners, as the
# timing engine reports them
proc report_figure {command pattern} {
    sta::redirect_string_begin
    set status [catch {{*}$command} message]
    set text [sta::redirect_string_end]
    if {$status != 0} {
        fail "'$command' failed: $message"
    }
    if {![regexp "$pattern (-?\\d+\\.\\d+)" $text -> value]} {
        fail "unparsed '$command' report: $text"
    }
    return $value
}
proc slack_figures {suffix} {
    global sizing_stage
    record $sizing_stage setup_wns_ns_$suffix [report_figure {report_worst_slack -max -digits 3} {worst slack max}]
    record $sizing_stage setup_tns_ns_$suffix [report_figure {report_tns -max -digits 3} {tns max}]
    record $sizing_stage hold_wns_ns_$suffix  [report_figure {report_worst_slack -min -digits 3} {worst slack min}]
}
slack_figures before

set pins_before [net_pins]
set held [placed_masters]

remove_fillers
global_route -start_incremental

# ===========================================================================
# Clock pins with slow edges
# ===========================================================================

# Off in both uses (sizing_clock_pins 0): the frozen chip's closure stage
# and the ECO's clock pin stage (flow/eco_clock_pins.tcl) have already
# given the pins their buffers. Buffers put in here carry no extracted
# wire in the stage's view: in run E9, with this on for the ECO, hold
# repair read +0.051 ns and the extraction of its result -0.078 ns.
if {$sizing_clock_pins} {
    buffer_slow_clock_pins $sizing_stage
}

# ===========================================================================
# Antenna nets of closure
# ===========================================================================

# A gate pin that closure's reroute left over the Metal2 ratio gets a
# buffer of its own in front of it, whose larger input carries the long
# wire. Diodes did not clear these: on run T32's closure database three
# rounds of them, placed beside the gate, took one net from 202.35 to
# 212.73 on Metal2.
set antenna_report $build_dir/$sizing_stage.antenna.rpt
file delete -force $antenna_report
set antenna_nets [check_antennas -report_file $antenna_report]
set antenna_pins {}
if {$antenna_nets > 0} {
    set handle [open $antenna_report]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*Pin:\s+(\S+)/(\S+)} $line -> inst_name pin_name]} {
            set pin [list $inst_name $pin_name]
        }
        if {[string match *VIOLATED* $line] && $pin ni $antenna_pins} {
            lappend antenna_pins $pin
        }
    }
    close $handle
}
if {$antenna_nets > 0 && [llength $antenna_pins] == 0} {
    fail "$antenna_report: $antenna_nets antenna nets, but no violated pin parsed"
}
foreach pin $antenna_pins {
    lassign $pin inst_name pin_name
    set inst [[block] findInst $inst_name]
    if {$inst eq "NULL"} {
        fail "$antenna_report: no instance $inst_name"
    }
    lassign [inst_center $inst] x y
    insert_buffer -buffer_cell $antenna_buffer -load_pins [get_pins "[string map {\\ ""} $inst_name]/$pin_name"] \
        -location [list $x $y] -buffer_name antenna_buffer
}
record $sizing_stage antenna_buffers [llength $antenna_pins]

# Drive sizes of each cell family, and whether a master is its largest
set drive_sizes {}
foreach cell [get_lib_cells */sg13g2_*] {
    set name [get_name $cell]
    if {[regexp {^(.*)_(\d+)$} $name -> base size]} {
        dict lappend drive_sizes $base $size
    }
}
proc largest_size {master} {
    global drive_sizes
    if {![regexp {^(.*)_(\d+)$} $master -> base size]} {
        return 1
    }
    return [expr {$size >= [tcl::mathfunc::max {*}[dict get $drive_sizes $base]]}]
}

# ===========================================================================
# Capacitance after closure's reroute
# ===========================================================================

# Closure sizes up the buffers over their capacitance limit on the routing
# stage's extraction, ahead of its own reroute, which can lengthen a net
# again: in run T39 a sg13g2_buf_2 of placement repair drove 0.587 pF of a
# 1 mm net before it and 0.625 pF after (limit 0.6 pF). Here every buffer
# within the closure margin of its limit on closure's extraction goes to
# the next size that holds its load with the margin. In run T40, where
# only the buffers over the limit were sized up, another sg13g2_buf_2 read
# 0.600 pF here and 0.601 pF at sign-off.
set buffer_limits {}
set handle [open $platform_dir/lib/sg13g2_stdcell_[lindex $corner_suffix(slow) 0].lib]
set cell ""
set output_pin 0
foreach line [split [read $handle] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> name]} {
        set cell [expr {[regexp {^sg13g2_buf_\d+$} $name] ? $name : ""}]
        set output_pin 0
    } elseif {$cell ne "" && [regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
        set output_pin [expr {$pin eq "X"}]
    } elseif {$cell ne "" && $output_pin && [regexp {max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
        dict set buffer_limits $cell $value
    }
}
close $handle
if {[dict size $buffer_limits] < 5} {
    fail "slow Liberty: capacitance limits of [dict size $buffer_limits] buffers parsed"
}

set upsized 0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $buffer_limits $master] || [[$inst findITerm X] getNet] eq "NULL"
        || [[[$inst findITerm X] getNet] getSigType] ne "SIGNAL"} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    set pin [get_pins -quiet $name/X]
    if {[llength $pin] != 1} {
        fail "no timing pin $name/X"
    }
    set load [expr {[[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max] * 1e12}]
    set keep [expr {1.0 - $closure_cap_margin / 100.0}]
    if {$load <= [dict get $buffer_limits $master] * $keep} {
        continue
    }
    foreach bigger [lsort -real [lmap {other limit} $buffer_limits {set limit}]] {
        set candidate [lindex [dict keys [dict filter $buffer_limits value $bigger]] 0]
        if {$bigger > [dict get $buffer_limits $master] && $load <= $bigger * $keep} {
            replace_cell [get_cells $name] $candidate
            incr upsized
            break
        }
    }
}
record $sizing_stage capacitance_upsized $upsized

# ===========================================================================
# Slew after the ECO's reroute
# ===========================================================================

# The ECO's routing takes the Metal2 wires of frozen nets off the new
# cells' pins and routes those nets again, which can lengthen them: in run
# E4 a frozen net of the butterfly reached 2.596 ns of slew at the slow
# corner against its pins' limit of 2.507 ns. With sizing_slew_upsize set,
# the driver of every pin within the closure margin of its slew limit on
# the extraction goes to the next drive size of its family, or, at its
# largest size (the driver of that net was an sg13g2_xor2_1), gets a
# buffer below. The pads face
# the board, and sign-off holds their pins to their delay tables instead.
# The frozen chip's sizing stage leaves this off, so that it repeats
# run T42.
set slew_pins {}
if {$sizing_slew_upsize} {
    set driver_pins {}
    sta::redirect_string_begin
    report_check_types -max_slew -scenes slow -max_count 1000 -digits 3 -no_line_splits
    set text [sta::redirect_string_end]
    set parsed 0
    set drivers {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)} $line -> pin_name limit slew slack]} {
            continue
        }
        incr parsed
        if {$slack > $limit * $closure_slew_margin / 100.0 || [string match u_pad_* $pin_name]} {
            continue
        }
        set pin [get_pins -quiet $pin_name]
        if {[llength $pin] != 1} {
            fail "max_slew report: no pin $pin_name"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            dict set drivers [get_full_name $cell] [get_property $cell ref_name]
            dict set driver_pins [get_full_name $cell] [get_full_name $driver]
        }
    }
    if {$parsed == 0} {
        fail "max_slew report: no line parsed"
    }
    set slew_upsized 0
    dict for {name master} $drivers {
        set bigger ""
        if {$master ni $sram_masters && [regexp {^(.*)_(\d+)$} $master -> base size]
            && [dict exists $drive_sizes $base]} {
            foreach other [lsort -integer -unique [dict get $drive_sizes $base]] {
                set candidate ${base}_$other
                set barred 0
                foreach pattern $closure_dont_use {
                    set barred [expr {$barred || [string match $pattern $candidate]}]
                }
                if {$other > $size && !$barred} {
                    set bigger $candidate
                    break
                }
            }
        }
        if {$bigger eq ""} {
            lappend slew_pins [dict get $driver_pins $name]
            continue
        }
        replace_cell [get_cells $name] $bigger
        incr slew_upsized
    }
    record $sizing_stage slew_upsized $slew_upsized
}

# ===========================================================================
# Sizing and hold repair
# ===========================================================================

proc size_up {} {
    global sizing_setup_margin sizing_passes
    repair_timing -setup -setup_margin $sizing_setup_margin -skip_buffering -skip_gate_cloning \
        -skip_buffer_removal -skip_pin_swap -repair_tns 100 -max_passes $sizing_passes
}

set_dont_touch [get_cells $fixed_delay_cells]
size_up

set resized 0
dict for {name master} $held {
    set inst [[block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
record $sizing_stage resized_cells $resized

# ===========================================================================
# Buffers behind weak drivers
# ===========================================================================

# A gate at its largest size that drives a long wire on a path still under
# the margin gets a buffer beside it, which takes over the wire. A copy of
# the extraction hangs the wire's parasitics on the buffer's output, so
# that the view fits every net but the short new ones between gate and
# buffer. On run T36's closure database sizing alone stopped at -0.118 ns,
# with a sg13g2_xor2_1 and a sg13g2_nand4_1 driving 49 and 39 fF of wire
# for 1.59 ns on the worst path.

set weak_pins {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count $sizing_paths -endpoint_path_count 1 \
                  -slack_max $sizing_setup_margin] {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master] || $master in $sram_masters || ![largest_size $master]} {
            continue
        }
        set net [get_nets -of_objects $pin]
        if {[$net wire_capacitance [sta::cmd_scene] max] * 1e12 > $sizing_buffer_wire_cap
            && [get_full_name $pin] ni $weak_pins} {
            lappend weak_pins [get_full_name $pin]
        }
    }
}
set weak_pins [lrange $weak_pins 0 [expr {$sizing_buffer_max - 1}]]

# SPEF names of the extraction, without their escapes
proc spef_names {text} {
    set names {}
    set start [string first "*NAME_MAP" $text]
    set end [string first "*PORTS" $text]
    foreach line [split [string range $text $start $end] \n] {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
            dict set names [string map {\\ ""} $name] $index
        }
    }
    return $names
}

# A buffer beside the driver of each pin, which takes over the driver's
# net and its wire. The net's section of the SPEF text in the variable
# named by spef_var gets the buffer's output as its driver, so that the
# view fits every net but the short new ones between gate and buffer.
# Returns the buffers' names.
proc buffer_drivers {pin_names spef_var name} {
    global sizing_spef sizing_buffer
    upvar $spef_var spef
    set spef_index [spef_names $spef]
    set buffers {}
    foreach pin_name $pin_names {
        set pin [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        set net_name [get_full_name [get_nets -of_objects $pin]]
        set cell_name [string map {\\ ""} [get_full_name $cell]]
        if {![dict exists $spef_index $cell_name] || ![dict exists $spef_index [string map {\\ ""} $net_name]]} {
            fail "[file tail $sizing_spef]: no name for $cell_name or $net_name"
        }
        set driver_index [dict get $spef_index $cell_name]
        set net_index [dict get $spef_index [string map {\\ ""} $net_name]]
        lassign [inst_center [sta::sta_to_db_inst $cell]] x y
        set buffer [insert_buffer -buffer_cell $sizing_buffer -net [get_nets $net_name] -location [list $x $y] \
                        -buffer_name $name]
        set buffer_name [get_full_name $buffer]
        lappend buffers $buffer_name

        # The net's section: its driver pin becomes the buffer's output
        set header "\n*D_NET *$net_index "
        set start [string first $header $spef]
        set end [string first "\n*END" $spef $start]
        if {$start < 0 || $end < 0} {
            fail "[file tail $sizing_spef]: no section for net $net_name"
        }
        set driver "*$driver_index:[lindex [split $pin_name /] end]"
        set section [string range $spef $start $end]
        regsub {(\*I \S+:X O \*D )\S+} [string map [list "$driver " "$buffer_name:X " "$driver\n" "$buffer_name:X\n"] $section] \
            "\\1$sizing_buffer" section
        set spef [string replace $spef $start $end $section]
    }
    return $buffers
}

# The view's SPEF text, which the buffers below change
set view_spef $build_dir/${sizing_stage}_view.spef
set handle [open $sizing_spef]
set spef [read $handle]
close $handle
proc write_view {text} {
    global view_spef
    set handle [open $view_spef w]
    puts -nonewline $handle $text
    close $handle
    read_corner_spef $view_spef
}

# Drivers at their largest size over the slew margin, from the slew
# section above, each get a buffer that stays
set slew_buffers {}
if {[llength $slew_pins] > 0} {
    set slew_buffers [buffer_drivers $slew_pins spef slew_driver_buffer]
    write_view $spef
}
record $sizing_stage slew_driver_buffers [llength $slew_buffers]

set weak_left {}
foreach pin_name $weak_pins {
    if {$pin_name ni $slew_pins} {
        lappend weak_left $pin_name
    }
}
set weak_pins $weak_left
set buffered {}
if {[llength $weak_pins] > 0} {
    set before [report_figure {report_worst_slack -max -digits 3} {worst slack max}]
    set kept $spef
    set buffered [buffer_drivers $weak_pins spef weak_driver_buffer]
    write_view $spef
    size_up
    set after [report_figure {report_worst_slack -max -digits 3} {worst slack max}]
    puts "sizing: [llength $buffered] buffers behind weak drivers, worst slack $before -> $after ns"
    if {$after <= $before} {
        remove_buffers [get_cells $buffered]
        if {[llength $slew_buffers] > 0} {
            write_view $kept
        } else {
            read_corner_spef $sizing_spef
        }
        set buffered {}
    }
}
record $sizing_stage weak_driver_buffers [llength $buffered]

# Hold repair after the sizing, which speeds up paths that hold may need:
# its buffers stand next to the pins that they delay, on short new nets
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $closure_hold_margin -max_buffer_percent 1
set_dont_use $hold_cells
unset_dont_touch [get_cells $fixed_delay_cells]
slack_figures view

# ===========================================================================
# Placement and routing of the changes
# ===========================================================================

route_repairs $sizing_stage $pins_before $held

save_checkpoint $sizing_stage
