# ---------------------------------------------------------------------------
# settings_route.tcl : clock tree, routing and finishing settings
# ---------------------------------------------------------------------------

# ===========================================================================
# Clock trees
# ===========================================================================

set cts_buffers            {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer        sg13g2_buf_16
set cts_cluster_size       8
set cts_cluster_diameter   60
set cts_buffer_distance    100
set cts_gate_cluster_size  4
set cts_gate_cluster_diameter 300

# Cells that even out core_clk insertion delay in two passes, each with its
# delay in front of a clock buffer at the slow corner (ns)
set clock_balance_passes   {sg13g2_dlygate4sd1_1 0.28 sg13g2_buf_2 0.12}

# Front-end sample registers: the clock multiplexer of fe_clk, and the
# distance (um) from it beyond which a group of sample port registers gets
# a copy of it; registers in one group lie within sample_group_gap of the
# next along the pad edge
set fe_clock_mux           u_core.u_fe_clock_mux.u_cell
set sample_clone_distance  500
set sample_group_gap       200

# Delay cell of the chains below. The shift inputs need none: the tester
# drives them 16 ns after the core_clk edge, well behind any tree.
set pad_delay_cell         sg13g2_dlygate4sd3_1

# Delay on the spi_cs_n input of the SPI frame reset, for its removal check
# against SCK falling, found from the functional input of the reset bypass
set frame_reset_input      u_core.u_spi.u_frame_reset_bypass.u_cell/A0
set frame_reset_delay_cells 8

# The chains above, by instance name
set fixed_delay_cells      {frame_reset_delay*}

# SPI clock: the multiplexer, its core_clk input and the falling-edge
# multiplexer's inputs. Delay cells in front of the SPI port registers that
# lead the mean, about 0.6 ns each at the slow corner, until the
# functional port skew estimate is within the target (sign-off allows
# 1.5 ns). The core_clk input gets a branch of its own from a core tree
# node, with repeaters at most spi_tap_repeat um apart; the node is chosen
# on an estimate of the branch's delay at the slow corner (ns, and ns per
# mm). Delay cells on that input until the earliest SPI register's shift
# latency is within spi_shift_window of the mean of all registers, or the
# latest one would pass it (sign-off allows 1.2 ns either way).
set spi_clock_mux_output   u_core.u_spi_clock_mux.u_cell/X
set spi_clock_mux_core_input u_core.u_spi_clock_mux.u_cell/A1
set spi_fall_mux_inputs    {u_core.u_spi.u_fall_clock_mux.u_cell/A0 u_core.u_spi.u_fall_clock_mux.u_cell/A1}
set spi_rise_delay_cell    sg13g2_dlygate4sd3_1
set spi_rise_delay_max     6
set spi_func_skew_target   1.2
set spi_tap_buffer         sg13g2_buf_16
set spi_tap_repeat         800.0
set spi_tap_delay          0.15
set spi_tap_delay_per_mm   0.25
set spi_shift_delay_cell   sg13g2_dlygate4sd1_1
set spi_shift_delay_max    6
set spi_shift_window       0.8

# SRAM clock pins lead the mean core_clk register arrival by this much (ns)
set sram_clock_lead_min    0.3
set sram_clock_lead_max    0.8
set sram_clock_delay_cell  sg13g2_dlygate4sd1_1

# The flow's parasitics carry sign-off's corner spread of capacitance
# (rc_spread), so electrical repair keeps back only what extraction adds
# over the estimates
set repair_slew_margin     10
set repair_cap_margin      5

set setup_margin           0.05
set hold_margin            0.10
set hold_buffer_percent    20
set hold_cells             {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# ===========================================================================
# Routing
# ===========================================================================

# Metal2 is kept lighter because every cell pin is reached through it
set route_adjustment       {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode          sg13g2_antennanp
set antenna_iterations     5
set antenna_margin         20
# Rounds of antenna repair after each detailed route. Run T32's closure
# left 2 nets over the ratio after 2 rounds (sign-off: 202 and 234
# against 200); a third round is set here and has not run yet.
set antenna_rounds         3
# With 1, every placed cell is locked while the antenna repair places its
# diodes, so that they go into free sites only. The ECO stages set it: in
# run E7 the diodes' legalization moved 1,449 frozen cells, by up to
# 46 um, under their routed wires, and each round's detailed route then
# began with thousands of violations.
set antenna_lock_placed    0
set route_end_iteration    64
set filler_cells           {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
