# ============================================================================
# eco_extract.tcl    extraction of one ECO round, in a process of its own
# ============================================================================

# extract_parasitics drops the router's patches (the min-area fills) from
# the database it runs on. The ECO stage therefore writes its database and
# extracts it here, so that the patches stay in the database that it goes
# on with and writes out.
read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
