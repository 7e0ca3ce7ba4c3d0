# Sign-off timing of the final database at named ports, for the check of the timing views
source flow/views_session.tcl

set outputs {dsc_credit dma_valid dma_cmd[64] ats_req_valid ats_cpl_ready cfg_ack}
set inputs {dsc_valid dsc_data[64] dma_credit ats_req_ready ats_cpl_data[0] cfg_req}
set report [open $::env(VIEWS_TIMING) w]
puts $report "database: $::env(VIEWS_DB) mode $mode corner $::env(CORNER) parasitics $::env(VIEWS_SPEF) constraints $::env(VIEWS_SDC)"
puts $report "ports: outputs $outputs inputs $inputs"
set paths $::env(VIEWS_TIMING).paths
file delete $paths

# Clock to output is the latest arrival at the port after the launching edge, and setup at an input is
# the latest data delay from the port to a register, less the capturing clock's delay, plus the
# register's setup time: the two figures that the timing view keeps.
proc figures {derates} {
  foreach port $::outputs {
    set load [expr {1e15 * ([sta::port_ext_pin_cap [get_ports $port] max] + [sta::port_ext_wire_cap [get_ports $port] max])}]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to [get_ports $port] -path_delay max] {
        set path [$end path]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock edge]} continue
        set launch [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]
        puts $::report [format "figure: %s clock_to_output %s %s %s %.2f load %.2f" $derates $port $rf $clock \
          [expr {1e12 * ([$path arrival] - $launch)}] $load]
      }
      report_checks -${rf}_to [get_ports $port] -path_delay max -digits 2 >> $::paths
    }
  }
  foreach port $::inputs {
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay max] {
        if {![$end is_check]} continue
        set path [$end path]
        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
        puts $::report [format "figure: %s setup %s %s %s %.2f" $derates $port $rf [get_full_name [$end target_clk]] \
          [expr {1e12 * ($data - [$end target_clk_delay] + [$end margin])}]]
      }
      report_checks -${rf}_from [get_ports $port] -path_delay max -digits 2 >> $::paths
    }
  }
}

# with the SDC's derates, as signed off, then without, as the model is built
figures signoff
unset_timing_derate
figures none
puts $report "timing: complete"
close $report
