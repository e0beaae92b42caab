# PARASITICS OF THE ROUTED TOP
# Extracted in a session of its own. With extraction inside the ECO session,
# the ECO's detailed route counted about 760,000 violations in its first pass,
# against about 8,000 in the flow's own route, and was stopped.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 routed
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
