# ---------------------------------------------------------------------------
# settings_sizing.tcl : gate sizing on the closure database's extraction
# ---------------------------------------------------------------------------

# Setup repair by gate sizing alone on the extraction of the
# closure database, aiming this far (ns) above zero, for the reroute of
# the resized cells' nets
set sizing_setup_margin    0.3
set sizing_passes          10

# Buffer in front of a gate pin over the antenna ratio: three times the
# gate area of a two-input cell's input
set antenna_buffer         sg13g2_buf_8

# Buffer behind a gate at its largest size on a path under the margin that
# drives more than sizing_buffer_wire_cap (pF, slow corner) of wire
set sizing_buffer          sg13g2_buf_4
set sizing_buffer_wire_cap 0.025
set sizing_buffer_max      20

# Worst paths searched for such gates
set sizing_paths           100

# Drivers within the closure margin of their slew limit sized up (the
# ECO's sizing stage sets it)
set sizing_slew_upsize     0
# With 1, register clock pins with slow edges get buffers as in closure
# (flow/clock_pins.tcl); the ECO sets it
set sizing_clock_pins      0
