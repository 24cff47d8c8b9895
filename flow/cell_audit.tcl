# ---------------------------------------------------------------------------
# cell_audit.tcl : instance and pin lists of a stage database
# ---------------------------------------------------------------------------

proc stop {message} {
    puts "AUDIT-ERROR: $message"
    exit 1
}

foreach name {AUDIT_DB AUDIT_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
if {![file exists $::env(AUDIT_DB)]} {
    stop "no database $::env(AUDIT_DB)"
}

read_db $::env(AUDIT_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
    stop "$::env(AUDIT_DB) holds no block"
}
set units [$block getDbUnitsPerMicron]

# Fields are quoted only where they hold a comma or a quote
proc csv_line {fields} {
    set quoted {}
    foreach field $fields {
        if {[string match {*[,\"]*} $field]} {
            set field "\"[string map {\" \"\"} $field]\""
        }
        lappend quoted $field
    }
    return [join $quoted ,]
}

# ===========================================================================
# Instances
# ===========================================================================

set handle [open $::env(AUDIT_OUT).tmp w]
puts $handle [csv_line {instance master type area_um2 status}]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($units * $units)}]
    puts $handle [csv_line [list [string map {\\ ""} [$inst getName]] [$master getName] [$master getType] \
        [format %.4f $area] [$inst getPlacementStatus]]]
    incr count
}
close $handle
if {$count == 0} {
    stop "$::env(AUDIT_DB) holds no instances"
}
file rename -force $::env(AUDIT_OUT).tmp $::env(AUDIT_OUT)
puts "cell_audit: $count instances to $::env(AUDIT_OUT)"

# ===========================================================================
# Signal pins
# ===========================================================================

if {![info exists ::env(AUDIT_PINS)] || $::env(AUDIT_PINS) eq ""} {
    exit 0
}

# Written only when AUDIT_PINS names a file. Top ports have the owner
# "port" and an empty pin name.
set handle [open $::env(AUDIT_PINS).tmp w]
puts $handle [csv_line {owner instance pin direction net}]
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [string map {\\ ""} [$net getName]]}]
        puts $handle [csv_line [list cell $name [$mterm getName] [$mterm getIoType] $net_name]]
        incr count
    }
}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    puts $handle [csv_line [list port [$bterm getName] "" [$bterm getIoType] [string map {\\ ""} [$net getName]]]]
}
close $handle
file rename -force $::env(AUDIT_PINS).tmp $::env(AUDIT_PINS)
puts "cell_audit: $count cell pins to $::env(AUDIT_PINS)"
