# Clock trunk of the top, sourced by the clock-tree stage
#
# The tree builder would balance the top's registers to the latest register inside a
# partition, since a hardened block's Liberty gives only its least and most tree latency.
# The partitions' port budgets count from their mean register latency, so the partitions'
# clock pins leave the clock net before the tree and hang from an H-tree of our own.
# Built from the port at the west end, the tree builder's own tree reached the middle of
# the strip first and the west end last (530 against 677 ps for free-running registers),
# so the top's registers hang from the same H-tree: one top tap beside each partition's
# tap, each the root of a small tree over a quarter of the strip. Delay buffers in front
# of the top taps then put the top's mean register arrival on the partitions' mean.

# Clock pins of the partitions, disconnected from the clock net
proc detach_partition_clocks {} {
  set pins {}
  foreach inst [macros_of interleaver_partition] {
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lappend pins $iterm
  }
  return $pins
}

# Mean register latency behind a partition's clock pin at one corner, from its views (ps)
proc partition_latency {corner} {
  set channel [open $::partition_build/abstract/interleaver_partition_$corner.latency]
  set text [read $channel]
  close $channel
  if {![regexp {mean_register_latency_ps ([0-9.]+)} $text -> latency]} {
    error "no mean register latency in the partition's $corner view"
  }
  return $latency
}

# Latest arrival of a rising clock at a pin over the loaded corners (ps)
proc clock_pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc place_clock_buffer {buffer x y} {
  set master [$buffer getMaster]
  $buffer setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
}

# A buffer driving a new clock net, with its input on net feed
proc clock_buffer {name master feed x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  place_clock_buffer $buffer $x $y
  return $buffer
}

