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

# The tree's nets get no non-default rule, since repair after the tree can stop on one
# on this kit (ODB-0445)
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list BUFx12_ASAP7_75t_R \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Leaf buffers of the register tree: the tree's buffers that drive register clock pins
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
    } elseif {![[$iterm getInst] isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr registers
    }
  }
  if {$driver ne "" && $registers > 0} {
    lassign [$driver getAvgXY] found x y
    lappend leaves [list [$driver getInst] $x $y]
  }
}

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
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

# From here the clock is propagated, and the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup first, then hold at the fast corner with a margin for the flat analysis of both
# levels, which reads hold inside a partition a few ps worse than the partition alone
unset_dont_use $hold_buffers
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization 75
repair_timing -hold -hold_margin 15 -max_utilization 75
detailed_placement
check_placement -verbose

write_db $::env(FLOW_OUT)

estimate_parasitics -placement
report_stage_area cts
report_stage_timing cts
report_clock_skew -setup -digits 1 > $reports/cts_skew.txt
report_stage_latency cts
