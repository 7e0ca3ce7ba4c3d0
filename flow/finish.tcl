# Filler cells, supply connections and the final database, netlist and DEF
source flow/session.tcl
read_db $out/eco_vt.odb
set_dont_use $dont_use

# nets named after instances
# The stitch step names each lockup latch's output net after the latch, and a netlist that declares a
# wire and a cell of one name cannot be read back.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_q
    puts "finish: net $name renamed ${name}_q"
  }
}

# tie-offs left on rewired ports
# The stitch step moves each tst_so port onto its chain's output, and the port buffer with its tie cell
# stays behind on a net that keeps the port's name. The netlist then drives the port twice.
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net eq "NULL" || [$net getBTerms] ne ""} continue
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      error "net [$net getName] has loads but no port"
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "finish: [[$inst getMaster] getName] [$inst getName] removed from the port net [$bterm getName]"
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if {[llength [$input getITerms]] != 1} continue
      set tie [[lindex [$input getITerms] 0] getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} continue
      puts "finish: [[$tie getMaster] getName] [$tie getName] removed"
      odb::dbNet_destroy $input
      odb::dbInst_destroy $tie
    }
  }
}

# fill
# Plain fillers only: the decap cells carry M1 shapes that can break spacing to the routed wires.
filler_placement -prefix FILLER_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
