# Antthrush-ACE chip: limits from the specification

kind = "block"
kit  = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 11.764

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 11.764
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = ["fe_clk"]
modes          = ["func"]
period_ns      = 61.095
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = ["spi_sck"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = ["core_clk"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name           = ["*"]
modes          = ["func", "shift"]
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name     = ["fe_data*"]
modes    = ["func"]
input_ns = [2.0, 27.0]

[[timing.port]]
name     = ["spi_mosi", "spi_cs_n"]
modes    = ["func"]
input_ns = [2.0, 22.0]

[[timing.port]]
name      = ["spi_miso"]
modes     = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [40.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
modes   = ["func", "shift"]
load_ff = 10000.0

[[goal]]
figure = "bench_cell_cycles"
max    = 242000

[[goal]]
figure = "bench_hypothesis_cycles"
max    = 8200

# Outline fixed at RTL freeze: 4,112.64 um square
[[goal]]
figure = "die_area_um2"
max    = 16913808
