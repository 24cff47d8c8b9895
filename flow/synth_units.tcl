# ---------------------------------------------------------------------------
# synth_units.tcl : synthesis that keeps the units of the core
# ---------------------------------------------------------------------------

yosys -import
package require json
source $::env(FLOW_DIR)/settings.tcl
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
    source $::env(FLOW_OVERRIDES)
}

set out_dir $::env(STAGE_DIR)
set lanes   $::env(LANES)

# ===========================================================================
# Sources
# ===========================================================================

set design_file $::env(DESIGN_JSON)
set handle [open $design_file]
set design [json::json2dict [read $handle]]
close $handle

set top [dict get $design top]
set design_root [file dirname [file normalize $design_file]]
set sources {}
foreach name [dict get $design files] {
    lappend sources [file join $design_root $name]
}

set slow_libs [list \
    $platform_dir/lib/sg13g2_stdcell_[lindex $corner_suffix(slow) 0].lib \
    $platform_dir/lib/sg13g2_io_[lindex $corner_suffix(slow) 1].lib]
foreach master $sram_masters {
    lappend slow_libs $platform_dir/lib/${master}_[lindex $corner_suffix(slow) 2].lib
}
set cell_lib [lindex $slow_libs 0]

foreach lib $slow_libs {
    read_liberty -lib $lib
}

read_slang --keep-hierarchy --top $top -G LANES=$lanes -D SYNTHESIS --ignore-assertions {*}$sources
setattr -unset init
hierarchy -check -top $top
setattr -set keep 1 t:sg13g2_IOPad*

# ===========================================================================
# Unit boundaries
# ===========================================================================

# The modules that the core instantiates keep their boundary, and
# everything below a unit is flattened into it, as in the flat run.
setattr -mod -unset keep_hierarchy *
setattr -mod -set keep_hierarchy 1 antthrush_core*
setattr -mod -set keep_hierarchy 1 antthrush_core*/c:* %M

# ===========================================================================
# Generic synthesis and mapping
# ===========================================================================

# The flow's own steps, without its final flatten
synth -top $top -flatten -run :fine
synth -top $top -run fine:check
chformal -remove
delete t:\$print
yosys rename -wire
opt -purge

set dont_use_args {}
foreach cell $dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

if {$abc_script ne ""} {
    abc -script $::env(FLOW_DIR)/$abc_script -liberty $cell_lib {*}$dont_use_args -D $abc_delay_target
} else {
    abc -liberty $cell_lib {*}$dont_use_args -D $abc_delay_target
}
opt_clean -purge
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
check -assert -mapped

# ===========================================================================
# Cells by unit
# ===========================================================================

tee -q -o $out_dir/synth_units.stat.json stat -json -top $top {*}[concat {*}[lmap lib $slow_libs {list -liberty $lib}]]

# The top and the core alone, which name the unit instances
select $top antthrush_core*
write_verilog -noattr -noexpr -selected $out_dir/synth_units.v
select -clear
