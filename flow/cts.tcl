# ---------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock taps and timing repair
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint place
read_constraints

# ===========================================================================
# Clock trees
# ===========================================================================

# The tree builder moves the clock multiplexers that it hangs on its trees:
# the SPI clock multiplexer, placed at the SPI block, went 900 um south in
# a trial of this stage (from the placement of run T26). The SPI clock
# cells stay where placement put them.
set spi_clock_cells {}
foreach name [list [lindex [split $spi_clock_mux_output /] 0] [lindex [split [lindex $spi_fall_mux_inputs 0] /] 0]] {
    set inst [[block] findInst $name]
    if {$inst eq "NULL"} {
        fail "no SPI clock cell $name"
    }
    lappend spi_clock_cells $inst
}
set inverting [[lindex $spi_clock_cells 1] findITerm [lindex [split [lindex $spi_fall_mux_inputs 0] /] 1]]
lappend spi_clock_cells [[[$inverting getNet] getFirstOutput] getInst]
foreach inst $spi_clock_cells {
    $inst setPlacementStatus FIRM
}

# ===========================================================================
# Front-end sample registers
# ===========================================================================

# The registers behind the fe_data pads stand in groups along the west
# edge, and a group far from the front-end clock multiplexer ends up on a
# long leaf of the multiplexer's tree, buffered for its length. In scan
# shift core_clk reaches them through that tree: in run T63 sample[0] to
# [3], 1,350 um from the multiplexer, saw the edge 1.80 ns after the mean
# of the core_clk registers, against sign-off's 1.2 ns. Each group farther
# than sample_clone_distance from the multiplexer gets a copy of it at the
# group's centre, on the same three inputs, and the tree builder gives the
# copy's output a tree of its own. In release 1.0.2 (run T59) placement's
# repair had made such a copy for the same four registers, and they met
# the limit.
proc sample_port_registers {} {
    set cells {}
    foreach path [find_timing_paths -from [get_ports {fe_data[*]}] -path_delay max \
                      -group_path_count 100 -endpoint_path_count 1] {
        set endpoint [get_property $path endpoint]
        if {[get_name $endpoint] eq "D"} {
            lappend cells [sta::sta_to_db_inst [get_cells -of_objects $endpoint]]
        }
    }
    return [lsort -unique $cells]
}
set fe_mux [[block] findInst $fe_clock_mux]
if {$fe_mux eq "NULL"} {
    fail "no front-end clock multiplexer $fe_clock_mux"
}
lassign [inst_center $fe_mux] mux_x mux_y
set sample_registers {}
foreach inst [sample_port_registers] {
    lassign [inst_center $inst] x y
    lappend sample_registers [list $y $x $inst]
}
if {[llength $sample_registers] == 0} {
    fail "no register found behind the fe_data ports"
}
set sample_groups {}
set group {}
set last_y ""
foreach entry [lsort -real -index 0 $sample_registers] {
    lassign $entry y x inst
    if {$last_y ne "" && $y - $last_y > $sample_group_gap} {
        lappend sample_groups $group
        set group {}
    }
    lappend group $inst
    set last_y $y
}
lappend sample_groups $group
set sample_clones 0
foreach group $sample_groups {
    lassign [centroid $group] group_x group_y
    if {hypot($group_x - $mux_x, $group_y - $mux_y) <= $sample_clone_distance} {
        continue
    }
    set clone [odb::dbInst_create [block] [$fe_mux getMaster] fe_clock_mux_copy_$sample_clones]
    foreach pin {A0 A1 S} {
        [$clone findITerm $pin] connect [[$fe_mux findITerm $pin] getNet]
    }
    set net [odb::dbNet_create [block] fe_clk_samples_$sample_clones]
    [$clone findITerm X] connect $net
    foreach inst $group {
        set clock_pin [$inst findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect $net
    }
    set master [$clone getMaster]
    $clone setLocation [dbu [expr {$group_x - [microns [$master getWidth]] / 2}]] \
        [dbu [expr {$group_y - [microns [$master getHeight]] / 2}]]
    $clone setPlacementStatus PLACED
    puts [format "cts: multiplexer copy %d at (%.1f, %.1f) um for %d sample registers, %.0f um from %s" \
        $sample_clones $group_x $group_y [llength $group] [expr {hypot($group_x - $mux_x, $group_y - $mux_y)}] $fe_clock_mux]
    incr sample_clones
}
record cts sample_clock_copies $sample_clones
connect_supplies
detailed_placement -max_displacement $legalize_displacement

# Liberty's fanout limit of 8 holds on clock nets too, so leaf clusters
# take at most 8 sinks. The clock gates and multiplexers form a tree of
# their own, clustered by a few hundred um.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_gate_cluster_size \
    -macro_clustering_max_diameter $cts_gate_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none -repair_clock_nets
connect_supplies
step_digest cts clock_tree_synthesis

set_propagated_clock [all_clocks]
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
step_digest cts detailed_placement_1

# ===========================================================================
# Insertion delay
# ===========================================================================

source $::env(FLOW_DIR)/clock_balance.tcl
step_digest cts clock_balance

# The tree builder hangs the falling-edge multiplexer and its inverter on
# leaves of the SPI tree, so that the falling-edge registers sit a whole
# tree deeper than the rising-edge ones. Both move to the tree's root.
set spi_root_cell [[block] findInst [lindex [split $spi_clock_mux_output /] 0]]
set spi_root_net [[$spi_root_cell findITerm [lindex [split $spi_clock_mux_output /] 1]] getNet]
set spi_fall_cell [[block] findInst [lindex [split [lindex $spi_fall_mux_inputs 0] /] 0]]
set spi_inverting [$spi_fall_cell findITerm [lindex [split [lindex $spi_fall_mux_inputs 0] /] 1]]
set spi_inverter [[[$spi_inverting getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$spi_inverter getMaster] getName]]} {
    fail "[$spi_inverter getName] drives the inverting input of the falling-edge multiplexer"
}
foreach iterm [list [$spi_inverter findITerm A] [$spi_fall_cell findITerm [lindex [split [lindex $spi_fall_mux_inputs 1] /] 1]]] {
    $iterm disconnect
    $iterm connect $spi_root_net
}
estimate_parasitics -placement

