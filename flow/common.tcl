# ---------------------------------------------------------------------------
# common.tcl : views, checkpoints and corners for every stage
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/settings_route.tcl

# Settings of an experiment, outside the checkout
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
    source $::env(FLOW_OVERRIDES)
}

set build_dir $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

proc read_libraries {} {
    global platform_dir corner_suffix sram_masters
    define_corners slow fast
    foreach corner {slow fast} {
        lassign $corner_suffix($corner) cell_suffix io_suffix sram_suffix
        read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib
        read_liberty -corner $corner $platform_dir/lib/sg13g2_io_$io_suffix.lib
        foreach master $sram_masters {
            read_liberty -corner $corner [sram_view $master $sram_suffix]
        }
    }
}

# The SRAM views give A_DOUT a limit of 6.4e-14 in pF, which stops the
# resizer. A run-time copy takes the 0.064 pF that their tables end at.
proc sram_view {master suffix} {
    global platform_dir build_dir
    set source $platform_dir/lib/${master}_$suffix.lib
    file mkdir $build_dir/views
    set target $build_dir/views/${master}_$suffix.lib
    set handle [open $source]
    set text [read $handle]
    close $handle
    set count [regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text]
    if {$count != 1} {
        fail "$source: expected one A_DOUT capacitance limit to correct, found $count"
    }
    set handle [open $target.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $target.[pid] $target
    return $target
}

proc read_physical {} {
    global tech_lef stdcell_lef io_lef bondpad_lef platform_dir sram_masters
    read_lef $tech_lef
    read_lef $stdcell_lef
    read_lef $io_lef
    read_lef $bondpad_lef
    foreach master $sram_masters {
        read_lef $platform_dir/lef/$master.lef
    }
}

proc load_checkpoint {stage} {
    global build_dir cell_padding
    read_libraries
    read_db $build_dir/$stage.odb
    set_placement_padding -global -left $cell_padding -right $cell_padding
}

proc save_checkpoint {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    record $stage def_digest [def_digest $stage]
}

# MD5 digest of the database written as DEF, so that two builds can be
# compared stage by stage from their figures alone. The DEF holds no date,
# path or tool version, only the design, so equal digests mean equal
# placement, orientation, wiring and connectivity in equal order.
proc def_digest {stage} {
    global build_dir
    set path [file join $build_dir $stage.digest.def]
    write_def $path
    set digest [file_md5 $path]
    file delete $path
    return $digest
}

proc file_md5 {path} {
    if {[catch {exec md5sum $path} output]} {
        fail "md5sum of $path: $output"
    }
    return [lindex $output 0]
}

# With FLOW_STEP_DIGESTS=1 in the environment, a stage writes the digest of
# its database after each marked command to STAGE.steps, one line a step:
# two runs on an equal input then show the first command whose output
# differs. Without it, nothing is written and the stage is unchanged.
proc step_digest {stage step} {
    global build_dir
    if {![info exists ::env(FLOW_STEP_DIGESTS)] || $::env(FLOW_STEP_DIGESTS) ne "1"} {
        return
    }
    if {![info exists ::step_digest_count]} {
        set ::step_digest_count 0
        file delete [file join $build_dir $stage.steps]
    }
    incr ::step_digest_count
    set digest [def_digest $stage]
    set handle [open [file join $build_dir $stage.steps] a]
    puts $handle [format "%02d %-36s %s" $::step_digest_count $step $digest]
    close $handle
    puts [format "STEP %02d %-36s %s" $::step_digest_count $step $digest]
}

# Stop the stage with a message that make shows
proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

# Record a figure of the stage as one line of name and value
proc record {stage name value} {
    global build_dir
    set handle [open $build_dir/$stage.figures a]
    puts $handle [format "%-28s %s" $name $value]
    close $handle
    puts [format "FIGURE %-28s %s" $name $value]
}

# Fillers that the rows along the keep-out put into it, since its site-grid
# edge lies inside the exact fifth of the core side: removed after each
# filler placement of a routed stage, and counted in the stage's figures
proc remove_keepout_fillers {stage} {
    global keepout_fraction
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set keepout_x0 [expr {$core_x1 - $keepout_fraction * ($core_x1 - $core_x0)}]
    set keepout_y0 [expr {$core_y1 - $keepout_fraction * ($core_y1 - $core_y0)}]
    set fillers_out 0
    foreach inst [[block] getInsts] {
        if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[microns [$box xMax]] > $keepout_x0 && [microns [$box yMax]] > $keepout_y0} {
            odb::dbInst_destroy $inst
            incr fillers_out
        }
    }
    record $stage keepout_fillers_removed $fillers_out
}

