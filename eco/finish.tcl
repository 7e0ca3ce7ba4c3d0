# Prefetch disable: the ECO's final database, netlist and DEF
source flow/session.tcl
read_db $out/routed.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    error "net [$net getName] has the name of a cell"
  }
}
global_connect
check_placement -verbose
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
