# Timing view of the final database in one mode at one corner
source flow/views_session.tcl
write_timing_model -library_name atp_${mode}_$::env(CORNER) -cell_name atp $::env(VIEWS_LIB)
