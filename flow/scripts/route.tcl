# Detailed route
set flow_after_cts 1
source flow/scripts/common.tcl

if {![grt::have_routes]} {
  error "no global route in $::env(FLOW_IN)"
}
set channel [open $reports/grt_area.txt]
if {![regexp {overflow_gcells (\d+)} [read $channel] -> overflow] || $overflow > 0} {
  error "global route of $::env(FLOW_IN) overflows, or its report is missing"
}
close $channel
set route_options [list -output_drc $reports/route_drc.rpt -output_maze $build/route_maze.log -verbose 1]
detailed_route {*}$route_options

# Each antenna repair needs another detailed route. The kit's rules are empty today.
for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
}
check_antennas -report_file $reports/route_antennas.txt
write_db $::env(FLOW_OUT)

set violations 0
if {[file exists $reports/route_drc.rpt]} {
  set channel [open $reports/route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
report_stage_area route
set channel [open $reports/route_area.txt a]
puts $channel "router_violations $violations"
close $channel
report_wire_length -detailed_route -summary
