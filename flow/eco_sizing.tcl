# ---------------------------------------------------------------------------
# eco_sizing.tcl : the sizing stage on the ECO's routed database
# ---------------------------------------------------------------------------

# The patch repairs the new logic on placement estimates, and its routed
# nets come back longer than those (run E1: up to seven times, as the
# routes go round the dense new cells). This stage reads the extraction of
# the ECO's routed database and sizes, buffers weak drivers, repairs hold
# and routes the changes, as the sizing stage does for the frozen chip.
# The patch leaves far more paths short than closure does, so more weak
# drivers may get a buffer, found among more paths.
set sizing_stage     eco_sizing
set sizing_from      eco_route
set sizing_overrides {sizing_buffer_max 400 sizing_paths 2000}
source $::env(FLOW_DIR)/sizing.tcl
