# ---------------------------------------------------------------------------
# check_place.tcl : constraints, macros and supplies of the placed design
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

load_checkpoint $::env(CHECK_STAGE)
corner_rc

set failures 0
proc verdict {name passed detail} {
    global failures
    if {$passed} {
        puts "CHECK [format %-24s $name] PASS $detail"
    } else {
        puts "CHECK [format %-24s $name] FAIL $detail"
        incr failures
    }
}

# ===========================================================================
# Constraints
# ===========================================================================

# A get_* that matches nothing only warns in OpenSTA, so the messages of
# read_sdc are searched for it.
set sdc $::env(CHECK_SDC)
set mode [file rootname [file tail $sdc]]
if {[catch {tee -variable sdc_output -quiet [list read_sdc $sdc]} message]} {
    verdict "$mode: read" 0 "$message [lindex [split $::errorInfo \n] 0]"
    puts $::errorInfo
} else {
    set unmatched [regexp -all -line -inline {^.*STA-\d+.*(?:not found|no valid objects).*$} $sdc_output]
    verdict "$mode: unmatched" [expr {[llength $unmatched] == 0}] \
        "[llength $unmatched] constraints match nothing [lrange $unmatched 0 2]"
}

estimate_parasitics -placement
tee -variable setup_output -quiet [list check_setup -verbose -unconstrained_endpoints]
set unconstrained 0
foreach line [split $setup_output "\n"] {
    if {[regexp {unconstrained endpoints?} $line] && [regexp {(\d+)} $line -> count]} {
        set unconstrained $count
    }
}
verdict "$mode: unconstrained" [expr {$unconstrained == 0}] "$unconstrained endpoints"

# ===========================================================================
# Macros
# ===========================================================================

if {$::env(CHECK_LAYOUT)} {
    lassign [core_box] core_x0 core_y0 core_x1 core_y1
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set expected_orient {S0 MX S1 MX S2 MX S3 MX C0 R0 C1 R0 C2 R0 C3 R0 CAP_L1 MX CAP_L5 MX TWIDDLE MX}
    set problems {}
    set banks [find_banks]
    set macros [dict values $banks]
    dict for {role inst} $banks {
        set box [$inst getBBox]
        set name "$role ([$inst getName])"
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ne [dict get $expected_orient $role]} {
            lappend problems "$name is [$inst getOrient], not [dict get $expected_orient $role]"
        }
        if {[microns [$box xMin]] < $core_x0 - 1e-6 || [microns [$box yMin]] < $core_y0 - 1e-6 ||
            [microns [$box xMax]] > $core_x1 + 1e-6 || [microns [$box yMax]] > $core_y1 + 1e-6} {
            lappend problems "$name lies outside the core"
        }
        foreach value [list [$box xMin] [$box yMin]] step [list [dbu $track_pitch_x] [dbu $track_pitch_y]] {
            if {$value % $grid != 0 || $value % $step != 0} {
                lappend problems "$name is off the grid at [microns $value]"
            }
        }
    }
    foreach macro $macros {
        set box [$macro getBBox]
        foreach other_macro $macros {
            if {$other_macro eq $macro} {
                continue
            }
            set other [$other_macro getBBox]
            if {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin] &&
                [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]} {
                lappend problems "[$macro getName] overlaps [$other_macro getName]"
            }
        }
    }

    # Cells on macros and every other overlap are the legalizer's check.
    # The routed database is checked without the placement padding, which
    # the repairs after routing legalize their cells without.
    if {$::env(CHECK_STAGE) ne "place"} {
        set_placement_padding -global -left 0 -right 0
    }
    if {[catch {check_placement} message]} {
        lappend problems "check_placement: $message"
    }
    verdict macros [expr {[llength $problems] == 0}] "[llength $problems] problems [lrange $problems 0 4]"

    # =======================================================================
    # Supplies
    # =======================================================================

    set open_pins [open_supply_pins]
    if {[llength $open_pins] > 0} {
        verdict supplies 0 "[llength $open_pins] supply pins on no supply net [lrange $open_pins 0 4]"
    } else {
        set grid_errors {}
        foreach net {VDD VSS} {
            if {[catch {check_power_grid -net $net} message]} {
                lappend grid_errors "$net: $message"
            }
        }
        verdict supplies [expr {[llength $grid_errors] == 0}] [join $grid_errors "; "]
    }
}

if {$failures > 0} {
    puts "CHECK $failures failed"
    exit 1
}
