# Clock tree, then setup and hold repair against the built tree
source flow/scripts/common.tcl

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead
# of their registers, which costs hundreds of hold buffers. Their clock pins leave the
# clock net here, and after the tree each SRAM gets a leaf buffer of its own beside its
# pins, fed from the net that feeds the nearest register leaf, so it sits at the same
# depth of the tree as its registers.
set sram_clock_pins {fakeram7_256x32 {clk} fakeregfile_128x64 {wclk rclk}}
set detached {}
foreach {master pins} $sram_clock_pins {
  foreach inst [macros_of $master] {
    set iterms {}
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set source [[$iterm getNet] getName]
      $iterm disconnect
      lappend iterms $iterm
    }
    lappend detached $inst $source $iterms
  }
}

# The partitions' clock pins and the top's own sinks hang from a trunk of the top's own
set partition_pins {}
set top_taps {}
set tree_nets {}
if {$level eq "top"} {
  source flow/top_clock.tcl
  set partition_pins [detach_partition_clocks]
  set top_taps [build_partition_trunk $partition_pins]
  foreach net [hang_top_sinks $top_taps] {
    lappend tree_nets [$net getName]
  }
}

# Net at the head of a chain of the tree's buffers: the clock the net carries, or the
# output of the clock gate that it hangs from
proc tree_source {net} {
  while 1 {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Clock gates beside their registers. The placer puts a gate by its enable logic, up to
# 30 um from the registers it clocks, and the tree under it then grows by that wire.
proc move_gates_to_sinks {} {
  set moved 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      continue
    }
    set master [$gate getMaster]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]) - [$master getWidth] / 2)}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]) - [$master getHeight] / 2)}]
    $gate setLocation $x $y
    incr moved
  }
  puts "$moved clock gates moved to the middle of their registers"
}
move_gates_to_sinks
detailed_placement

# SLVT buffers: the tree's insertion delay, and with it the skew between its branches,
# is about a third lower than with RVT at the slow corner, for a few hundred cells.
# The tree's nets get no non-default rule, since repair after the tree can stop on one
# on this kit (ODB-0445).
# At the top the tree starts at the top taps, and a gate's output then gets a tree only
# if its net is listed too.
set clock_buffer BUFx12f_ASAP7_75t_SL
set tree_options {}
if {[llength $tree_nets]} {
  foreach gate [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]]} {
      lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
    }
  }
  set tree_options [list -clk_nets $tree_nets]
}
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_SL -buf_list $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none {*}$tree_options

# With the top taps and the gates' nets listed as roots, the tree builder hangs every
# clock gate of a quarter straight on the quarter's root buffer (65 gates and 425 um of
# wire on one net, 652 ps of slew after global route). Gates on a net with more than
# max_gates of them get leaf buffers of their own, one a square of the given side.
proc buffer_gate_sinks {max_gates cell} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set added 0
  foreach net [$block getNets] {
    set gates {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates $iterm
      }
    }
    if {[llength $gates] <= $max_gates} {
      continue
    }
    set groups {}
    foreach iterm $gates {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [list [expr {$x / ($cell * $dbu)}] [expr {$y / ($cell * $dbu)}]] $iterm
    }
    dict for {key iterms} $groups {
      set xs {}
      set ys {}
      foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set name clkbuf_gates_$added
      set buffer [odb::dbInst_create $block $master $name]
      set leaf [odb::dbNet_create $block clknet_gates_$added]
      $leaf setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $leaf
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "gate leaves: $added buffers"
  return $added
}
if {$level eq "top"} {
  buffer_gate_sinks 8 25
}