# A falling spi_sck edge leaves the input pad 1.95 ns after a rising one at
# the slow corner, so the falling-edge SPI registers see their edge well
# after the rising-edge ones, and mosi_bit, the one rising-edge register on
# an SPI port path, leads the mean of the SPI port registers (run T24:
# 1.515 ns against 1.5 ns). Delay cells go in front of the clock pin of
# each port register that leads the mean by more than spi_func_skew_target,
# one round at a time. Only the port registers are delayed: delay in front
# of every rising-edge register put all of them late against core_clk in
# shift (run T24: 1.909 ns against 1.2 ns).

# Register clock pins below a clock net, through buffers, delay cells,
# inverters and multiplexers
proc clock_sink_pins {net} {
    set pins {}
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf_|inv_|mux2_|dlygate)} [[$inst getMaster] getName]]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [get_pins "[string map {\\ ""} [$inst getName]]/CLK"]
            }
        }
    }
    return $pins
}

# Clock latency of a register clock pin: its latest rising arrival, less
# the clock edge that launched it (the falling-edge SPI registers see the
# falling edge of SCK at half its period)
proc clock_latency {pin edge} {
    return [expr {[rise_arrival $pin] - $edge}]
}

# Port skew as sign-off measures it, estimated on placement parasitics:
# for each mode, the mean latency of the port registers and the register
# furthest from it. Functional: the registers on paths from and to the SPI
# ports, the asynchronous ones that spi_cs_n resets among them (8 in run
# T24). Shift: every register on core_clk, of which the SPI ones are the
# concern.
proc spi_port_registers {} {
    set cells {}
    foreach path [find_timing_paths -from [get_ports {spi_mosi spi_cs_n}] -path_delay max \
                      -group_path_count 100 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[get_name $pin] in {D RESET_B}} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    foreach path [find_timing_paths -to [get_ports spi_miso] -path_delay max \
                      -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
        set pin [get_property $path startpoint]
        if {[get_name $pin] in {CLK Q}} {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
    }
    if {[llength $cells] == 0} {
        fail "no SPI port register found"
    }
    return [lsort -unique $cells]
}

proc spi_skew {mode} {
    global sram_masters spi_root_net
    if {$mode eq "func"} {
        set_case_analysis 0 [get_ports scan_mode]
        set half [expr {[get_property [get_clocks spi_sck] period] / 2.0}]
        set pins {}
        foreach cell [spi_port_registers] {
            lappend pins [get_pins $cell/CLK]
        }
    } else {
        set_case_analysis 1 [get_ports scan_mode]
        set half 0.0
        set pins {}
        foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
            if {[get_property [get_cells -of_objects $pin] ref_name] ni $sram_masters} {
                lappend pins $pin
            }
        }
    }
    set latencies {}
    foreach pin $pins {
        set arrival [rise_arrival $pin]
        if {![string is double -strict $arrival]} {
            continue
        }
        # A falling-edge register's arrival counts from the falling edge
        lappend latencies [expr {$arrival >= $half && $half > 0 ? $arrival - $half : $arrival}]
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set spi {}
    foreach pin [clock_sink_pins $spi_root_net] {
        set arrival [rise_arrival $pin]
        if {[string is double -strict $arrival]} {
            lappend spi [expr {$arrival >= $half && $half > 0 ? $arrival - $half : $arrival}]
        }
    }
    unset_case_analysis [get_ports scan_mode]
    if {$mode eq "func"} {
        set worst [expr {max(abs([tcl::mathfunc::min {*}$latencies] - $mean), abs([tcl::mathfunc::max {*}$latencies] - $mean))}]
        return [list $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $worst]
    }
    set worst [expr {max(abs([tcl::mathfunc::min {*}$spi] - $mean), abs([tcl::mathfunc::max {*}$spi] - $mean))}]
    return [list $mean [tcl::mathfunc::min {*}$spi] [tcl::mathfunc::max {*}$spi] $worst]
}

proc spi_early_port_pins {target} {
    set_case_analysis 0 [get_ports scan_mode]
    set half [expr {[get_property [get_clocks spi_sck] period] / 2.0}]
    set latencies {}
    foreach cell [spi_port_registers] {
        set pin [get_pins $cell/CLK]
        set arrival [rise_arrival $pin]
        if {[string is double -strict $arrival]} {
            lappend latencies [list $pin [expr {$arrival >= $half ? $arrival - $half : $arrival}]]
        }
    }
    unset_case_analysis [get_ports scan_mode]
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 1}]] / [llength $latencies]}]
    set early {}
    foreach entry $latencies {
        if {[lindex $entry 1] < $mean - $target} {
            lappend early [lindex $entry 0]
        }
    }
    return $early
}

