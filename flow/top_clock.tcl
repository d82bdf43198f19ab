# Partition clock pins at the top, sourced by the clock-tree stage
#
# The tree builder would balance the top's registers to the latest register inside a
# partition, since a hardened block's Liberty gives only its least and most tree latency.
# The partitions' port budgets count from their mean register latency, so the partitions'
# clock pins leave the clock net before the tree and get a trunk of their own after it.
# Delay buffers then put each partition's mean register arrival on the top's mean.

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

# Trunk from the clock port along the strip, one BUFx12 every 60 um at the height of the
# partitions' clock pins plus 12 um, and a tap buffer above each partition's pin
proc build_partition_trunk {pins} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]

  set pin_x {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend pin_x $x
  }
  set trunk_y [expr {$y + 12 * $dbu}]
  set last_x [tcl::mathfunc::max {*}$pin_x]

  set feed $port_net
  set trunk {}
  set index 0
  for {set x [expr {5 * $dbu}]} {$x < $last_x} {set x [expr {$x + 60 * $dbu}]} {
    set buffer [clock_buffer clktrunk_$index $trunk_master $feed $x $trunk_y]
    set feed [[$buffer findITerm Y] getNet]
    lappend trunk [list $x $feed]
    incr index
  }

  # each tap hangs from the last trunk net that starts west of it
  foreach iterm $pins x $pin_x {
    set tap_feed [lindex $trunk 0 1]
    foreach segment $trunk {
      if {[lindex $segment 0] <= $x} {
        set tap_feed [lindex $segment 1]
      }
    }
    set name clktap_[[$iterm getInst] getName]
    set buffer [clock_buffer $name $trunk_master $tap_feed $x [expr {$trunk_y - 6 * $dbu}]]
    $iterm connect [[$buffer findITerm Y] getNet]
  }
}

# Delay buffers in front of the top's tree, then in front of each partition, until every
# partition's mean register arrival lies within tolerance (ps) of the top's mean at the
# slow corner
proc balance_partition_clocks {pins tolerance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [[$block findBTerm clk] getNet]
  set tree_roots {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend tree_roots $iterm
    }
  }

  build_partition_trunk $pins
  estimate_parasitics -placement
  set latency [partition_latency slow]

  # the top's tree first, so that the farthest partition need not be early
  set root_x [expr {10 * $dbu}]
  lassign [[lindex $tree_roots 0] getAvgXY] found x root_y
  for {set step 0} {$step < 60} {incr step} {
    set latest 0.0
    foreach iterm $pins {
      set latest [expr {max($latest, [clock_pin_arrival [[$iterm getInst] getName]/clk])}]
    }
    set mean [mean_clock_arrival clk slow]
    if {$latest + $latency <= $mean + $tolerance} {
      break
    }
    pad_clock_pins $tree_roots $root_x $root_y
    estimate_parasitics -placement
  }
  puts [format "top tree: %d delay buffers, mean register arrival %.1f ps" $step $mean]

  foreach iterm $pins {
    set name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    for {set step 0} {$step < 60} {incr step} {
      set arrival [clock_pin_arrival $name/clk]
      if {$arrival + $latency >= $mean - $tolerance} {
        break
      }
      pad_clock_pins [list $iterm] $x [expr {$y + 3 * $dbu}]
      estimate_parasitics -placement
    }
    puts [format "%s: %d delay buffers, pin %.1f ps, mean register arrival %.1f ps against %.1f" \
      $name $step $arrival [expr {$arrival + $latency}] $mean]
  }
}
