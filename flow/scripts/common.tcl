# Shared setup of every physical stage: kit views, corners, design, constraints

set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set reports $build/reports
file mkdir $reports
set platform $::env(FLOW_HOME)/platforms/asap7
set design [dict get {partition interleaver_partition top interleaver_top} $level]
set partition_build [file dirname $build]/partition

# Kit LEFs: three Vt flavors, the two SRAM macros, and at the top the hardened partition.
# A checkpoint carries its own copy of them.
if {[file extension $::env(FLOW_IN)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_256x32.lef
  read_lef $platform/lef/fakeregfile_128x64.lef
  if {$level eq "top"} {
    read_lef $partition_build/abstract/interleaver_partition.lef
  }
}

# Corners: SS for setup, FF for hold, TT only for the partition's typical view. The SRAMs
# ship one typical view, which each corner reads under its own library name, since a
# second read of one name is ignored.
source $platform/liberty_suppressions.tcl
if {![info exists flow_corners]} {
  set flow_corners {slow fast}
}
define_corners {*}$flow_corners
file mkdir $build/views
foreach corner $flow_corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor $tag]
    }
  }
  foreach macro {fakeram7_256x32 fakeregfile_128x64} {
    set view $build/views/${macro}_$corner.lib
    set source [open $platform/lib/NLDM/$macro.lib]
    set text [read $source]
    close $source
    set channel [open $view w]
    puts -nonewline $channel [regsub "library\\($macro\\)" $text "library(${macro}_$corner)"]
    close $channel
    read_liberty -corner $corner $view
  }
  if {$level eq "top"} {
    read_liberty -corner $corner $partition_build/abstract/interleaver_partition_$corner.lib
  }
}

# Design: the netlist at the floorplan, the previous checkpoint after it
if {[file extension $::env(FLOW_IN)] eq ".v"} {
  read_verilog $::env(FLOW_IN)
  link_design $design
} else {
  read_db $::env(FLOW_IN)
}

# The flow's SDC leaves scan_en and test_mode free, so shift paths get hold repair too.
# The tree is built from the clock-tree stage on, and the SDC's port budgets follow it.
if {[info exists ::env(FLOW_SDC)]} {
  set sdc_file $::env(FLOW_SDC)
} else {
  set sdc_file constraints/$design.flow.sdc
}
set ::clock_tree_built [expr {[info exists ::flow_after_cts] && $::flow_after_cts}]
read_sdc $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source $platform/setRC.tcl
# Clock nets are routed on M5 (19 ohm/um), not at the platform's 51 ohm/um estimate.
set_wire_rc -clock -layer M5

# Cells kept out of repair: the platform's list, and flops without a scan twin
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
} else {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Routing layers, once the floorplan has made the tracks
proc set_level_routing_layers {} {
  set bottom M2
  set top [dict get {partition M6 top M7} $::level]
  if {[info exists ::env(FLOW_MIN_ROUTING_LAYER)] && $::env(FLOW_MIN_ROUTING_LAYER) ne ""} {
    set bottom $::env(FLOW_MIN_ROUTING_LAYER)
    set top $::env(FLOW_MAX_ROUTING_LAYER)
  }
  set_routing_layers -signal $bottom-$top -clock M4-$top
}
if {[file extension $::env(FLOW_IN)] eq ".odb"} {
  set_level_routing_layers
}

# Slow-corner setup and fast-corner hold figures of one stage, written to reports/STAGE_timing.txt
proc report_stage_timing {stage} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set file $::reports/${stage}_timing.txt
  set channel [open $file w]
  puts $channel "stage $stage"
  puts $channel "setup_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $slow max]}]]"
  puts $channel "setup_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]"
  puts $channel "hold_slack_ps [format %.1f [expr {1e12 * [sta::worst_slack_scene $fast min]}]]"
  puts $channel "hold_tns_ps [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $fast min]}]]"
  close $channel
  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $file
  report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec head -5 $file]
}

# Clock arrival at the registers per corner (least, mean, most), as the port budgets
# measure it, appended to reports/STAGE_skew.txt
proc report_stage_latency {stage} {
  set channel [open $::reports/${stage}_skew.txt a]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {1e12 * $time}]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts $channel [format "latency %s %s registers %d least %.1f mean %.1f most %.1f ps" $clock $corner \
        [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
  }
  close $channel
}

