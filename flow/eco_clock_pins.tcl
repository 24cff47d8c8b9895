# ---------------------------------------------------------------------------
# eco_clock_pins.tcl : buffers for slow register clock pins on the ECO's
# routed database, routed and extracted ahead of the ECO's sizing stage
# ---------------------------------------------------------------------------

# The ECO hangs its registers on the tree through its own clock gate, and
# its leaf nets reach registers that the patch placed outside the ECO
# area: in run T45 a leaf net of the second-peak slots spanned 730 um and
# three of its clock pins had 154 to 214 ps at sign-off's typical corner,
# against 150. Run E9 put the buffers in at the start of the sizing stage,
# whose hold repair then judged the buffered leaf nets without their
# wires: it read +0.051 ns, and the extraction of its result -0.078 ns on
# four endpoints. Here the buffers go in and are routed in a stage of
# their own, as closure does it for the frozen chip, so that the sizing
# stage repairs hold on an extraction that holds them.

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings_closure.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/clock_pins.tcl

load_checkpoint eco_route
read_constraints
set_dont_use $closure_dont_use
set_propagated_clock [all_clocks]
read_corner_spef $build_dir/eco_route.spef

set pins_before [net_pins]
set held [placed_masters]

remove_fillers
global_route -start_incremental

# (flow/clock_pins.tcl)
buffer_slow_clock_pins eco_clock_pins

# Antenna rounds of the reroute leave the frozen cells where they are
set antenna_lock_placed 1
route_repairs eco_clock_pins $pins_before $held

save_checkpoint eco_clock_pins
