foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RC_RULES)
adjust_rc -cc_factor $::env(RC_SCALE) -gndc_factor $::env(RC_SCALE)
write_spef $::env(VIEW_SPEF)
