# ECO on the routed database: repair against the extracted wires, then an incremental
# global and detailed route of the nets that the repair changed
set flow_after_cts 1
source flow/scripts/common.tcl

set block [ord::get_db_block]

# Parasitics of a routed database, from a session of its own, read for both corners
proc extract_and_read {odb spef} {
  set ::env(FLOW_IN) $odb
  set ::env(FLOW_SPEF) $spef
  exec openroad -exit -no_init -threads $::env(FLOW_THREADS) flow/extract_spef.tcl \
    > $::build/logs/[file rootname [file tail $spef]]_extract.log 2>@ stderr
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Every net estimated from the placement, then the extracted parasitics read over the
# estimates of the nets that they hold. A net that a repair makes or changes afterwards
# is estimated again, so the repairs see the wire of a new net; with the extraction
# alone a new net had no wire until the route, and three broadcast pins behind buffers
# of the slew repair came out at up to 0.344 ns (sign-off of the top on the RTL of
# 2a8731b). Unchanged nets keep their extracted parasitics. From here on a cell change
# made outside the resizer (a master swap) leaves the estimator with nets to update,
# and the next repair then stops (EST-0104), so such changes come before this or
# after the last repair.
proc estimate_beside_extraction {spef} {
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Liberty capacitance of an instance pin (fF), from its cell's view
proc pin_capacitance {pin} {
  set pin [get_pins $pin]
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  set lib_pin [lindex [get_lib_pins */$ref/[get_property $pin lib_pin_name]] 0]
  if {$lib_pin eq ""} {
    error "pin_capacitance: no Liberty pin for [get_full_name $pin] ($ref)"
  }
  return [get_property $lib_pin capacitance]
}

# Delay cells of this stage whose loads' pins weigh more than limit (fF) get a buffer at
# those loads, which then drives them. An HB1 at a partition's llr_in[55] (16.1 fF in the
# partition's view) drove it at 0.377 ns against the 0.32 ns limit (sign-off of the top
# on the RTL of 2a8731b).
proc buffer_heavy_pads {limit} {
  set cell [lindex [get_lib_cells */BUFx2_ASAP7_75t_R] 0]
  set prefix holdpad_[file rootname [file tail $::env(FLOW_OUT)]]_
  set buffered 0
  foreach pad [get_cells -quiet $prefix*] {
    set output [get_pins -of_objects $pad -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set weight 0.0
    foreach load $loads {
      set weight [expr {$weight + [pin_capacitance $load]}]
    }
    if {$weight <= $limit || ![llength $loads]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [lindex $loads 0]]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set name [get_full_name $pad]_drive
    set load_names {}
    foreach load $loads {
      lappend load_names [get_full_name $load]
    }
    insert_buffer -buffer_cell $cell -load_pins $load_names -buffer_name $name -net_name ${name}_net \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr buffered
  }
  puts "delay cells buffered at loads over $limit fF: $buffered"
  return $buffered
}

# Each net's connections, with the master, location and orientation of each instance
# on it. A net whose signature changes gets its wires destroyed and is routed again.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Setup endpoints that still miss after the repair, on paths through hold buffers that
# an earlier stage put there: an HB4 on a broadcast input takes 155 ps at SS, and the
# setup repair leaves hold buffers alone. Each such buffer steps down to the next smaller
# hold buffer while the endpoint's hold slack stays above hold_margin (ps). Swapping a
# master keeps the nets and their extracted wires, so the timing stays as extracted. A
# buffer shared with another endpoint first loses this path's load, if hold allows.
proc shrink_hold_buffers {setup_margin hold_margin {to {}}} {
  set smaller {HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
               HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
  set ends {}
  set to_option [expr {[llength $to] ? [list -to $to] : {}}]
  foreach end [find_timing_paths -scenes slow -path_delay max -slack_max $setup_margin \
                 -group_path_count 1000 -endpoint_path_count 1 {*}$to_option] {
    lappend ends [get_property $end endpoint]
  }
  set swapped 0
  set moved 0
  foreach pin $ends {
    # The endpoint's four worst paths from different startpoints: with only the worst,
    # the next broadcast bit's HB4 into the same match register was left, and missed by
    # 23.5 ps once the first was stepped down.
    set cells {}
    set next_pins [dict create]
    foreach path [find_timing_paths -scenes slow -path_delay max -to $pin -endpoint_path_count 4 \
                    -unique_paths_to_endpoint -slack_max $setup_margin] {
      set previous ""
      foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        set cell [get_cells -of_objects $point_pin]
        if {$previous ne "" && $cell ne $previous} {
          dict set next_pins [get_full_name $previous] $point_pin
        }
        set previous $cell
        set master [get_property $cell ref_name]
        if {[dict exists $smaller $master] && [lsearch $cells $cell] < 0} {
          lappend cells $cell
        }
      }
    }
    foreach cell $cells {
      # A hold buffer shared with another endpoint that needs its delay: this path's
      # load moves ahead of it, if its own hold allows.
      set load [dict get $next_pins [get_full_name $cell]]
      set inst [sta::sta_to_db_inst $cell]
      set output [[$inst findITerm Y] getNet]
      if {[$output getITermCount] > 2 && [get_property [get_pins $pin] slack_max] < $setup_margin} {
        set load_iterm [[sta::sta_to_db_inst [get_cells -of_objects $load]] findITerm [get_property $load lib_pin_name]]
        set input [[$inst findITerm A] getNet]
        $load_iterm disconnect
        $load_iterm connect $input
        if {[get_property [get_pins $pin] slack_min] < $hold_margin} {
          $load_iterm disconnect
          $load_iterm connect $output
        } else {
          incr moved
          continue
        }
      }
      while 1 {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![dict exists $smaller $master] || [get_property [get_pins $pin] slack_max] >= $setup_margin} {
          break
        }
        $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $master]]
        if {[get_property [get_pins $pin] slack_min] < $hold_margin} {
          $inst swapMaster [[ord::get_db] findMaster $master]
          break
        }
        incr swapped
      }
    }
  }
  puts "hold buffers stepped down: $swapped, loads moved ahead of a shared one: $moved"
  return $swapped
}

