# ---------------------------------------------------------------------------
# sizing.tcl : setup repair by gate sizing on the closure database's own
# extraction, and hold repair after it
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_closure.tcl
source $::env(FLOW_DIR)/settings_sizing.tcl
source $::env(FLOW_DIR)/repair.tcl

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
load_checkpoint closure
read_constraints
set_dont_use $closure_dont_use
set_propagated_clock [all_clocks]
read_corner_spef $build_dir/closure.spef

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
    record sizing setup_wns_ns_$suffix [report_figure {report_worst_slack -max -digits 3} {worst slack max}]
    record sizing setup_tns_ns_$suffix [report_figure {report_tns -max -digits 3} {tns max}]
    record sizing hold_wns_ns_$suffix  [report_figure {report_worst_slack -min -digits 3} {worst slack min}]
}
slack_figures before

set pins_before [net_pins]
set held [placed_masters]

remove_fillers
global_route -start_incremental

# ===========================================================================
# Antenna nets of closure
# ===========================================================================

# A gate pin that closure's reroute left over the Metal2 ratio gets a
# buffer of its own in front of it, whose larger input carries the long
# wire. Diodes did not clear these: on run T32's closure database three
# rounds of them, placed beside the gate, took one net from 202.35 to
# 212.73 on Metal2.
set antenna_report $build_dir/sizing.antenna.rpt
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
record sizing antenna_buffers [llength $antenna_pins]

# ===========================================================================
# Sizing and hold repair
# ===========================================================================


set_dont_touch [get_cells $fixed_delay_cells]
repair_timing -setup -setup_margin $sizing_setup_margin -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap -repair_tns 100 -max_passes $sizing_passes

set resized 0
dict for {name master} $held {
    set inst [[block] findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
record sizing resized_cells $resized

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

route_repairs sizing $pins_before $held

save_checkpoint sizing
