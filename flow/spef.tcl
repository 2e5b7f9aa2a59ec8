read_db $::env(INPUT)
source $::env(RC_SCRIPT)
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUTPUT)