# Mirroring of cells about their vertical axis where that shortens the
# half-perimeter wire length, in a fixed order. The tool's optimize_mirroring
# makes the same greedy choice (a cell stays mirrored unless the summed
# bounding boxes of its nets grow), but takes the nets in the order of a
# hash map keyed by their addresses in memory before it sorts them by
# length, so that nets of equal length, and the cells on their boxes' edges,
# come in another order from one process to the next. Here the nets are
# sorted by length with ties kept in the database's order (Tcl's lsort is
# a stable merge sort), so that equal databases give equal results. Nets
# of supplies, special nets and nets of more than 100 cell pins are left
# out, as by the tool, and nets without cell pins, which no mirroring
# changes. Returns the number of cells mirrored, and records it with the
# wire length of the judged nets before and after.
proc mirror_cells {stage} {
    set boxes [dict create]
    set order {}
    foreach net [[block] getNets] {
        set pins [llength [$net getITerms]]
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || $pins == 0 || $pins > 100} {
            continue
        }
        set rect [$net getTermBBox]
        set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        dict set boxes $net $box
        lappend order [list $net [mirror_box_length $box]]
    }
    set before [mirror_total_length $boxes]

    # Candidates: movable core cells with a pin on the edge of a net's box,
    # longest nets first
    set candidates {}
    set seen [dict create]
    foreach entry [lsort -integer -decreasing -index 1 $order] {
        set net [lindex $entry 0]
        lassign [dict get $boxes $net] x0 y0 x1 y1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $seen $inst] || ![$inst isCore] || [$inst isFixed]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {$found && ($x == $x0 || $x == $x1 || $y == $y0 || $y == $y1)} {
                dict set seen $inst 1
                lappend candidates $inst
            }
        }
    }

    array set flipped {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
    set mirrored 0
    foreach inst $candidates {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [dict exists $boxes $net]} {
                lappend nets $net
            }
        }
        set length_before 0
        set saved [dict create]
        foreach net $nets {
            set box [dict get $boxes $net]
            incr length_before [mirror_box_length $box]
            dict set saved $net $box
        }
        set orient [$inst getOrient]
        $inst setLocationOrient $flipped($orient)
        set length_after 0
        foreach net $nets {
            set rect [$net getTermBBox]
            set box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            dict set boxes $net $box
        }
        foreach net $nets {
            incr length_after [mirror_box_length [dict get $boxes $net]]
        }
        if {$length_after > $length_before} {
            $inst setLocationOrient $orient
            dict for {net box} $saved {
                dict set boxes $net $box
            }
        } else {
            incr mirrored
        }
    }
    set after [mirror_total_length $boxes]
    record $stage mirrored_cells $mirrored
    record $stage mirror_hpwl_before_um [format %.1f [microns $before]]
    record $stage mirror_hpwl_after_um [format %.1f [microns $after]]
    return $mirrored
}

proc mirror_box_length {box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x1 - $x0 + $y1 - $y0}]
}

proc mirror_total_length {boxes} {
    set total 0
    dict for {net box} $boxes {
        incr total [mirror_box_length $box]
    }
    return $total
}