# Leaf buffers of the register tree: the tree's buffers that drive register clock pins.
# A net that feeds clock gates sits a level or two higher in the tree, so a clock gate
# does not count as a register here.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![[$iterm getInst] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"
              && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [$driver getInst] $x $y]
  }
}

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster $clock_buffer]
set sram_index 0
foreach {inst source iterms} $detached {
  lassign [[lindex $iterms 0] getAvgXY] found pin_x pin_y
  set nearest ""
  set nearest_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {[tree_source [[$leaf_inst findITerm A] getNet]] ne $source} {
      continue
    }
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf_inst
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no leaf of the tree of $source for [$inst getName]"
  }
  set feed [[$nearest findITerm A] getNet]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_sram_$sram_index]
  set net [odb::dbNet_create $block clknet_sram_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set west [expr {[[$inst getBBox] xMin] - 2 * [$leaf_master getWidth]}]
  $buffer setLocation $west [expr {$pin_y - [$leaf_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "[$inst getName]: [$buffer getName] fed from [$feed getName], on the tree of $source"
  incr sram_index
}
global_connect

# Legal positions for the tree's buffers
detailed_placement

# The tree builder clocks each clock gate ahead of its registers by the depth of its own
# subtree (100 to 150 ps), so a gate enable gets that much less than a cycle. A gate whose
# enable misses is moved to a later net of the same tree, close to it, as far as the
# paths that its registers launch allow. The port delays are still taken from the ideal
# clock here, which only makes the paths to output ports look tighter.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock nets that the tree's buffers drive, with the driver's position and arrival
proc tree_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [$iterm getAvgXY] found x y
        lappend taps [list $net [tree_source $net] $x $y [get_property $pin arrival_max_rise]]
      }
    }
  }
  return $taps
}

# Worst setup slack (ps) of the paths that the registers behind a gate launch, and the
# number of those registers, or an empty list if another gate hangs behind it
proc gated_launch_slack {gate} {
  set worst 1e6
  set registers 0
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match ICG* $master]} {
        return {}
      } else {
        incr registers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
            if {[string is double -strict $slack]} {
              set worst [expr {min($worst, $slack)}]
            }
          }
        }
      }
    }
  }
  return [list $worst $registers]
}

# One pass over the gates that miss, worst first: the tap within reach that delays the
# gate by what its enable needs, or by as much as its registers' launch paths allow.
# Moving a gate moves the mean clock arrival that the port budgets count from, and the
# registers at the ports stay put, so the moves stop once the mean has moved by
# mean_limit. Times in ps.
proc retap_clock_gates {enable_margin launch_margin reach mean_limit} {
  set taps [tree_taps]
  set failing {}
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {[string is double -strict $enable_slack] && $enable_slack < 0} {
      lappend failing [list $gate $enable_slack]
    }
  }
  set moved 0
  foreach entry [lsort -real -index 1 $failing] {
    lassign $entry gate enable_slack
    set launch [gated_launch_slack $gate]
    if {![llength $launch]} {
      continue
    }
    lassign $launch launch_slack registers
    set clock_iterm [$gate findITerm CLK]
    set source [tree_source [$clock_iterm getNet]]
    set arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    set needed [expr {$enable_margin - $enable_slack}]
    set allowed [expr {$launch_slack - $launch_margin}]
    lassign [$clock_iterm getAvgXY] found gate_x gate_y
    set best ""
    set best_gain 0.0
    set best_shift 0.0
    foreach tap $taps {
      lassign $tap net tap_source x y tap_arrival
      set shift [expr {$tap_arrival - $arrival}]
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$tap_source ne $source || $distance > $reach || $shift <= 0 || $shift > $allowed} {
        continue
      }
      # Of the taps that give the same gain, the nearest in time, since every ps of
      # shift beyond the need is skew that hold repair pays for
      set gain [expr {min($shift, $needed)}]
      if {$gain > $best_gain + 1.0 || ($best ne "" && $gain > $best_gain - 1.0 && $shift < $best_shift)} {
        set best $net
        set best_gain $gain
        set best_shift $shift
      }
    }
    set drift [expr {$best_shift * $registers / $::register_count}]
    if {$best ne "" && $best_gain > 5 && $::mean_drift + $drift <= $mean_limit} {
      $clock_iterm disconnect
      $clock_iterm connect $best
      set ::mean_drift [expr {$::mean_drift + $drift}]
      incr moved
    }
  }
  estimate_parasitics -placement
  return $moved
}

