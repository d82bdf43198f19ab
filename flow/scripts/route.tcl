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
# Signal and clock nets left with a driver and no load are destroyed, with their stale
# guides; their cells stay. A clock leaf buffer of the top whose registers the tree stage
# moved to other leaves kept such a net, and the router stopped on its output pin
# (DRT-0222, the top on the RTL of e0faf77). The partition's routes of record kept such
# nets (clock leaves, about ten), and its router routed past them, so it keeps them.
set block [ord::get_db_block]
set dangling {}
foreach net [$block getNets] {
  if {$level ne "top" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getITermCount] == 1 && [$net getBTermCount] == 0} {
    lappend dangling [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "nets with a driver and no load, destroyed: [llength $dangling] $dangling"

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
