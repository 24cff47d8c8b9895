# ---------------------------------------------------------------------------
# settings.tcl : implementation settings by stage
# ---------------------------------------------------------------------------

# ===========================================================================
# Kit views
# ===========================================================================

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef      $platform_dir/lef/sg13g2_tech.lef
set stdcell_lef   $platform_dir/lef/sg13g2_stdcell.lef
set io_lef        $platform_dir/lef/sg13g2_io.lef
set bondpad_lef   $platform_dir/lef/bondpad_70x70.lef
set sram_masters  {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# Liberty by corner: standard cells, pads, SRAMs
set corner_suffix(slow) {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
set corner_suffix(fast) {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}

# ===========================================================================
# Synthesis
# ===========================================================================

set abc_delay_target   11764

# ABC script in flow/, or empty for Yosys's own delay-targeted script. At
# LANES = 4 Yosys's script gave 42,181 cells against 49,185 with
# abc.script, for the same area and a better placed core_clk slack.
set abc_script         ""

# Modules synthesized apart and flattened after mapping, when hierarchical
set synth_hierarchical 0
set synth_keep_modules {antthrush_*}
set synth_flat_modules {antthrush_clock_gate$* antthrush_clock_mux$* antthrush_sync$* antthrush_reset_sync$*
                        antthrush_sram_2048x64$* antthrush_sram_1024x64$* antthrush_scan_tail$*}

# Cells that ABC and dfflibmap must not pick. Pads would serve ABC as
# buffers, and the clock gates and the mux for clocks stay instantiated.
set dont_use_cells {
    sg13g2_IOPad* sg13g2_Corner sg13g2_Filler*
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
    sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp sg13g2_tiehi sg13g2_tielo
    sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
}

set tie_high  {sg13g2_tiehi L_HI}
set tie_low   {sg13g2_tielo L_LO}

# ===========================================================================
# Scan
# ===========================================================================

set scan_chains        4
set scan_flop_map      {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
                        sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set lockup_latch       sg13g2_dllrq_1
set synchronizer_first {*sync_stage1* *reset_stage1*}

# ===========================================================================
# Floorplan
# ===========================================================================

set core_utilization   0.52
# Frozen at RTL freeze from 739,573 um2 of cells at synthesis (LANES = 4)
# and 5,180,282 um2 of SRAMs at 52%, rounded up to the 30.24 um step
set core_side_frozen   3386.88

set site_name          CoreSite
set io_length          180.0
set bondpad_size       70.0
set sealring_offset    70.0
set core_ring_margin   40.0

# Pad order along each side: south and north from west to east, west and
# east from south to north. Supply entries name their kind.
set pad_order(south) {IOVDD VDD VSS IOVSS VDD VSS core_clk rst_n VSS VDD IOVDD VSS VDD IOVSS}
set pad_order(west)  {IOVSS fe_lock fe_data[0] fe_data[1] fe_data[2] fe_data[3] VSS VDD
                      fe_clk fe_data[4] fe_data[5] fe_data[6] fe_data[7] IOVDD}
# No signal pad faces the keep-out in the northeast corner, so the north
# side ends with three supply pads.
set pad_order(north) {IOVSS scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_mode scan_en
                      scan_in[0] scan_in[1] scan_in[2] scan_in[3] VDD VSS IOVDD}
set pad_order(east)  {IOVSS fe_en host_irq VDD VSS IOVDD spi_miso spi_mosi spi_cs_n spi_sck
                      VDD VSS IOVSS IOVDD}

set supply_pad_master(VDD)   sg13g2_IOPadVdd
set supply_pad_master(VSS)   sg13g2_IOPadVss
set supply_pad_master(IOVDD) sg13g2_IOPadIOVdd
set supply_pad_master(IOVSS) sg13g2_IOPadIOVss

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
                sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Routing tracks on the cells' grid
set track_pitch_x      0.48
set track_pitch_y      0.42

# ===========================================================================
# Macros
# ===========================================================================

# Bank roles and the regular expression that finds each on its instance path
set bank_pattern(S0)      {\.g_bank\[0\]\.u_signal_bank\.}
set bank_pattern(S1)      {\.g_bank\[1\]\.u_signal_bank\.}
set bank_pattern(S2)      {\.g_bank\[2\]\.u_signal_bank\.}
set bank_pattern(S3)      {\.g_bank\[3\]\.u_signal_bank\.}
set bank_pattern(C0)      {\.g_bank\[0\]\.u_code_bank\.}
set bank_pattern(C1)      {\.g_bank\[1\]\.u_code_bank\.}
set bank_pattern(C2)      {\.g_bank\[2\]\.u_code_bank\.}
set bank_pattern(C3)      {\.g_bank\[3\]\.u_code_bank\.}
set bank_pattern(CAP_L1)  {\.u_bank_cap_l1\.}
set bank_pattern(CAP_L5)  {\.u_bank_cap_l5\.}
set bank_pattern(TWIDDLE) {\.u_twiddle_bank\.}

set macro_halo            20.0
set min_gap_row_a         100.0
set min_gap_row_b         120.0

# Default share of the free height that goes to the spine channel, used
# while the netlist has no unit names to measure it from
set spine_share_default   0.45
set spine_units           {u_spectrum u_load u_codegen}
set top_units             {u_capture u_capture_control u_capture_banks u_broadcast u_lanes}

# ===========================================================================
# Blockages
# ===========================================================================

set keepout_fraction      0.2
set keepout_layers        {Metal1 Metal2 Metal3 Metal4 Metal5}
set eco_area_length       500.0
set eco_area_depth        200.0
set eco_area_gap          20.0
set eco_neighbour         {.u_peak.}
set lane_fences           0
set lane_regexp           {g_lane\[(\d+)\]|u_lane(\d+)}
set lane_fence_west       600.0
set lane_fence_gap        20.0

# ===========================================================================
# Power grid
# ===========================================================================

set ring_width            5.0
set ring_spacing          2.0
set ring_core_offset      4.5
set mesh_width            2.2
set mesh_pitch            75.6
set mesh_offset           13.6
# VDD! reaches only 38.8 um into an SRAM from its pin edge, so the Metal5
# pitch must stay well under that for a strap to cross it.
set macro_strap_width     2.0
set macro_strap_pitch     25.0
set rail_width            0.44

# ===========================================================================
# Placement
# ===========================================================================

set min_signal_layer      Metal2
set max_signal_layer      Metal5
# Standard cells take 6% of the core, but the spine's logic packed to 100%
# in 50 um bins at a target of 0.62, where legalization scattered paths
# and global routing overflowed during repair (run T23). Legal placement
# keeps one site free on each side of a cell, as global placement does.
set place_density         0.45
set cell_padding          1
set timing_driven         1
set layer_adjustment      0.3
set ocv_early             0.95
set ocv_late              1.05
set tie_separation        5.0
set read_register_rows    3
# Cells that global placement leaves inside the keep-out must still reach
# a legal site.
set legalize_displacement {1500 1000}

# Capacitance of the wires at each corner against the kit's nominal
# extraction, as sign-off scales it
set rc_spread(slow)       1.12
set rc_spread(typ)        1.0
set rc_spread(fast)       0.88