set spi_rise_cells 0
for {set round 0} {$round < $spi_rise_delay_max} {incr round} {
    lassign [spi_skew func] mean early late worst
    puts [format "cts: SPI functional port skew %.3f ns (mean %.3f, %.3f to %.3f)" $worst $mean $early $late]
    if {$worst <= $spi_func_skew_target} {
        break
    }
    set pins [spi_early_port_pins $spi_func_skew_target]
    if {[llength $pins] == 0} {
        break
    }
    foreach pin $pins {
        lassign [inst_center [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
        insert_buffer -buffer_cell $spi_rise_delay_cell -load_pins $pin -location [list $x $y] \
            -buffer_name spi_clock_delay
        incr spi_rise_cells
    }
    connect_supplies
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}
record cts spi_rise_delay_cells $spi_rise_cells
step_digest cts spi_rise_delay

# ===========================================================================
# SPI tree in shift
# ===========================================================================

# In shift core_clk reaches the SPI registers through the SPI clock
# multiplexer, and port skew holds every register within 1.2 ns of the
# mean (3% of the shift period). The tree builder hangs the multiplexer's
# core_clk input on a leaf of the core tree, a whole tree deep, and the SPI
# trees come on top (run T24: the SPI registers at up to 6.05 ns against a
# mean of 4.14 ns). The input gets a branch of its own instead: a buffer
# beside the core tree node whose arrival, with the branch and the SPI
# trees, lands nearest below the mean, repeaters every spi_tap_repeat um
# to the multiplexer, and delay cells at the multiplexer for the rest.
lassign [split $spi_clock_mux_core_input /] spi_mux_name spi_mux_pin
set spi_mux_iterm [[[block] findInst $spi_mux_name] findITerm $spi_mux_pin]
set spi_core_pin [get_pins $spi_clock_mux_core_input]
set core_pad [string map {\\ ""} [[port_pad core_clk] getName]]
if {[clock_source_cell $spi_core_pin] ne $core_pad} {
    fail "$spi_clock_mux_core_input is not on the core_clk tree ([clock_source_cell $spi_core_pin])"
}
lassign [spi_skew shift] mean early late worst
puts [format "cts: SPI shift latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns before the tap" $early $late $mean $worst]
set below [expr {($early + $late) / 2.0 - [rise_arrival $spi_core_pin]}]
set wanted [expr {$mean - $below}]
lassign [inst_center [$spi_mux_iterm getInst]] mux_x mux_y
set best ""
set best_estimate 0.0
foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
        continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[clock_source_cell [get_pins $name/A]] ne $core_pad} {
        continue
    }
    set arrival [rise_arrival [get_pins $name/X]]
    if {![string is double -strict $arrival]} {
        continue
    }
    lassign [inst_center $inst] x y
    set distance [expr {abs($x - $mux_x) + abs($y - $mux_y)}]
    set estimate [expr {$arrival + $spi_tap_delay + $spi_tap_delay_per_mm * $distance / 1000.0}]
    if {$estimate <= $wanted && ($best eq "" || $estimate > $best_estimate)} {
        set best $inst
        set best_estimate $estimate
    }
}
if {$best ne ""} {
    set old_net [$spi_mux_iterm getNet]
    $spi_mux_iterm disconnect
    $spi_mux_iterm connect [[$best findITerm X] getNet]
    # Buffers and delay cells that fed the multiplexer alone go
    set removed_tap_cells 0
    while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
        set old_driver [$old_net getFirstOutput]
        if {$old_driver eq "NULL"} {
            break
        }
        set old_inst [$old_driver getInst]
        if {![regexp {^sg13g2_(buf_|dlygate)} [[$old_inst getMaster] getName]]} {
            break
        }
        set input [[$old_inst findITerm A] getNet]
        odb::dbInst_destroy $old_inst
        odb::dbNet_destroy $old_net
        incr removed_tap_cells
        set old_net $input
    }
    record cts spi_tap_cells_removed $removed_tap_cells
    estimate_parasitics -placement
    # The branch: repeaters from the multiplexer back to the node, the last
    # one beside the node
    lassign [inst_center $best] tap_x tap_y
    set distance [expr {abs($tap_x - $mux_x) + abs($tap_y - $mux_y)}]
    set repeaters [expr {int(floor($distance / $spi_tap_repeat))}]
    set load $spi_core_pin
    for {set index $repeaters} {$index >= 0} {incr index -1} {
        set fraction [expr {double($index) / ($repeaters + 1)}]
        set x [expr {$tap_x + ($mux_x - $tap_x) * $fraction}]
        set y [expr {$tap_y + ($mux_y - $tap_y) * $fraction}]
        set repeater [insert_buffer -buffer_cell $spi_tap_buffer -load_pins $load -location [list $x $y] \
            -buffer_name spi_tap]
        set load [get_pins [get_full_name $repeater]/A]
    }
    puts [format "cts: SPI multiplexer's core_clk input on a branch of %d buffers from %s at %.3f ns (%.0f um, wanted %.3f ns)" \
        [expr {$repeaters + 1}] [$best getName] [rise_arrival [get_pins [string map {\\ ""} [$best getName]]/X]] \
        $distance $wanted]
    record cts spi_tap_buffers [expr {$repeaters + 1}]
    connect_supplies
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}
set spi_shift_cells 0
while {1} {
    lassign [spi_skew shift] mean early late worst
    puts [format "cts: SPI shift latency %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" $early $late $mean $worst]
    if {$early >= $mean - $spi_shift_window || $late >= $mean + $spi_shift_window
        || $spi_shift_cells >= $spi_shift_delay_max} {
        break
    }
    insert_buffer -buffer_cell $spi_shift_delay_cell -load_pins [get_pins $spi_clock_mux_core_input] \
        -location [list $mux_x $mux_y] -buffer_name spi_shift_delay
    incr spi_shift_cells
    connect_supplies
    detailed_placement -max_displacement $legalize_displacement
    estimate_parasitics -placement
}
record cts spi_shift_delay_cells $spi_shift_cells
record cts spi_shift_skew_est_ns [format %.3f $worst]
lassign [spi_skew func] mean early late worst
record cts spi_func_skew_est_ns [format %.3f $worst]

