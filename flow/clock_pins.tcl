# ---------------------------------------------------------------------------
# clock_pins.tcl : buffers for register clock pins with slow edges on a
# routed database (closure stage, and the ECO's sizing stage)
# ---------------------------------------------------------------------------

# A clock pin at the end of a long leaf wire gets a buffer of its own. The
# pins are listed before any buffer goes in: once a net's loads change, its
# extracted parasitics no longer fit it, and in run T24 two of four pins on
# one 1.3 mm sample-clock wire read under the limit after the first two
# had their buffers, and failed at sign-off. For the same reason every
# register clock pin of a net that has a slow one gets its buffer too: in
# run T44 two SPI pins on a 690 um leaf wire read 0.139 ns at the slow
# corner against the limit of 0.14, the two others 0.140 and got buffers,
# and with the buffers' inputs on the wire the first two reached 173 ps at
# the typical corner at sign-off, against 150. SRAM clock pins are left
# out. The figures go to the stage's record.
proc buffer_slow_clock_pins {stage} {
    global sram_masters clock_pin_slew_limit clock_pin_buffer
    set slow_clock_pins {}
    set slow_clock_nets {}
    foreach pin [get_pins [all_registers -clock_pins]] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $clock_pin_slew_limit} {
            lappend slow_clock_pins $pin
            dict set slow_clock_nets [get_full_name [get_nets -of_objects $pin]] 1
        }
    }
    set slow_net_pins 0
    foreach pin [get_pins [all_registers -clock_pins]] {
        if {$pin in $slow_clock_pins
            || [get_property [get_cells -of_objects $pin] ref_name] in $sram_masters} {
            continue
        }
        if {[dict exists $slow_clock_nets [get_full_name [get_nets -of_objects $pin]]]} {
            lappend slow_clock_pins $pin
            incr slow_net_pins
        }
    }
    record $stage clock_pin_net_buffers $slow_net_pins
    foreach pin $slow_clock_pins {
        lassign [inst_center [sta::sta_to_db_inst [get_cells -of_objects $pin]]] x y
        insert_buffer -buffer_cell $clock_pin_buffer -load_pins $pin -location [list $x $y] \
            -buffer_name clock_pin_buffer
    }
    record $stage clock_pin_buffers [llength $slow_clock_pins]
}
