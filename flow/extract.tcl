# parasitics of a routed stage, extracted in a session of their own, since
# extraction drops the router's patches from the database it works on
source flow/setup.tcl
load_stage $::env(STAGE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/$::env(STAGE)/$design.spef
