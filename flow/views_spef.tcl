# Parasitics of the final database for one corner's timing view
source flow/settings.tcl
set_thread_count $threads
read_db $::env(VIEWS_DB)

# The kit has one extraction rule set, so every corner gets the same model.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(VIEWS_SPEF)