# One delay buffer in front of the given clock pins, which share a net, placed at x y
set clock_pad_count 0
proc pad_clock_pins {iterms x y} {
  set name clkpad_$::clock_pad_count
  incr ::clock_pad_count
  set feed [[lindex $iterms 0] getNet]
  foreach iterm $iterms {
    $iterm disconnect
  }
  set buffer [clock_buffer $name [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $feed $x $y]
  set net [[$buffer findITerm Y] getNet]
  foreach iterm $iterms {
    $iterm connect $net
  }
}

# Undo the last pad_clock_pins on these pins: the pins go back to the pad's feed
proc unpad_clock_pins {iterms} {
  set net [[lindex $iterms 0] getNet]
  set pad [[$net getFirstOutput] getInst]
  set feed [[$pad findITerm A] getNet]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $feed
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
}

# Trunk from the clock port to the four partitions' clock pins, as an H-tree in the strip:
# repeaters from the port to the middle of the four pins, then one branch buffer between
# each pair of partitions and a tap buffer above each pin. Every pin then sees the same
# number of buffers and the same wire from the middle, so the four arrive together, and
# the path has six buffers in place of the ten of a chain along the strip.
proc build_partition_trunk {pins} {
  set top_taps {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
  set repeater_spacing [expr {90 * $dbu}]

  set pin_x {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend pin_x $x
  }
  if {[llength $pin_x] != 4} {
    error "the H-tree expects four partition clock pins, found [llength $pin_x]"
  }
  set pin_x [lsort -integer $pin_x]
  set trunk_y [expr {$y + 12 * $dbu}]
  set middle [expr {([lindex $pin_x 0] + [lindex $pin_x 3]) / 2}]

  # port to the middle
  set feed $port_net
  set x [expr {5 * $dbu}]
  set index 0
  while 1 {
    set buffer [clock_buffer clktrunk_$index $trunk_master $feed $x $trunk_y]
    set feed [[$buffer findITerm Y] getNet]
    incr index
    if {$x >= $middle} {
      break
    }
    set x [expr {min($middle, $x + $repeater_spacing)}]
  }

  # a branch between each pair, and a tap above each pin
  foreach pair {{0 1} {2 3}} side {west east} {
    set left [lindex $pin_x [lindex $pair 0]]
    set right [lindex $pin_x [lindex $pair 1]]
    set branch [clock_buffer clkbranch_$side $trunk_master $feed [expr {($left + $right) / 2}] $trunk_y]
    set branch_net [[$branch findITerm Y] getNet]
    foreach iterm $pins {
      lassign [$iterm getAvgXY] found pin_x_now pin_y
      if {$pin_x_now != $left && $pin_x_now != $right} {
        continue
      }
      set name clktap_[[$iterm getInst] getName]
      set tap [clock_buffer $name $trunk_master $branch_net $pin_x_now [expr {$trunk_y - 6 * $dbu}]]
      $iterm connect [[$tap findITerm Y] getNet]
      set name clktop_[[$iterm getInst] getName]
      lappend top_taps [clock_buffer $name $trunk_master $branch_net $pin_x_now [expr {$trunk_y + 6 * $dbu}]]
    }
  }
  return $top_taps
}

# Every clock sink left on the port's net (registers and clock gates) moves to the top
# tap nearest to it along the strip. The spine's queues and arbiter are one timing cone
# across two quarters, and hang together from the tap nearest their mean: split between
# two taps, their paths lost the derating of about 400 ps of clock path that the two taps
# do not share (-33.2 ps at global route, launch 506.8 ps late against capture 429.6 ps
# early). The spine's grant registers, which capture the arbiter's grants, belong to the
# cone too: on another tap, the path from queue 0's match copy into grant[0] lost 131 ps
# to the clock (-52.2 ps as routed on the RTL of 8bf4650, launch 589.9 ps late against
# capture 438.0 ps early). Returns the taps' nets, the roots of the tree.
set tap_clusters {{u_spine/g_queue* u_spine/u_arbiter* u_spine/grant*}}

proc nearest_top_tap {top_taps x} {
  set nearest ""
  foreach tap $top_taps {
    lassign [[$tap findITerm Y] getAvgXY] found tap_x tap_y
    if {$nearest eq "" || abs($tap_x - $x) < $distance} {
      set nearest $tap
      set distance [expr {abs($tap_x - $x)}]
    }
  }
  return $nearest
}

proc hang_top_sinks {top_taps} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && ![string match clktrunk_* [[$iterm getInst] getName]]} {
      lappend sinks $iterm
    }
  }

  # one tap a cluster, at the cluster's mean position
  set cluster_of [dict create]
  foreach patterns $::tap_clusters {
    set members {}
    set sum 0.0
    foreach iterm $sinks {
      set name [[$iterm getInst] getName]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          lassign [$iterm getAvgXY] found x y
          set sum [expr {$sum + $x}]
          lappend members $iterm
          break
        }
      }
    }
    if {[llength $members]} {
      set tap [nearest_top_tap $top_taps [expr {$sum / [llength $members]}]]
      foreach iterm $members {
        dict set cluster_of $iterm $tap
      }
      puts "tap cluster $patterns: [llength $members] sinks on [$tap getName]"
    }
  }

  foreach iterm $sinks {
    if {[dict exists $cluster_of $iterm]} {
      set nearest [dict get $cluster_of $iterm]
    } else {
      lassign [$iterm getAvgXY] found x y
      set nearest [nearest_top_tap $top_taps $x]
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
  }
  set nets {}
  foreach tap $top_taps {
    lappend nets [[$tap findITerm Y] getNet]
  }
  puts "top taps: [llength $sinks] clock sinks on [llength $top_taps] taps"
  return $nets
}

# The top tap that a register's clock pin hangs from, through the tree's buffers and
# clock gates; "" for a register on no top tap
proc top_tap_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {[dict exists $::tap_of_net [$net getName]]} {
      return [dict get $::tap_of_net [$net getName]]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match clktop_* [$inst getName]]} {
      return [$inst getName]
    }
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Mean register arrival under each top tap at the slow corner (ps): {tap mean count}
proc top_tap_means {} {
  set ::tap_of_net [dict create]
  set sums [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getInst] isBlock]} {
      continue
    }
    set tap [top_tap_of $iterm]
    if {$tap eq ""} {
      continue
    }
    dict set ::tap_of_net [[$iterm getNet] getName] $tap
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $sums $tap]} {
      lassign [dict get $sums $tap] sum count
      dict set sums $tap [list [expr {$sum + $arrival}] [expr {$count + 1}]]
    } else {
      dict set sums $tap [list $arrival 1]
    }
  }
  set means {}
  dict for {tap pair} $sums {
    lassign $pair sum count
    lappend means [list $tap [expr {$sum / $count}] $count]
  }
  return $means
}