set reach [expr {40 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set register_count [llength [all_registers -edge_triggered]]
set mean_drift 0.0
for {set pass 1} {$pass <= 2} {incr pass} {
  set moved [retap_clock_gates 20 30 $reach 20]
  puts [format "clock gate pass %d: %d gates moved to later taps, mean arrival %.1f ps later" \
    $pass $moved $mean_drift]
}

# Registers behind a gate come out later than the free-running ones by the gate and its
# own subtree (up to 170 ps at the slow corner in the first routed partition), and the
# tree builder leaves that skew in. A gate whose registers arrive more than the window
# after the mean moves to an earlier tap of the same tree, as far as its enable allows.
proc gated_arrival {gate} {
  set arrivals {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # the tree's dummy loads drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match ICG* $master] || [[$inst getMaster] isBlock]} {
        return {}
      } else {
        lappend arrivals [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} {
    return {}
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc balance_gated_branches {window enable_margin reach} {
  set taps [tree_taps]
  set mean [mean_clock_arrival clk slow]
  set moved 0
  set late 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set arrival [gated_arrival $gate]
    if {$arrival eq "" || $arrival - $mean <= $window} {
      continue
    }
    incr late
    set needed [expr {$arrival - $mean}]
    set enable_slack [get_property [get_pins [$gate getName]/ENA] slack_max]
    if {![string is double -strict $enable_slack]} {
      set enable_slack 1e6
    }
    set allowed [expr {$enable_slack - $enable_margin}]
    set clock_iterm [$gate findITerm CLK]
    set source [tree_source [$clock_iterm getNet]]
    set gate_arrival [get_property [get_pins [$gate getName]/CLK] arrival_max_rise]
    lassign [$clock_iterm getAvgXY] found gate_x gate_y
    set best ""
    set best_error $needed
    foreach tap $taps {
      lassign $tap net tap_source x y tap_arrival
      set shift [expr {$gate_arrival - $tap_arrival}]
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$tap_source ne $source || $distance > $reach || $shift <= 0 || $shift > $allowed} {
        continue
      }
      # the wire to a farther tap costs about 1 ps an um at this corner
      set error [expr {abs($needed - $shift + $distance / 1000.0)}]
      if {$error < $best_error - 5} {
        set best $net
        set best_error $error
      }
    }
    if {$best ne ""} {
      $clock_iterm disconnect
      $clock_iterm connect $best
      incr moved
    }
  }
  estimate_parasitics -placement
  puts [format "gated branches: %d of their registers' mean more than %.0f ps after the mean of %.1f ps, %d gates moved up the tree" \
    $late $window $mean $moved]
  return $moved
}

for {set pass 1} {$pass <= 2} {incr pass} {
  if {![balance_gated_branches 20 30 $reach]} {
    break
  }
}

# Registers on port paths: the port budgets count from the mean register arrival, and
# sign-off holds these registers within 50 ps of it. A port register that the tree leaves
# further out, such as a broadcast input register on a late leaf, gets a leaf buffer of its
# own with its neighbours, fed from the tap of its tree that brings them to the mean.
# Moving registers between the tree's own leaves was tried first: each move loaded the
# new leaf and delayed its other registers, and as many registers ended outside as before.
proc port_registers {} {
  # At the top the scan ports are left out: their chains shift at 100 MHz under ten-cycle
  # multicycles, and the ends of the chains, wherever the stitch put them, were taken off
  # their trees onto leaves of their own (three of the spine's occupancy registers, off
  # the spine's tap by up to 68 ps at the tree stage on the RTL of 8bf4650). The
  # partition keeps its signed-off tree, built with its chain ends among its port
  # registers.
  set skipped [expr {$::level eq "top" ? {clk scan_en test_mode scan_in*} : {clk scan_en test_mode}}]
  set ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set skip 0
    foreach pattern $skipped {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {!$skip} {
      lappend ports $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {$::level ne "top" || ![string match scan_out* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set pins {}
  foreach end [find_timing_paths -from $ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [get_property $end endpoint]
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                 -endpoint_path_count 1000] {
    lappend pins [get_property $end startpoint]
  }
  set registers {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set registers $inst 1
    }
  }
  return [dict keys $registers]
}

proc clock_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

proc clock_offset {iterm mean} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [expr {[get_property $pin arrival_max_rise] - $mean}]
}

# The tap of the given tree within reach whose arrival lies nearest the target (ps)
proc nearest_tap {taps source x y reach target} {
  set best ""
  set best_error 1e6
  foreach tap $taps {
    lassign $tap net tap_source tap_x tap_y tap_arrival
    if {$tap_source ne $source || abs($tap_x - $x) + abs($tap_y - $y) > $reach} {
      continue
    }
    if {abs($tap_arrival - $target) < $best_error} {
      set best $net
      set best_error [expr {abs($tap_arrival - $target)}]
    }
  }
  return $best
}

proc port_register_leaves {window cell reach max_sinks} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $::clock_buffer]
  set taps [tree_taps]
  set mean [mean_clock_arrival clk slow]
  set registers [port_registers]

  # port registers outside the window, grouped by tree, by a square of the given side and
  # by being early or late
  set groups {}
  set outside 0
  foreach inst $registers {
    set iterm [clock_iterm_of $inst]
    if {$iterm eq ""} {
      continue
    }
    set offset [clock_offset $iterm $mean]
    if {abs($offset) <= $window} {
      continue
    }
    incr outside
    lassign [$iterm getAvgXY] found x y
    set key [list [tree_source [$iterm getNet]] [expr {$x / ($cell * $dbu)}] [expr {$y / ($cell * $dbu)}] \
      [expr {$offset > 0}]]
    dict lappend groups $key $iterm
  }

  # At most max_sinks registers a leaf, taken in order along x. A leaf of some 250
  # request registers on one buffer was on the mean at the tree's estimate and 76 ps
  # late after global route.
  set split {}
  dict for {key iterms} $groups {
    set placed {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $x $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set count [expr {int(ceil([llength $placed] / double($max_sinks)))}]
    set size [expr {int(ceil([llength $placed] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set chunk {}
      foreach item [lrange $placed [expr {$part * $size}] [expr {($part + 1) * $size - 1}]] {
        lappend chunk [lindex $item 1]
      }
      dict set split [concat $key $part] $chunk
    }
  }
  set groups $split

  # one leaf buffer a group, fed from the tap nearest the mean less the new buffer's own
  # delay, which is taken as 30 ps at first and then corrected by what the group shows
  set leaves {}
  set index 0
  dict for {key iterms} $groups {
    set source [lindex $key 0]
    set xs {}
    set ys {}
    set old {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      lappend old $iterm [$iterm getNet]
    }
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    set tap [nearest_tap $taps $source $x $y $reach [expr {$mean - 30}]]
    if {$tap eq ""} {
      continue
    }
    set buffer [odb::dbInst_create $block $master clkbuf_port_$index]
    set net [odb::dbNet_create $block clknet_port_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves [list $buffer $source $x $y $iterms $old 30.0]
    incr index
  }
  global_connect
  estimate_parasitics -placement

  # two corrections of each leaf's feed
  for {set round 0} {$round < 2} {incr round} {
    foreach leaf $leaves {
      lassign $leaf buffer source x y iterms old delay
      set offsets {}
      foreach iterm $iterms {
        lappend offsets [clock_offset $iterm $mean]
      }
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set feed [[$buffer findITerm A] getNet]
      set feed_arrival ""
      foreach tap $taps {
        if {[lindex $tap 0] eq $feed} {
          set feed_arrival [lindex $tap 4]
        }
      }
      set tap [nearest_tap $taps $source $x $y $reach [expr {$feed_arrival - $offset}]]
      if {$tap ne "" && $tap ne $feed} {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $tap
      }
    }
    estimate_parasitics -placement
  }

  # The taps' arrivals come in steps of a buffer's delay. Within a step, the size of the
  # leaf buffer sets the group's arrival: a smaller one for a group that is early.
  set sizes {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL \
    BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
  for {set round 0} {$round < 3} {incr round} {
    foreach leaf $leaves {
      lassign $leaf buffer source x y iterms old delay
      set offsets {}
      foreach iterm $iterms {
        lappend offsets [clock_offset $iterm $mean]
      }
      set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
      set size [lsearch $sizes [[$buffer getMaster] getName]]
      if {$offset < -8 && $size < [llength $sizes] - 1} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
      } elseif {$offset > 8 && $size > 0} {
        $buffer swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size - 1}]]]
      }
    }
    estimate_parasitics -placement
  }

  # A group that is still early with the smallest buffer gets delay buffers in front of its
  # leaf. Near the clock pin every tap is ahead of the mean: the partition's broadcast match
  # registers by its north edge came out 35 ps early, and at the top the registers by the
  # clock port sit well ahead of the mean that the root's delay buffers set.
  set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set pads 0
  for {set round 0} {$round < 8} {incr round} {
    set padded 0
    foreach leaf $leaves {
      lassign $leaf buffer source x y iterms old delay
      set offsets {}
      foreach iterm $iterms {
        lappend offsets [clock_offset $iterm $mean]
      }
      if {[tcl::mathop::+ {*}$offsets] / [llength $offsets] >= -12} {
        continue
      }
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set pad [odb::dbInst_create $block $pad_master clkpad_port_$pads]
      set pad_net [odb::dbNet_create $block clknet_port_pad_$pads]
      $pad_net setSigType CLOCK
      [$pad findITerm A] connect $feed
      [$pad findITerm Y] connect $pad_net
      $input disconnect
      $input connect $pad_net
      $pad setLocation [expr {$x - [$pad_master getWidth] / 2}] [expr {$y - 2 * [$pad_master getHeight]}]
      $pad setPlacementStatus PLACED
      incr pads
      incr padded
    }
    if {!$padded} {
      break
    }
    global_connect
    estimate_parasitics -placement
  }

  # a leaf that left its group far from the mean goes
  set kept 0
  foreach leaf $leaves {
    lassign $leaf buffer source x y iterms old delay
    set before {}
    set after {}
    foreach {iterm net} $old {
      lappend after [expr {abs([clock_offset $iterm $mean])}]
    }
    if {[tcl::mathfunc::max {*}$after] > 50 && [tcl::mathop::+ {*}$after] / [llength $after] > 35} {
      foreach {iterm net} $old {
        $iterm disconnect
        $iterm connect $net
      }
      set net [[$buffer findITerm Y] getNet]
      set feed [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
      # and its delay buffers
      while {[string match clknet_port_pad_* [$feed getName]]} {
        set pad [[$feed getFirstOutput] getInst]
        set upstream [[$pad findITerm A] getNet]
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $feed
        set feed $upstream
      }
    } else {
      incr kept
    }
  }
  estimate_parasitics -placement
  set worst 0.0
  set still 0
  foreach inst $registers {
    set iterm [clock_iterm_of $inst]
    if {$iterm ne ""} {
      set offset [expr {abs([clock_offset $iterm $mean])}]
      set worst [expr {max($worst, $offset)}]
      if {$offset > $window} {
        incr still
      }
    }
  }
  puts [format "port registers: %d of %d more than %.0f ps from the mean of %.1f ps, %d leaf buffers of %d kept, %d delay buffers; now %d outside, worst %.1f ps" \
    $outside [llength $registers] $window $mean $kept [llength $leaves] $pads $still $worst]
}

if {[llength $partition_pins]} {
  balance_partition_clocks $partition_pins $top_taps 10
  detailed_placement
}

port_register_leaves 15 20 $reach 24
detailed_placement

# From here the clock is propagated, and the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup against the built tree. On the first routed pass this step made no progress in
# 75 minutes on the partition: the crossbar's cone from the broadcast registers reached
# some 1,300 write buffer endpoints, and every move retimed all of them. The crossbar now
# ends in a slot register, and the repair takes the partition from -50 to -41 ps in a
# minute. At the top it stalled at its first pass on the tree builder's tree, with some
# 29,000 ps of negative slack. On the top taps (about 6,000 ps) it takes the top from
# -137 to -52 ps in about five minutes, and its TNS pass is kept short there.
set tns_share [expr {$level eq "top" ? 20 : 50}]
repair_timing -setup -setup_margin 10 -repair_tns $tns_share -max_passes 10 \
  -max_utilization [max_utilization]
detailed_placement

# Hold at the fast corner, with a margin for the flat analysis of both levels, which
# reads hold inside a partition a few ps worse than the partition alone.
unset_dont_use $hold_buffers
repair_timing -hold -hold_margin 15 -max_utilization [expr {[max_utilization] + 5}]
pad_hold_endpoints 15 10 placement
detailed_placement
check_placement -verbose

write_db $::env(FLOW_OUT)

estimate_parasitics -placement
report_stage_area cts
report_stage_timing cts
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_stage_latency cts
