# parasitics of one routed level at one corner, with the corner's own extraction rules (the kit's maximum
# rules for the slow corner, its minimum rules for the fast one) on the level's final database; for the
# partition's timing views and the flat checks
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