# Clock gates that the tree stage moved up the tree collect on a quarter's root net: 48
# gates over 60 x 40 um on one buffer, whose clock pins were 411 to 543 ps apart at SS as
# routed, and their registers 493 to 680 ps. Gates on a net with more than max_gates of
# them are grouped by location (k-means), and each group gets a buffer at its centre.
set gate_buffer_count 0
proc drive_gates_locally {max_gates} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lassign [$iterm getAvgXY] found x y
        lappend gates [list $iterm $x $y]
      }
    }
    set count [llength $gates]
    if {$count <= $max_gates} {
      continue
    }

    # k-means from groups taken in order along x
    set groups [expr {int(ceil($count / double($max_gates)))}]
    set gates [lsort -integer -index 1 $gates]
    set centres {}
    for {set group 0} {$group < $groups} {incr group} {
      set member [lindex $gates [expr {int(($group + 0.5) * $count / $groups)}]]
      lappend centres [lrange $member 1 2]
    }
    for {set pass 0} {$pass < 20} {incr pass} {
      set members [lrepeat $groups {}]
      foreach gate $gates {
        lassign $gate iterm x y
        set best 0
        set best_distance {}
        for {set group 0} {$group < $groups} {incr group} {
          lassign [lindex $centres $group] centre_x centre_y
          set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
          if {$best_distance eq {} || $distance < $best_distance} {
            set best $group
            set best_distance $distance
          }
        }
        lset members $best [concat [lindex $members $best] [list $gate]]
      }
      set centres {}
      foreach group_members $members {
        if {![llength $group_members]} {
          lappend centres {0 0}
          continue
        }
        set sum_x 0
        set sum_y 0
        foreach gate $group_members {
          incr sum_x [lindex $gate 1]
          incr sum_y [lindex $gate 2]
        }
        lappend centres [list [expr {$sum_x / [llength $group_members]}] [expr {$sum_y / [llength $group_members]}]]
      }
    }

    foreach group_members $members centre $centres {
      if {![llength $group_members]} {
        continue
      }
      set name clkbuf_gates_local_$::gate_buffer_count
      set buffer [odb::dbInst_create $block $master $name]
      set local [odb::dbNet_create $block clknet_gates_local_$::gate_buffer_count]
      incr ::gate_buffer_count
      $local setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $local
      foreach gate $group_members {
        set iterm [lindex $gate 0]
        $iterm disconnect
        $iterm connect $local
      }
      lassign $centre x y
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "local gate buffers: $added"
  return $added
}

