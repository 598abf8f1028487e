source $::env(FLOW_DIR)/common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
lassign [macro_views $macro_masters] macro_lefs macro_libs
lassign [block_views slow] block_lefs block_libs
foreach lef [concat $macro_lefs $block_lefs] {
  read_lef $lef
}
read_def $::env(NARROW_DEF)

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(NARROW_SPEF)
