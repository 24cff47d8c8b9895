# ---------------------------------------------------------------------------
# eco_sizing.tcl : the sizing stage on the ECO's routed database
# ---------------------------------------------------------------------------

# The patch repairs the new logic on placement estimates, and its routed
# nets come back longer than those (run E1: up to seven times, as the
# routes go round the dense new cells). This stage reads the extraction of
# the ECO's routed database and sizes, buffers weak drivers, repairs hold
# and routes the changes, as the sizing stage does for the frozen chip.
# The patch leaves far more paths short than closure does, so more weak
# drivers may get a buffer, found among more paths. The reroute of the
# changes took 0.387 ns from the worst path in a trial on run T42's
# database (+0.313 ns in the stage's view, -0.074 ns on the extraction of
# its result), more than the frozen chip's margin of 0.3 ns.
#
# It starts from the ECO's clock pin stage (flow/eco_clock_pins.tcl), whose
# buffers are routed and extracted by then, and so buffers no clock pin
# itself.
set sizing_stage     eco_sizing
set sizing_from      eco_clock_pins
set sizing_overrides {sizing_buffer_max 400 sizing_paths 2000 sizing_setup_margin 0.6
                      sizing_slew_upsize 1 antenna_lock_placed 1 sizing_clock_pins 0}
source $::env(FLOW_DIR)/sizing.tcl
