# Flat timing of the top with its partitions linked in, one mode and one corner a session
set out [open $::env(CHECK_OUT) w]

# kit views of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
set tag $::env(CHECK_CORNER_TAG)
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor $tag]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# The partitions enter as their own netlists, never as their abstract views, so that
# paths run through them from register to register.
if {$::env(CHECK_ODB) ne ""} {
  read_db $::env(CHECK_ODB)
} else {
  foreach netlist [split $::env(CHECK_NETLISTS)] {
    read_verilog $netlist
  }
  link_design $::env(CHECK_DESIGN)
}

set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# parasitics: the top's own, then each partition's under its instance
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  foreach instance [split $::env(CHECK_INSTANCES)] {
    read_spef -path $instance $::env(CHECK_PARTITION_SPEF)
  }
  puts $out "parasitics extracted"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts $out "parasitics estimated from placement"
}

# Unannotated drivers count only where their net has a load. The SRAMs' unused
# outputs drive nothing and carry no parasitics.
with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $listing "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  # get_nets takes no port, whose net carries the port's name
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set pin [get_ports $name]
    set net [get_nets -quiet $name]
  }
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0)} {
    incr unannotated
  }
}
puts $out "unannotated $unannotated"

proc worst {delay through} {
  if {$through eq ""} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -path_delay $delay -through $through -group_path_count 1 -endpoint_path_count 1]
  }
  set slack ""
  foreach end $ends {
    set value [get_property $end slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# whole design, then the paths through the partition boundary
puts $out "setup [worst max {}]"
puts $out "hold [worst min {}]"
puts $out "setup_tns [total_negative_slack -max]"
puts $out "hold_tns [total_negative_slack -min]"
set boundary {}
foreach instance [split $::env(CHECK_INSTANCES)] {
  set boundary [concat $boundary [get_pins $instance/*]]
}
if {[llength $boundary]} {
  puts $out "boundary_pins [llength $boundary]"
  puts $out "boundary_setup [worst max $boundary]"
  puts $out "boundary_hold [worst min $boundary]"
}
close $out

set paths $::env(CHECK_OUT).paths
report_checks -path_delay max -group_path_count 5 -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths
if {[llength $boundary]} {
  report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $paths
  report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $paths
}