# Signal nets with two or more pins and no wires. The incremental route left some of
# the delay cells' nets without a global route, and so without wires (four at the
# top), which only sign-off's parasitics and routing checks would otherwise report.
proc nets_without_wires {} {
  set open {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  return $open
}

# The incremental global route gives no guides to a new net whose pins share a gcell,
# such as a hold buffer beside its register (four nets at the top), and the detailed
# router routes only guided nets. Each such net gets guides on M1 to M3 over its pins.
proc guide_local_nets {margin} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set guided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[$net getITermCount] + [$net getBTermCount] < 2 || [llength [$net getGuides]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    set box [odb::new_Rect [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin)}] \
      [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin)}] \
      [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin)}] \
      [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin)}]]
    foreach name {M1 M2 M3} {
      set layer [$tech findLayer $name]
      odb::dbGuide_create $net $layer $layer $box 0
    }
    incr guided
  }
  puts "local nets given guides: $guided"
  return $guided
}

# Detailed route of the ECO. The router can stop with DRT-1231, a pin without an access
# point, on a register that the ECO did not touch (the top routed on the seventh pass,
# u_spine/bcast[149]_reg/SE, 30% into the second pass). The wires of every signal net on
# that pin's instance are then destroyed, so that they no longer block the pin, and the
# route runs again over the same guides, at most 'tries' times.
proc route_with_access_retries {block route_options tries} {
  for {set try 1} {1} {incr try} {
    # the router's lines go to a file of their own as well, where the stop is read
    set route_log $::env(FLOW_BUILD)/eco_route_$try.log
    if {![catch {tee -file $route_log [list detailed_route {*}$route_options]} message]} {
      return
    }
    set channel [open $route_log]
    set lines [read $channel]
    close $channel
    if {$try >= $tries || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $lines -> pin_name]} {
      error $message
    }
    set iterm [$block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      set iterm [$block findITerm [string map {\\ {}} $pin_name]]
    }
    if {$iterm eq "NULL"} {
      error "ECO route: $message, and no pin $pin_name in the database"
    }
    set cleared {}
    foreach other [[$iterm getInst] getITerms] {
      set net [$other getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        lappend cleared [$net getName]
      }
    }
    puts "ECO route: try $try stopped at $pin_name without an access point; wires of [llength $cleared] nets destroyed: $cleared"
  }
}

