# ---------------------------------------------------------------------------
# antthrush_eco.toml : sign-off configuration of the second-peak ECO
# ---------------------------------------------------------------------------

# The goal on moved cells is written by the ECO's patch stage from the
# frozen database that the ECO starts from (flow/eco_patch.tcl).
include  = ["signoff/antthrush_eco.limits.toml", "$eco/cells_moved_goal.toml"]
design   = "$eco/design.json"

# A 4.1 mm die with 65,000 cells and 11 SRAMs: every tool's time-out is
# taken twelve times. At four times, with a build beside it, the rtl
# check's proof on the routed netlist gave way after 37 to 45 minutes to
# a reading of the RTL that synthesis had optimised, whose merged and
# narrowed registers have no partner in the netlist, and failed
# (runs/r18_rtl_check.rst).
patience = 12

# The frozen flow's build folder and the ECO's folder inside it, which
# make's BUILD_DIR may move. make eco-netlist writes the patched sources and
# their design description there.
[vars]
flow = "build/flow"
eco  = "build/flow/eco"

[files]
synth = "$eco/synth.v"
odb   = "$eco/final/antthrush.odb"
gds   = "$eco/final/antthrush.gds"

# ===========================================================================
# Frozen database
# ===========================================================================

# Placement is not kept: the sweep removes the gates that drove the changed
# register inputs, whose names synthesis chose, and the repairs resize a few
# cells on changed nets. The cells_moved goal, included above, bounds the
# rest.
[frozen]
start  = "$flow/final/antthrush.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The ECO adds the second-peak logic to the routed chip of revision 1 and keeps its die, pads and pins."

# ===========================================================================
# Corners: the kit's, with the pad library beside the cells
# ===========================================================================

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ===========================================================================
# Decks
# ===========================================================================

# As for revision 1, the kit's extra rules are left out at this size; the
# main rules and density run.
[decks]
extra_rules = false

# ===========================================================================
# Memories
# ===========================================================================

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ===========================================================================
# Modes
# ===========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/antthrush_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/antthrush_shift.sdc"]

# ===========================================================================
# Output pads
# ===========================================================================

[[timing.macro_pin]]
name   = ["u_pad_spi_miso/pad", "u_pad_host_irq/pad", "u_pad_fe_en/pad", "u_pad_scan_out_*/pad"]
reason = "Every output drives the 10 pF board load, above the pad's Liberty max_capacitance (2.1 pF at the slow corner) but inside its delay tables (15 pF), so the pin is held to the table range."

[[timing.macro_pin]]
name   = ["*u_macro/A_DOUT*"]
reason = "The SRAM views state the read data's max_capacitance as 6.4e-14 in a library whose unit is the picofarad, a unit error of the view; the pin is held to the range of its own load table (0.064 pF) instead. Each read data pin drives one read register beside the macro."

# ===========================================================================
# Chip reset
# ===========================================================================

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_core.u_spi.*"]
modes  = ["func"]
reason = "The SPI domain has no free-running clock and no reset synchronizer. The host keeps spi_cs_n high for 100 ns after rst_n rises, so rst_n releases these registers while the frame logic is held in reset. The request, command and status registers then keep their value at any SCK edge, and what the shift register and the status synchronizer take is overwritten in the next frame."

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "The chip reset pin, released through the core and sample reset synchronizers."

[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "In scan mode the reset synchronizers are bypassed, so rst_n drives every domain reset directly from the tester."

# ===========================================================================
# Asynchronous input
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["fe_lock"]
reason = "The front end's PLL lock indication has no clock at the chip and passes a two-stage synchronizer into core_clk."

# ===========================================================================
# Sample and core crossings
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture.word_toggle", "u_core.u_capture.u_enable_sync.sync_stage2"]
reason = "The word toggle and the capture acknowledge are single sample-domain registers, each taken by a two-stage synchronizer on core_clk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_capture_control.capture_enable"]
reason = "The capture enable is a core_clk register, taken by a two-stage synchronizer in the sample domain."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_capture.word_l1", "u_core.u_capture.word_l5", "u_core.u_capture.start_time"]
reason = "The word pair and the first sample's count are held for 16 sample clocks after the word toggle changes, and the core writes or loads them only after that toggle has passed its synchronizer."

# ===========================================================================
# SPI and core crossings
# ===========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_spi.request_toggle"]
reason = "The SPI request toggle is taken by a two-stage synchronizer on core_clk."

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_spi.request_read", "u_core.u_spi.request_address", "u_core.u_spi.request_data"]
reason = "The request hold register is loaded with the toggle and kept until the next request, and the core takes it only when the synchronized toggle has changed."

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_jobs.busy", "u_core.u_spi_receiver.refused", "u_core.u_regs.soft_reset"]
reason = "The three status bits are core_clk registers, taken by a two-stage synchronizer on spi_sck during the command byte."

[[crossing]]
scheme = "other"
from   = ["u_core.u_spi_receiver.read_data"]
to     = ["u_core.u_spi.shift"]
reason = "The read data hold register is written within about 2.5 SCK periods of the request and loaded into the shift register at the end of the 8 dummy periods, so it is stable there without a synchronizer. The timing bound and the bench cover it."

# ===========================================================================
# Scan
# ===========================================================================

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "Lockup latches that the flow puts where a scan chain passes from one clock tree to another. Each is open while its clock is low and holds the launching flop's bit for half a cycle; its D input is read only through the scan path."

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops, chains and lockup latches are added by the flow after synthesis, and the ECO's new flops join the chains in the same way. With scan_en at 0 every scan flop takes its D input, and scan_out, which the chains rewire, is low outside scan mode."

# ===========================================================================
# Power
# ===========================================================================

# The load phase draws the most SRAM power, as in revision 1
[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"

# Current enters at the core supply pads only, which the ECO keeps
sources.VDD = [["TopMetal2", 3796.63, 1240.49], ["TopMetal2", 3796.63, 2976.49], ["TopMetal2", 3225.49, 3800.13],
               ["TopMetal2", 744.50, 312.19], ["TopMetal2", 1488.49, 312.19], ["TopMetal2", 2728.49, 312.19],
               ["TopMetal2", 3473.49, 312.19], ["TopMetal2", 315.69, 2232.49]]
sources.VSS = [["TopMetal2", 3783.13, 1442.65], ["TopMetal2", 3783.13, 3179.66], ["TopMetal2", 3427.66, 3790.13],
               ["TopMetal2", 946.65, 322.19], ["TopMetal2", 1690.65, 322.19], ["TopMetal2", 2434.66, 322.19],
               ["TopMetal2", 3179.66, 322.19], ["TopMetal2", 329.19, 1938.65]]

# ===========================================================================
# Goals of the ECO
# ===========================================================================

# One cell of the directed second-peak list, printed by the second_peak run
[[goal]]
figure = "bench_second_cell_cycles"
max    = 242000
