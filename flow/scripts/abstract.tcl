# Partition views for the top: the abstract LEF, or the Liberty of one corner (FLOW_CORNER
# SS, TT or FF). Each view is written in a session of its own, since with several corners
# loaded the fast view takes the slow corner's clock-to-output and hides hold misses.
set flow_after_cts 1
set corner_tag [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : ""}]

if {$corner_tag eq ""} {
  set flow_corners slow
  source flow/scripts/common.tcl
  write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT)
} else {
  # The timing model would count the driving cell of the clock port into every arc, so
  # the SDC leaves its drivers out here
  set flow_corners [dict get {SS slow TT typical FF fast} $corner_tag]
  set sdc_abstract 1
  source flow/scripts/common.tcl
  read_spef [file rootname $::env(FLOW_IN)].spef

  # The partition's own tree latency stays in the arcs, and the top balances against it
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner_tag -cell_name $design $::env(FLOW_OUT)
}
