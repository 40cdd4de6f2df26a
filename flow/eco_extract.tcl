# Extraction for the ECO stage at one corner, in a session of its own: extract_parasitics rewrites the wires that it
# reads, and the detailed router then refuses them in the same session as non-orthogonal (DRT-1010).
# The capacitance is scaled for the corner (ECO_CAP_SCALE), as mk/abstract.mk does for the views.
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $::env(ECO_CAP_SCALE) -gndc_factor $::env(ECO_CAP_SCALE)
write_spef $::env(ECO_SPEF)
