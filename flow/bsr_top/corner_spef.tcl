# ---------------------------------------------------------------------------
# corner_spef.tcl : extracted parasitics of one corner
# ---------------------------------------------------------------------------

read_db $::env(ODB)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(SPEF)