proc router_violations {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Destroys the wires of each signal net that a violation of the router's report names,
# and returns how many
proc destroy_violating_wires {block report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set names {}
  foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
    }
  }
  set cleared 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "ECO route: the report names net $name, which is not in the database"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  return $cleared
}

proc worst_slacks {} {
  return [list [sta::worst_slack_scene [sta::find_scene slow] max] [sta::worst_slack_scene [sta::find_scene fast] min]]
}

# A level's own settings and last repairs, where it has them (flow/LEVEL_eco.tcl)
set eco_setup_repair 1
if {[file exists flow/${level}_eco.tcl]} {
  source flow/${level}_eco.tcl
}

set flow_in $::env(FLOW_IN)
set slew_margin [expr {$level eq "top" ? 30 : 20}]
set route_options [list -output_drc $reports/eco_drc.rpt -output_maze $build/eco_maze.log -verbose 1]
set changed_total 0
extract_and_read $flow_in $build/eco_0.spef
report_stage_timing route

# One round. A second round in the same session stopped in the resizer (RSZ-0074, a
# net's global route reaching 2 of its 3 pins) once the bracket opened before the
# repairs. A second session on the first's database stopped there too (RSZ-0074 in the
# setup repair, with or without buffering; GRT-0703 at a new hold buffer's pin without
# it), also after a full global route at its start.
for {set round 1} {$round <= 1} {incr round} {
  lassign [worst_slacks] setup hold
  if {$round > 1 && $setup >= 0 && $hold >= 0} {
    break
  }

  set before [net_signatures]
  set old_masters [dict create]
  foreach inst [$block getInsts] {
    dict set old_masters [$inst getName] [[$inst getMaster] getName]
  }

  # Repairs
  # Hold buffers first, while every net still has its extracted wires. Then slew and
  # capacitance, setup and hold. The new and resized cells' nets have no extracted
  # wires until the route that follows, so the margins are wider than at the earlier
  # stages.
  # Every change from here on is journaled for the incremental global route. Nets that
  # slew repair made before the bracket opened got no guides and stayed open (26 nets).
  global_route -start_incremental
  # Hold buffers come down on every path within 40 ps of its setup limit, not only on
  # those that miss: the reroute of a changed neighbour took broadcast inputs behind an
  # HB4 from about +15 ps to -39.5 ps (seventh pass).
  shrink_hold_buffers 40 5
  if {$level eq "top"} {
    # Flat timing reads the paths into a partition's pins about 52 ps worse than the
    # partition's Liberty view does (llr_in[148] into partition 2: +36.4 ps here, -14.4 ps
    # flat, run top_regroup), so their hold buffers come down 55 ps further.
    set partition_inputs [get_pins -of_objects [get_cells u_partition*] -filter "direction == input"]
    shrink_hold_buffers 95 5 $partition_inputs
    estimate_beside_extraction $build/eco_0.spef
  }
  set_dont_use $hold_buffers
  repair_design -slew_margin $slew_margin -max_utilization [expr {[max_utilization] + 5}]
  # Setup keeps 20 ps: with 10 ps, a broadcast net re-buffered here to the four banks'
  # match registers came out 14 ps slower routed than estimated (-4.4 ps at sign-off).
  # The top's repair clones no gates: its clones' new nets ran up to 100 ps slower
  # routed than estimated. Nor does it remove buffers: on the top of the RTL of 8bf4650 its
  # first move, a buffer removal after the slew repair's 128 buffers, stopped the stage
  # in the incremental global route (GRT-0703, no segment at a pin's position).
  set setup_options [expr {$level eq "top" ? {-skip_gate_cloning -skip_buffer_removal} : {}}]
  if {$eco_setup_repair} {
    repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 20 \
      -max_utilization [expr {[max_utilization] + 5}] {*}$setup_options
  }
  # The setup repair leaves hold buffers alone, so the paths that it could not close get
  # the step-down again (at the top after the last repair, see estimate_beside_extraction).
  if {$level ne "top"} {
    shrink_hold_buffers 10 5
  }

  # Hold is repaired with delay cells at the endpoints only, to 15 ps and where setup
  # keeps 40 ps. A new net has no parasitics until the route, so the estimate sees a
  # cell beside its register well and a buffer far from its loads not at all. The
  # resizer's hold repair put its buffers at the driver: an HB4 on two broadcast inputs
  # took 160 ps once routed (-42.6 ps), and limited to HB1 and HB2 an HB2 at a broadcast
  # port drove the wire to its input buffer in 168 ps (-78.4 ps, seventh pass).
  # At the top each delay cell stands at its endpoint's pin; the partition keeps the
  # resizer's placement of its signed-off pass.
  unset_dont_use HB1xp67_ASAP7_75t_R
  pad_hold_endpoints 15 40 none [expr {$level eq "top"}]
  # At the top, delay cells at heavy partition pins get a driver, and the slew repair
  # runs again over the nets that the setup repair and the delay cells made, which it
  # sees by their estimates (see extract_and_read).
  if {$level eq "top"} {
    set_dont_use HB1xp67_ASAP7_75t_R
    buffer_heavy_pads 6.0
    repair_design -slew_margin $slew_margin -max_utilization [expr {[max_utilization] + 5}]
    shrink_hold_buffers 10 5
  }
  if {[info procs level_eco_repairs] ne ""} {
    level_eco_repairs
  }

  # Legalize the new and resized cells only. Every other cell is locked, so that no
  # routed neighbour moves.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_masters $name]
        && [dict get $old_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The new and resized cells keep a site clear on each side: cells legalized against
  # routed registers took their pins' access (DRT-1231 at SI, SE and D pins that the ECO
  # had not touched), and the retried route did not converge: 403 violations on the top
  # of runs/top_busy_register.rst, and 125 on the partition built with the lane control
  # budgets of 464e6ef, at g_bank[2].u_xbar/slot_entry[6]_reg/SI.
  set padded {}
  if {1} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        lappend padded [$inst getName]
      }
    }
    if {[llength $padded]} {
      set_placement_padding -instances [get_cells $padded] -left 1 -right 1
    }
  }
  detailed_placement
  if {[llength $padded]} {
    set_placement_padding -instances [get_cells $padded] -left 0 -right 0
    puts "ECO placement: [llength $padded] new or resized cells padded by a site"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Destroy the wires of each net whose connections or cells changed
  set after [net_signatures]
  set changed 0
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr changed
    }
  }
  incr changed_total $changed
  puts "ECO round $round: $changed nets to reroute"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  guide_local_nets [expr {2 * [$block getDbUnitsPerMicron]}]
  file delete -force $reports/eco_drc.rpt
  route_with_access_retries $block $route_options 4

  # A route that ends with violations gets at most two repair passes. Each destroys the
  # wires of every net that a violation names, changed by the ECO or not, and routes
  # them again from their guides. Passes of the router over the routed database alone
  # left 97 violations on the top of 93e6cc5, 403 on that of 43477c6 and 128 in the
  # spine on that of 4fa3583; on the last, one pass of this kind cleared all 128
  # (109 nets, a scratch run on its ECO database).
  for {set pass 1} {$pass <= 2 && [router_violations $reports/eco_drc.rpt] > 0} {incr pass} {
    file copy -force $reports/eco_drc.rpt $reports/eco_drc_before_pass_$pass.rpt
    set cleared [destroy_violating_wires $block $reports/eco_drc.rpt]
    puts "ECO route: [router_violations $reports/eco_drc.rpt] violations, repair pass $pass,\
      wires of $cleared nets destroyed"
    file delete -force $reports/eco_drc.rpt
    tee -file $::env(FLOW_BUILD)/eco_repair_$pass.log [list detailed_route {*}$route_options]
  }
  write_db $::env(FLOW_OUT)
  set open [nets_without_wires]
  if {[llength $open]} {
    error "ECO: [llength $open] nets with no wires after the route: [lrange $open 0 9]"
  }

  extract_and_read $::env(FLOW_OUT) $build/eco_$round.spef
  report_stage_timing eco_$round
}
file copy -force $build/eco_[expr {$round - 1}].spef $build/eco.spef

set violations [router_violations $reports/eco_drc.rpt]
report_stage_area eco
set channel [open $reports/eco_area.txt a]
puts $channel "eco_rounds [expr {$round - 1}]"
puts $channel "eco_nets_rerouted $changed_total"
puts $channel "router_violations $violations"
close $channel
report_stage_timing eco