# ===========================================================================
# Pad delays
# ===========================================================================

# spi_cs_n may fall 2 ns after a falling SCK edge, which reaches the
# falling-edge SPI registers through several ns of pad and tree, so the
# frame reset that it releases is delayed for removal. The chain sits on
# the spi_cs_n input of the gate that forms the frame reset, so that rst_n
# keeps its one-period bound. Recovery is checked against the next falling
# edge, half a period after the first rising one.
proc pad_behind {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
            return ""
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match sg13g2_IOPad* $master]} {
            return [get_full_name $cell]
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return ""
        }
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
}

set frame_gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $frame_reset_input]] \
    -filter "direction==output"]]
set frame_pin ""
set cs_pad [string map {\\ ""} [[port_pad spi_cs_n] getName]]
foreach pin [get_pins -of_objects $frame_gate -filter "direction==input"] {
    if {[pad_behind $pin] eq $cs_pad} {
        set frame_pin [get_full_name $pin]
    }
}
if {$frame_pin eq ""} {
    fail "no spi_cs_n input on the frame reset gate [get_full_name $frame_gate]"
}
for {set stage 0} {$stage < $frame_reset_delay_cells} {incr stage} {
    insert_buffer -buffer_cell $pad_delay_cell -load_pins [get_pins $frame_pin] -buffer_name frame_reset_delay
}

