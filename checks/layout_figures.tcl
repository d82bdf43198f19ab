# Areas, hardened block boxes and register clock latencies of one database at one corner
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(CHECK_OUT) w]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc box_um {box} {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# outline and areas
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
set cells 0.0
set taps 0.0
set macros 0.0
set fill 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
    puts $out "block [$inst getName] [$master getName] [box_um [$inst getBBox]]"
  } elseif {[$master isFiller] || [string match DECAP* [$master getName]]} {
    set fill [expr {$fill + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
puts $out [format "area %.3f %.3f %.3f %.3f" $cells $taps $macros $fill]

# A built tree leaves clknet_* nets behind the clock root.
set tree_nets 0
foreach net [$block getNets] {
  if {[string match clknet_* [$net getName]]} {
    incr tree_nets
  }
}
puts $out "tree_nets $tree_nets"

# corner views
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
foreach view [split $::env(CHECK_BLOCK_LIBS)] {
  read_liberty $view
}

# clock latencies at the registers, with the tree propagated
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  puts $out "parasitics extracted $::env(CHECK_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts $out "parasitics estimated from placement"
}
lassign [::clock_arrival::measure clk] name pins means
set count 0
dict for {pin corners} $pins {
  dict for {corner seconds} $corners {
    puts $out [format "latency %s %.2f" [string map {" " _} [sta::get_full_name $pin]] [expr {$seconds * 1e12}]]
    incr count
  }
}
puts $out "latency_count $count"
close $out
