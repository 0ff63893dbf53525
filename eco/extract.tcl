# Parasitics of a routed database as sign-off builds them, one SPEF a corner
# Reads ODB and writes slow.spef, typ.spef and fast.spef to SPEF_DIR. It runs in a session of its own, since
# extract_parasitics drops the router's patches from the database it works on.

read_db $::env(ODB)
file mkdir $::env(SPEF_DIR)

# The kit's extraction rules are nominal, so the slow corner takes their capacitance times 1.12 (maximum RC) and the
# fast corner times 0.88 (minimum RC). Each adjust_rc scales the extracted values, not those of the one before it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_DIR)/typ.spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(SPEF_DIR)/slow.spef
adjust_rc -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(SPEF_DIR)/fast.spef
