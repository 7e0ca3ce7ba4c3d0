# Filler cells, supply connections and the final database, netlist and DEF
source flow/session.tcl
read_db $out/routed.odb
set_dont_use $dont_use

# fill
# Plain fillers only: the decap cells carry M1 shapes that can break spacing to the routed wires.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
