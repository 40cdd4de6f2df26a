read_db $::env(VIEW_ODB)

define_process_corner -ext_model_index 0 $::env(VIEW_CORNER)
extract_parasitics -ext_model_file $::env(VIEW_RULES)
adjust_rc -cc_factor $::env(VIEW_CAP_SCALE) -gndc_factor $::env(VIEW_CAP_SCALE)

write_spef $::env(VIEW_SPEF)
