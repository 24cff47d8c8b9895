# ---------------------------------------------------------------------------
# cts.tcl : clock trees, SRAM clock taps and timing repair
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint place
read_constraints

# ===========================================================================
# Clock trees
# ===========================================================================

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

set_propagated_clock [all_clocks]
detailed_placement -max_displacement $legalize_displacement
estimate_parasitics -placement

# ===========================================================================
# Insertion delay
# ===========================================================================

source $::env(FLOW_DIR)/clock_balance.tcl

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
# the slow corner, so the falling-edge SPI registers still see their edge
# well after the rising-edge ones. Delay cells go in front of every branch
# of the SPI tree that does not lead to the falling-edge multiplexer. More
# would put the rising-edge registers late against core_clk in shift.
lassign [split $spi_clock_mux_output /] spi_root_inst spi_root_pin
set spi_fall_inst $spi_fall_cell
set spi_path {}
foreach name $spi_fall_mux_inputs {
    set net [[$spi_fall_inst findITerm [lindex [split $name /] 1]] getNet]
    while {1} {
        dict set spi_path [$net getName] $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            fail "[$net getName] on the way to $name has no driver"
        }
        set inst [$driver getInst]
        if {[string map {\\ ""} [$inst getName]] eq $spi_root_inst} {
            break
        }
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            fail "[$inst getName] ($master) between the SPI clock multiplexer and $name"
        }
        set net [[$inst findITerm A] getNet]
    }
}
set spi_branches 0
dict for {name net} $spi_path {
    set branch {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {$inst eq $spi_fall_inst} {
            continue
        }
        set on_path 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [dict exists $spi_path [[$other getNet] getName]]} {
                set on_path 1
            }
        }
        if {!$on_path} {
            lappend branch [get_pins "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
        }
    }
    if {[llength $branch] == 0} {
        continue
    }
    for {set stage 0} {$stage < $spi_rise_delay_cells} {incr stage} {
        insert_buffer -buffer_cell $spi_rise_delay_cell -load_pins $branch -buffer_name spi_clock_delay
    }
    incr spi_branches
}
record cts spi_delayed_branches $spi_branches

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

# ===========================================================================
# Timing repair
# ===========================================================================

# The delay chain above is kept from resizing and removal while setup is
# repaired. Hold repair may insert ahead of them, which it cannot do at a
# driver whose loads are all untouchable.
set_dont_touch [get_cells $fixed_delay_cells]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10 -skip_gate_cloning
unset_dont_touch [get_cells $fixed_delay_cells]

# Delay cells serve hold only, so they are freed for this step alone
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

connect_supplies
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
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

save_checkpoint cts
