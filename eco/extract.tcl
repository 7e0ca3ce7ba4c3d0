# Parasitics of a routed database, for the ECO's timing before its own routing
# Extraction rewrites every wire as ordered paths and drops the router's patches, so this session
# writes no database. Nets without wires (the changed nets) get no parasitics.
source flow/session.tcl
read_db $::env(ECO_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)