# Instance count, cell area and utilization of the core, written to reports/STAGE_area.txt
proc report_stage_area {stage} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set channel [open $::reports/${stage}_area.txt w]
  puts $channel "stage $stage"
  puts $channel "cells $cells"
  puts $channel "cell_area_um2 [format %.1f $cell_area]"
  puts $channel "macro_area_um2 [format %.1f $macro_area]"
  puts $channel "core_area_um2 [format %.1f $core_area]"
  puts $channel "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
  close $channel
  puts [exec cat $::reports/${stage}_area.txt]
}

# Database units to um
proc to_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Instances of one master, sorted by their hierarchical names
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach pair [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $pair 1]
  }
  return $insts
}

# Bit names of one lane's slice of a bus that packs WIDTH bits a lane
proc bus_bits {port width lane} {
  set bits {}
  for {set bit [expr {$lane * $width}]} {$bit < ($lane + 1) * $width} {incr bit} {
    lappend bits "$port\[$bit\]"
  }
  return $bits
}

# Names of the block's ports that match any of the glob patterns
proc port_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names [string map {\\ {}} $name]
        break
      }
    }
  }
  return $names
}

# Nearest track of a layer to a coordinate, along x for vertical tracks or y for horizontal
proc on_track {layer coordinate {axis x}} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set pattern [expr {$axis eq "x" ? [$grid getGridPatternX 0] : [$grid getGridPatternY 0]}]
  set origin [to_um [lindex $pattern 0]]
  set pitch [to_um [lindex $pattern 2]]
  return [expr {$origin + round(($coordinate - $origin) / $pitch) * $pitch}]
}

