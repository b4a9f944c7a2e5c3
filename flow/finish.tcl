source flow/setup.tcl
load_stage $::env(FINAL_FROM)
set ::clock_tree_built 1
read_constraints $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $build/final

# hand-off views from the routed database, written before extraction
file mkdir $out
write_db $out/$design.odb
write_def $out/$design.def
write_verilog $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_power.v
write_sdc -no_timestamp $out/$design.sdc

# extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/$design.spef
elapsed "extraction"

