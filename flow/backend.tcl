# Session of the stages after the clock tree
source flow/session.tcl

# Reads a mode with the tree built, so that the port budgets count from the mean clock arrival.
# read_mode releases the clock gate enables that case analysis holds at 1, and it can do so only once
# in a session, with ideal clocks. The SDC is then read again with the tree and without its case
# analysis, which would hold those enables again: no clock would reach the registers behind them while
# the budgets look for their mean arrival.
proc read_tree_mode {mode} {
  if {![info exists ::mode_read]} {
    set ::clock_tree_built 0
    read_mode $mode
    set ::mode_read $mode
  } elseif {$::mode_read ne $mode} {
    error "mode $::mode_read already read in this session"
  }
  set ::clock_tree_built 1
  rename ::set_case_analysis ::case_analysis_held
  proc ::set_case_analysis {args} {}
  set failed [catch {read_sdc constraints/$mode.sdc} message]
  rename ::set_case_analysis {}
  rename ::case_analysis_held ::set_case_analysis
  if {$failed} {
    error $message
  }
}
