# ---------------------------------------------------------------------------
# extract.tcl : parasitics of a routed database for the repairs after it
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/common.tcl

# A session of its own, because extraction drops the router's patches from
# the database it runs on, which is therefore not saved here. EXTRACT_STAGE
# names the checkpoint: route (for closure) or closure (for sizing).
set stage $::env(EXTRACT_STAGE)
load_checkpoint $stage
define_process_corner -ext_model_index 0 $platform_dir/IHP_rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build_dir/$stage.spef
