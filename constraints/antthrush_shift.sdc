# ---------------------------------------------------------------------------
# antthrush_shift.sdc : scan shift mode constraints
# ---------------------------------------------------------------------------

# ===========================================================================
# Test straps
# ===========================================================================

# scan_mode is static and 1 during test. The test clock multiplexers then
# feed core_clk to the sample and SPI registers, and every domain reset
# comes straight from rst_n.
set_case_analysis 1 [get_ports scan_mode]

# scan_en is left free on purpose. Shift and capture cycles both run on
# core_clk here, which reaches the sample and SPI trees through the test
# clock multiplexers, so the capture paths between the three trees, the
# chain paths, the clock gate enables and scan_en itself are all checked
# for setup and hold. Held at 1, the gate enables and every scan enable pin
# would drop out of timing, and the mode would be taken for shift alone.

# ===========================================================================
# Clocks
# ===========================================================================

create_clock -name core_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# ===========================================================================
# Board
# ===========================================================================

# Board edges into every input pad, as in the functional mode
set_input_transition -max 2.0 [all_inputs]
set_input_transition -min 0.5 [all_inputs]

# Board load of 10 pF (library units are pF)
set_load 10.0 [all_outputs]

# ===========================================================================
# Ports
# ===========================================================================

# 40% of the shift period on every port. The tester drives each input
# 16 ns after the core_clk edge and holds it until the next drive, so that
# time is both the earliest and the latest change.
set shift_inputs [all_inputs -no_clocks]

set_input_delay -clock core_clk -max 16.0 $shift_inputs
set_input_delay -clock core_clk -min 16.0 $shift_inputs

set_output_delay -clock core_clk -max 16.0 [all_outputs]
set_output_delay -clock core_clk -min  0.0 [all_outputs]
