# parasitics of one routed level at one corner, for the flat checks: the corner's own extraction rules
# (maximum for the slow corner, minimum for the fast one) on the level's final database
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
