# ---------------------------------------------------------------------------
# settings_closure.tcl : repairs on the routed database
# ---------------------------------------------------------------------------

# Clock pins whose edge at the slow corner is slower than this (ns) get a
# buffer of their own
set clock_pin_slew_limit   0.2
set clock_pin_buffer       sg13g2_buf_4

# SRAM input pins slower than this at the slow corner (ns) get a buffer
set sram_pin_slew_limit    0.45
set sram_pin_buffer        sg13g2_buf_4

set closure_setup_margin   0.05
set closure_hold_margin    0.05