proc block {} {
    return [ord::get_db_block]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# The top port on the pad pin of a pad cell, or an empty string
proc pad_port {inst} {
    set iterm [$inst findITerm pad]
    if {$iterm eq "NULL" || $iterm eq ""} {
        return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach bterm [$net getBTerms] {
        return [$bterm getName]
    }
    return ""
}

# The pad cell on a top port
proc port_pad {port} {
    set bterm [[block] findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no top port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    fail "port $port has no pad"
}

# The core-side net of the pad on a top port. A pad output that the RTL
# leaves unread (scan_in) gets a new net when asked to create one.
proc pad_core_net {port {create 0}} {
    set pad [port_pad $port]
    foreach pin {p2c c2p} {
        set iterm [$pad findITerm $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        if {[$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
        if {$create} {
            set net [odb::dbNet_create [block] "${port}_core"]
            $iterm connect $net
            return $net
        }
    }
    fail "the pad of $port has no core-side net"
}

proc json_file {path} {
    package require json
    set handle [open $path]
    set content [json::json2dict [read $handle]]
    close $handle
    return $content
}

# The AND gate that drives the scan_out pad of a chain
proc chain_tail {chain} {
    set out_net [pad_core_net scan_out\[$chain\]]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {![string match sg13g2_and2_* [[$inst getMaster] getName]]} {
                fail "scan_out\[$chain\] is driven by [$inst getName], not by a scan tail AND gate"
            }
            return $inst
        }
    }
    fail "scan_out\[$chain\] has no driver"
}

# Figures of an earlier stage as a dictionary
proc read_figures {path} {
    set figures {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2} {
            dict set figures {*}$line
        }
    }
    close $handle
    return $figures
}

# Supply pins of cells, SRAMs and pads onto the four supply nets
proc connect_supplies {} {
    foreach {net pattern kind} {
        VDD   {^VDD$}       -power
        VSS   {^VSS$}       -ground
        VDD   {^VDD!$}      -power
        VDD   {^VDDARRAY!$} -power
        VSS   {^VSS!$}      -ground
        VDD   {^vdd$}       -power
        VSS   {^vss$}       -ground
        IOVDD {^iovdd$}     -power
        IOVSS {^iovss$}     -ground
    } {
        add_global_connection -net $net -pin_pattern $pattern $kind
    }
    global_connect
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc core_box {} {
    set box [[block] getCoreArea]
    return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Every bank of the plan, found by master and instance path
proc find_banks {} {
    global bank_pattern sram_masters
    set banks {}
    foreach role [lsort [array names bank_pattern]] {
        set found {}
        foreach inst [[block] getInsts] {
            if {[[$inst getMaster] getName] ni $sram_masters} {
                continue
            }
            if {[regexp $bank_pattern($role) [string map {\\ ""} [$inst getName]]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            fail "bank $role: [llength $found] SRAMs match $bank_pattern($role)"
        }
        dict set banks $role [lindex $found 0]
    }
    set srams 0
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] in $sram_masters} {
            incr srams
        }
    }
    if {$srams != [dict size $banks]} {
        fail "$srams SRAMs in the netlist, [dict size $banks] in the plan"
    }
    return $banks
}

# The edge of a master that holds all its signal pins in R0, or "mixed"
proc pin_edge {master} {
    set height [$master getHeight]
    set width  [$master getWidth]
    set edges {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$mterm getBBox]
        if {[$box yMin] == 0} {
            dict incr edges bottom
        } elseif {[$box yMax] == $height} {
            dict incr edges top
        } elseif {[$box xMin] == 0} {
            dict incr edges left
        } elseif {[$box xMax] == $width} {
            dict incr edges right
        } else {
            dict incr edges inside
        }
    }
    if {[dict size $edges] == 1} {
        return [lindex [dict keys $edges] 0]
    }
    return mixed
}

# Supply pins that are on no supply net, as INSTANCE/PIN
proc open_supply_pins {} {
    set open {}
    foreach inst [[block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $open
}

# Wire parasitics by corner. Sign-off extracts with the kit's rules and
# scales every capacitance by the corner's spread (C_UNIT 1.12 pF in the
# header of its slow-corner SPEF and 0.88 pF in the fast one, run T24), so
# the flow's estimates and its extracted SPEF take the same factors. On
# nominal wires a repair that met the flow missed at sign-off (run T24:
# -1.18 ns in the flow, -2.02 ns at sign-off on the same path).
# A session with one corner loaded (no define_corners) names it as only.
proc corner_rc {{only ""}} {
    global platform_dir rc_spread
    set handle [open $platform_dir/setRC.tcl]
    set lines [split [read $handle] \n]
    close $handle
    set commands 0
    foreach corner [expr {$only eq "" ? {slow fast} : [list $only]}] {
        set scale $rc_spread($corner)
        set flag [expr {$only eq "" ? [list -corner $corner] : {}}]
        foreach line $lines {
            set line [string trim $line]
            if {![regexp {^(set_layer_rc|set_wire_rc)\s} $line]} {
                continue
            }
            if {[regexp -- {-capacitance\s+(\S+)} $line -> value]} {
                regsub {(-capacitance\s+)(\S+)} $line "\\1[expr {$value * $scale}]" line
            }
            eval $line $flag
            incr commands
        }
    }
    if {$commands == 0} {
        fail "$platform_dir/setRC.tcl: no set_layer_rc or set_wire_rc line"
    }
}

# An extracted SPEF read for each corner with that corner's capacitance
# scale, written into its C_UNIT as sign-off does
proc read_corner_spef {path {only ""}} {
    global rc_spread
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach corner [expr {$only eq "" ? {slow fast} : [list $only]}] {
        set scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $rc_spread($corner) PF"] \
            [string range $text 0 4095]][string range $text 4096 end]
        if {$scaled eq $text && $rc_spread($corner) != 1.0} {
            fail "$path: no '*C_UNIT 1 PF' line in its header"
        }
        # A copy of the process's own, since several runs may read one SPEF
        # at once (make signoff: the frozen checks and the ECO's build)
        set copy [file rootname $path].$corner.[pid].spef
        set out [open $copy w]
        puts -nonewline $out $scaled
        close $out
        if {$only eq ""} {
            read_spef -corner $corner $copy
        } else {
            read_spef $copy
        }
        file delete $copy
    }
}

# Parasitic estimates, routing layers and the timing constraints
proc read_constraints {} {
    global platform_dir min_signal_layer max_signal_layer layer_adjustment ocv_early ocv_late
    corner_rc
    set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
    set_global_routing_layer_adjustment $min_signal_layer-$max_signal_layer $layer_adjustment

    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_timing_derate -early $ocv_early
    set_timing_derate -late $ocv_late

    # The nets between the top ports and the pads are never buffered.
    foreach bterm [[block] getBTerms] {
        set net [$bterm getNet]
        if {[$net getSigType] eq "SIGNAL"} {
            set_dont_touch [get_nets [string map {\\ ""} [$net getName]]]
        }
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Mean position of a set of instances
proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [inst_center $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [expr {max(1, [llength $insts])}]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Slack of the first path found, in ns, or "none"
proc path_slack {paths} {
    if {[llength $paths] == 0} {
        return none
    }
    return [format %.3f [get_property [lindex $paths 0] slack]]
}

# The first cell above a clock pin that is not a clock buffer or delay
# cell: a clock gate, a clock multiplexer or a pad
proc clock_source_cell {pin} {
    set net [get_nets -of_objects $pin]
    while {1} {
        set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
        if {$driver eq ""} {
            return [get_full_name $net]
        }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return [get_full_name $cell]
        }
        set net [get_nets -of_objects [get_pins [get_full_name $cell]/A]]
    }
}

# Latest arrival of a rising edge at a pin, in ns
proc rise_arrival {pin} {
    return [get_property $pin arrival_max_rise]
}

# Each SRAM's clock lead over the mean arrival at the registers of its own
# clock gate, which hold its read data, as {name lead} pairs
proc sram_clock_leads {} {
    global sram_masters
    set groups {}
    foreach pin [get_pins [all_registers -clock core_clk -clock_pins]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
            continue
        }
        dict lappend groups [clock_source_cell $pin] [rise_arrival $pin]
    }
    set leads {}
    foreach inst [[block] getInsts] {
        if {[[$inst getMaster] getName] ni $sram_masters} {
            continue
        }
        set name [string map {\\ ""} [$inst getName]]
        set pin [get_pins $name/A_CLK]
        set gate [clock_source_cell $pin]
        if {![dict exists $groups $gate]} {
            fail "SRAM $name: no register shares its clock source $gate"
        }
        set arrivals [dict get $groups $gate]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        lappend leads $name [expr {$mean - [rise_arrival $pin]}]
    }
    return $leads
}

# Antenna rounds after a detailed route. Each round puts diodes where the
# routed wires still break a ratio, in space that the fillers give up, and
# routes again; long nets moved by a round can break it anew. Records the
# nets left, the rounds taken and the router's markers for the stage.
proc antenna_rounds {stage drc_report} {
    global antenna_rounds antenna_diode antenna_iterations antenna_margin filler_cells route_end_iteration
    global antenna_lock_placed
    set violations [check_antennas]
    set round 0
    while {$violations > 0 && $round < $antenna_rounds} {
        remove_fillers
        set locked {}
        if {$antenna_lock_placed} {
            foreach inst [[block] getInsts] {
                if {[$inst getPlacementStatus] eq "PLACED"} {
                    $inst setPlacementStatus LOCKED
                    lappend locked $inst
                }
            }
        }
        repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        filler_placement $filler_cells
        connect_supplies
        detailed_route -output_drc $drc_report -droute_end_iter $route_end_iteration -verbose 1
        set violations [check_antennas]
        incr round
    }
    record $stage antenna_nets   $violations
    record $stage antenna_rounds $round

    # The router writes a marker report only when markers are left
    set markers 0
    if {[file exists $drc_report]} {
        set handle [open $drc_report]
        set markers [regexp -all {violation type} [read $handle]]
        close $handle
    }
    record $stage drc_markers $markers
}