# RUDY map: each signal net's wire estimate (half perimeter of its pin box) spread evenly
# over that box, against the tracks of the signal layers, in percent per tile of CSV rows
# x0,y0,x1,y1,percent. Returns the worst tile's figure and the share of tiles over 100%.
proc write_rudy_map {file {tile 2.7}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set columns [expr {int(ceil([to_um [$die dx]] / $tile))}]
  set rows [expr {int(ceil([to_um [$die dy]] / $tile))}]
  set tracks_per_um 0.0
  foreach layer [split [dict get {partition {M2 M3 M4 M5 M6} top {M2 M3 M4 M5 M6 M7}} $::level]] {
    set pitch [to_um [[[ord::get_db_tech] findLayer $layer] getPitch]]
    set tracks_per_um [expr {$tracks_per_um + 1.0 / $pitch}]
  }
  set capacity [expr {$tracks_per_um * $tile * $tile}]
  array set demand {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs [to_um $x]
        lappend ys [to_um $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
      lappend ys [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [expr {max([tcl::mathfunc::max {*}$xs], $x0 + $tile / 2)}]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [expr {max([tcl::mathfunc::max {*}$ys], $y0 + $tile / 2)}]
    set density [expr {(($x1 - $x0) + ($y1 - $y0)) / (($x1 - $x0) * ($y1 - $y0))}]
    for {set column [expr {int($x0 / $tile)}]} {$column <= min($columns - 1, int($x1 / $tile))} {incr column} {
      set overlap_x [expr {min($x1, ($column + 1) * $tile) - max($x0, $column * $tile)}]
      for {set row [expr {int($y0 / $tile)}]} {$row <= min($rows - 1, int($y1 / $tile))} {incr row} {
        set overlap_y [expr {min($y1, ($row + 1) * $tile) - max($y0, $row * $tile)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
          set key $column,$row
          set demand($key) [expr {[info exists demand($key)] ? $demand($key) : 0.0}]
          set demand($key) [expr {$demand($key) + $density * $overlap_x * $overlap_y}]
        }
      }
    }
  }
  set channel [open $file w]
  set worst 0.0
  set over 0
  foreach key [array names demand] {
    lassign [split $key ,] column row
    set percent [expr {100.0 * $demand($key) / $capacity}]
    set worst [expr {max($worst, $percent)}]
    if {$percent > 100.0} {
      incr over
    }
    puts $channel [format "%.3f,%.3f,%.3f,%.3f,%.1f" [expr {$column * $tile}] [expr {$row * $tile}] \
      [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}] $percent]
  }
  close $channel
  return [list [format %.1f $worst] [format %.2f [expr {100.0 * $over / ($columns * $rows)}]]]
}

# Small layout picture through KLayout, from the placed boxes of the stage
proc write_layout_image {stage {heat ""}} {
  set boxes $::reports/${stage}_boxes.csv
  set channel [open $boxes w]
  set die [[ord::get_db_block] getDieArea]
  puts $channel "die,[to_um [$die xMin]],[to_um [$die yMin]],[to_um [$die xMax]],[to_um [$die yMax]]"
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    puts $channel "$kind,[to_um [$box xMin]],[to_um [$box yMin]],[to_um [$box xMax]],[to_um [$box yMax]]"
  }
  close $channel
  set arguments [list -rd boxes=$boxes -rd out=$::reports/$stage.png]
  if {$heat ne ""} {
    lappend arguments -rd heat=$heat
  }
  exec klayout -zz -r flow/scripts/layout_image.py {*}$arguments >@ stdout 2>@ stderr
  file delete $boxes
}

# Utilization limit for the resizer, which counts macros into utilization. At the top the
# partitions fill two thirds of the core, so there the limit leaves 70% of the free area
# to cells.
proc max_utilization {} {
  if {$::level ne "top"} {
    return 70
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return [expr {100.0 * ($macro_area + 0.7 * ($core_area - $macro_area)) / $core_area}]
}

# Hold endpoints that repair_timing leaves behind (RSZ-0064): on this kit these are the
# port registers fed straight from an input, whose early launch at the mean arrival and
# 5% derates want some 40 ps of data delay at the fast corner. Each gets a delay cell in
# front of its D pin, and loses it again if setup then falls below setup_margin (ps). Rounds repeat until
# nothing is left within hold_margin (ps) or nothing more can be padded. After extraction
# (parasitics none) the new nets stay unannotated until the next extraction.
# at_endpoint 1 puts each delay cell at its endpoint's pin, which the detailed
# placement then moves to the nearest free site. Without it the resizer picks the
# place, and on the top a pad at a partition's LLR input drove the wire to the
# partition's edge at 0.376 ns of slew (sign-off of the seventh pass).
proc pad_hold_endpoints {hold_margin setup_margin {parasitics placement} {at_endpoint 0}} {
  set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set padded 0
  set located 0
  for {set round 0} {$round < 4} {incr round} {
    set ends {}
    foreach end [find_timing_paths -scenes fast -path_delay min -slack_max $hold_margin \
                   -group_path_count 5000 -endpoint_path_count 1] {
      lappend ends [get_property $end endpoint]
    }
    set pins {}
    foreach pin $ends {
      if {[get_property $pin is_port]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup ne "" && $setup > $setup_margin} {
        lappend pins [get_full_name $pin]
      }
    }
    if {![llength $pins]} {
      break
    }
    set new {}
    foreach pin $pins {
      set name holdpad_[file rootname [file tail $::env(FLOW_OUT)]]_$::hold_pad_count
      set location {}
      if {$at_endpoint} {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        if {$iterm eq "NULL" || $iterm eq ""} {
          error "hold pad: no instance pin $pin in the database"
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          set box [[$iterm getInst] getBBox]
          set x [expr {([$box xMin] + [$box xMax]) / 2}]
          set y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set location [list -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
        incr located
      }
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $name -net_name ${name}_net {*}$location
      # the tool may number the name, so the pad is found as the pin's new driver
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
      lappend new [get_full_name [get_cells -of_objects $driver]] $pin
      incr ::hold_pad_count
    }
    if {$parasitics ne "none"} {
      estimate_parasitics -$parasitics
    }
    # a pad that takes setup below its margin goes again
    set removed {}
    foreach {name pin} $new {
      if {[get_property [get_pins $pin] slack_max] < $setup_margin} {
        lappend removed $name
      } else {
        incr padded
      }
    }
    if {[llength $removed]} {
      # remove_buffers with no instance strips every buffer, the tree's too
      set cells [get_cells $removed]
      if {[llength $cells] != [llength $removed]} {
        error "hold pads not found: $removed"
      }
      remove_buffers {*}$cells
      if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
      }
    }
    if {[llength $removed] == [llength $new] / 2} {
      break
    }
  }
  puts "hold pads: $padded delay cells, $located placed at their endpoints"
  return $padded
}
set hold_pad_count 0
