# extraction in a session of its own: extract_parasitics drops the router's
# patch wires from the database that it runs on
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
