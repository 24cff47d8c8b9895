# ---------------------------------------------------------------------------
# settings_eco.tcl : placement of the second-peak ECO's cells
# ---------------------------------------------------------------------------

# Margin (um) round the ECO area that fences the new cells in their global
# placement (flow/eco_patch.tcl), and its target density. The patch's
# 98,538 um2 of cells need more room than the 0.1 mm2 area: at the placement stage's density of 0.45 a
# 100 um margin did not converge (GPL-0305). Without a fence, global
# placement left the ECO area empty and put the cells among the peak
# search's, and the patch read -4.008 ns on the global routes after its
# first repair; with a 250 um margin at 0.55 it put 1,050 cells in the
# area and read -1.939 ns (runs E3 and E4 on run T42's database, runs/r12_eco_closure.rst).
set eco_fence_margin 250.0
set eco_density      0.55

# Useful skew at the setup misses left after the ECO's sizing stage
# (flow/eco_fix.tcl): registers with setup slack under
# eco_skew_setup_target ns on the extraction get a delay cell and a clock
# buffer in front of their clock pin, about eco_skew_step ns at the slow
# corner (a sg13g2_dlygate4sd1_1 of the frozen tree reads 0.28 ns there,
# a clock buffer about 0.1 ns), while every path from them keeps
# eco_skew_out_margin ns more
set eco_skew_delay_cell   sg13g2_dlygate4sd1_1
set eco_skew_step         0.4
set eco_skew_out_margin   0.3
set eco_skew_setup_target 0.02
# Buffer that takes over the net of a driver at its largest size near its
# capacitance limit (flow/eco_fix.tcl): 2.4 pF at the slow corner
set eco_cap_buffer        sg13g2_buf_8