# Delay buffers in front of each top tap, then in front of each partition, until every
# quarter's mean register arrival and every partition's lies within tolerance (ps) of
# a common mean at the slow corner. The quarters differ in size (1,633 to 83 registers
# on the fourth pass's views), so their trees differ in depth: padded alike, the
# smallest quarter's registers, by partition 3, were about 100 ps ahead of the spine's
# by partition 0, and the paths between them missed setup by that much.
# The tree's estimate puts clock wire on M5, while the router takes the leaves to M2
# and M3 and detours round the partitions: balanced on the estimate to 502-522 ps, the
# quarters read 555 to 620 ps on the global routes, the largest quarter latest. So each
# quarter and each partition pin is measured once on a trial global route as well, and
# the balance aims the estimate at where the routes will put it.
proc balance_partition_clocks {pins top_taps tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latency [partition_latency slow]

  # The gates' own buffers come first, since the quarters' means include their registers
  drive_gates_locally 6
  global_connect
  detailed_placement

  # estimate and trial route, each quarter's and each pin's difference between them
  estimate_parasitics -placement
  set estimated [dict create]
  foreach quarter [top_tap_means] {
    dict set estimated [lindex $quarter 0] [lindex $quarter 1]
  }
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    dict set estimated $name [clock_pin_arrival $name/clk]
  }
  # the global-route stage's capacity adjustments
  foreach {layer share} {M2 0.5 M3 0.3 M4 0.3 M5 0.05 M6 0.25 M7 0.25} {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -congestion_iterations 30 -allow_congestion -resistance_aware -critical_nets_percentage 10
  estimate_parasitics -global_routing
  set shift [dict create]
  foreach quarter [top_tap_means] {
    lassign $quarter name mean count
    dict set shift $name [expr {$mean - [dict get $estimated $name]}]
  }
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    dict set shift $name [expr {[clock_pin_arrival $name/clk] - [dict get $estimated $name]}]
  }
  dict for {name value} $shift {
    puts [format "%s: %+.1f ps on the trial global route" $name $value]
  }
  estimate_parasitics -placement

  # the common mean: the latest of the partitions and of the quarters, as routed
  set target 0.0
  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    set target [expr {max($target, [clock_pin_arrival $name/clk] + [dict get $shift $name] + $latency)}]
  }
  foreach quarter [top_tap_means] {
    lassign $quarter name mean count
    set target [expr {max($target, $mean + [dict get $shift $name])}]
  }

  # A delay buffer stays only if it brings its quarter or pin nearer the target: one in
  # front of a partition's clock pin drives the partition's clock input and is a step
  # of some 75 ps (a partition 11 ps early came out 70 ps late).
  set pads [dict create]
  set done {}
  for {set step 0} {$step < 60} {incr step} {
    set before [dict create]
    set padded {}
    foreach quarter [top_tap_means] {
      lassign $quarter name mean count
      set error [expr {$mean + [dict get $shift $name] - $target}]
      if {$error >= -$tolerance || $name in $done} {
        continue
      }
      dict set before $name $error
      set tap [$block findInst $name]
      lassign [[$tap findITerm A] getAvgXY] found x y
      pad_clock_pins [list [$tap findITerm A]] $x [expr {$y + 3 * $dbu}]
      lappend padded $name
    }
    if {![llength $padded]} {
      break
    }
    estimate_parasitics -placement
    set undone 0
    foreach quarter [top_tap_means] {
      lassign $quarter name mean count
      if {$name ni $padded} {
        continue
      }
      if {abs($mean + [dict get $shift $name] - $target) > abs([dict get $before $name])} {
        unpad_clock_pins [list [[$block findInst $name] findITerm A]]
        lappend done $name
        incr undone
      } else {
        dict incr pads $name
      }
    }
    if {$undone} {
      estimate_parasitics -placement
    }
  }
  foreach quarter [top_tap_means] {
    lassign $quarter name mean count
    set count_pads [expr {[dict exists $pads $name] ? [dict get $pads $name] : 0}]
    puts [format "%s: %d registers, %d delay buffers, mean register arrival %.1f ps (%.1f as routed) against %.1f" \
      $name $count $count_pads $mean [expr {$mean + [dict get $shift $name]}] $target]
  }
  set mean [mean_clock_arrival clk slow]

  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < 60} {incr step} {
      set arrival [expr {[clock_pin_arrival $name/clk] + [dict get $shift $name]}]
      if {$arrival + $latency >= $target - $tolerance} {
        break
      }
      pad_clock_pins [list $iterm] $x [expr {$y + 3 * $dbu}]
      estimate_parasitics -placement
      set padded_arrival [expr {[clock_pin_arrival $name/clk] + [dict get $shift $name]}]
      if {abs($padded_arrival + $latency - $target) > abs($arrival + $latency - $target)} {
        unpad_clock_pins [list $iterm]
        estimate_parasitics -placement
        break
      }
    }
    puts [format "%s: %d delay buffers, pin %.1f ps as routed, mean register arrival %.1f ps against %.1f" \
      $name $step $arrival [expr {$arrival + $latency}] $target]
  }
  puts [format "top: mean register arrival %.1f ps on the estimate" $mean]
}
