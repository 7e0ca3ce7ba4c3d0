# Session of the views: the final database in one mode at one corner, on extracted parasitics
set mode $::env(MODE)
set corner [dict get {ss slow ff fast} $::env(CORNER)]

# one corner
# With both of the flow's corners loaded, write_timing_model gives every view the slow corner's
# clock-to-output, so only this corner's libraries are read.
rename define_corners define_corners_flow
proc define_corners {args} {
  define_corners_flow $::corner
}
rename read_liberty read_liberty_flow
proc read_liberty {option name file} {
  if {$name eq $::corner} {
    read_liberty_flow $option $name $file
  }
}
source flow/backend.tcl
rename define_corners {}
rename define_corners_flow define_corners
rename read_liberty {}
rename read_liberty_flow read_liberty

# mode, read from its generated copy without the port driving cell
# The flow's mode reader takes constraints/MODE.sdc by name, so the copy is read in its place.
set copies_read 0
rename read_sdc read_sdc_flow
proc read_sdc {file} {
  if {$file eq "constraints/$::mode.sdc"} {
    set file $::env(VIEWS_SDC)
    incr ::copies_read
  }
  read_sdc_flow $file
}
read_db $::env(VIEWS_DB)
read_tree_mode $mode
rename read_sdc {}
rename read_sdc_flow read_sdc
if {!$copies_read} {
  error "the mode reader took no constraints/$mode.sdc, so the copy without the driving cell was never read"
}

read_spef $::env(VIEWS_SPEF)