connect_supplies
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement
step_digest cts frame_reset_delay

# ===========================================================================
# SRAM clock taps
# ===========================================================================

# Each SRAM clock pin hangs on its bank's clock gate, ahead of the buffers
# that feed the read registers. One that leads those registers by more
# than the plan allows gets delay cells in front of its pin.
set added 0
foreach {name lead} [sram_clock_leads] {
    set steps 0
    while {$lead > $sram_clock_lead_max && $steps < 4} {
        set delay [get_full_name [insert_buffer -buffer_cell $sram_clock_delay_cell \
            -load_pins [get_pins $name/A_CLK] -buffer_name sram_clock_delay]]
        connect_supplies
        detailed_placement -max_displacement $legalize_displacement
        estimate_parasitics -placement
        set lead [dict get [sram_clock_leads] $name]
        incr added
        incr steps
    }
    puts [format "SRAM %s clock leads its read registers by %.3f ns" $name $lead]
}
record cts sram_clock_delay_cells $added
step_digest cts sram_clock_taps

# ===========================================================================
# Timing repair
# ===========================================================================

# The delay chain above is kept from resizing and removal while setup is
# repaired. Hold repair may insert ahead of them, which it cannot do at a
# driver whose loads are all untouchable.
set_dont_touch [get_cells $fixed_delay_cells]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
step_digest cts repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_gate_cloning
step_digest cts repair_timing_setup
unset_dont_touch [get_cells $fixed_delay_cells]

# Delay cells serve hold only, so they are freed for this step alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
step_digest cts repair_timing_hold
set_dont_use $hold_cells

connect_supplies
detailed_placement -max_displacement $legalize_displacement
step_digest cts detailed_placement_2
mirror_cells cts
step_digest cts mirror_cells
check_placement -verbose
estimate_parasitics -placement

# ===========================================================================
# Reports
# ===========================================================================

set report $build_dir/cts.timing.rpt
report_clock_latency -scenes slow -digits 3 > $report
report_checks -scenes slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report

set leads [dict values [sram_clock_leads]]
record cts setup_wns_slow_ns      [format %.3f [sta::worst_slack -max -corner slow]]
record cts setup_tns_slow_ns      [format %.3f [sta::total_negative_slack -max -corner slow]]
record cts hold_wns_fast_ns       [format %.3f [sta::worst_slack -min -corner fast]]
record cts hold_tns_fast_ns       [format %.3f [sta::total_negative_slack -min -corner fast]]
record cts sram_clock_lead_min_ns [format %.3f [tcl::mathfunc::min {*}$leads]]
record cts sram_clock_lead_max_ns [format %.3f [tcl::mathfunc::max {*}$leads]]

set buffers 0
set cells 0
foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isCore]} {
        continue
    }
    incr cells
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
}
record cts clock_buffers $buffers
record cts cells         $cells

foreach inst $spi_clock_cells {
    $inst setPlacementStatus PLACED
}
save_checkpoint cts
