# Facts of a placed or routed database for the floorplan and scan target check
read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(FLOW_OUT) w]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_um {box} {
  return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# gap between two boxes: the larger of the x and y gaps, 0 when they overlap
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max(0, $bx0 - $ax1, $ax0 - $bx1)}]
  set dy [expr {max(0, $by0 - $ay1, $ay0 - $by1)}]
  return [expr {max($dx, $dy)}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# outline and settings
puts $out "die [box_um [$block getDieArea]]"
puts $out "core [box_um [$block getCoreArea]]"
set tech [ord::get_db_tech]
set layers {}
foreach level [list [$block getMinRoutingLayer] [$block getMaxRoutingLayer]] {
  set name "none"
  foreach layer [$tech getLayers] {
    if {[$layer getRoutingLevel] == $level && $level > 0} {
      set name [$layer getName]
    }
  }
  lappend layers $name
}
puts $out "routing_layers $layers"

# cells, macros and their keep-outs
set cell_area 0
set macro_area 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced]} {
      lappend cells [corners [$inst getBBox]]
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
puts $out "area [format %.1f [expr {$cell_area / $dbu / $dbu}]] [format %.1f [expr {$macro_area / $dbu / $dbu}]] [format %.1f [expr {$core_area / $dbu / $dbu}]]"

set rows {}
foreach row [$block getRows] {
  lappend rows [corners [$row getBBox]]
}
foreach inst $macros {
  set box [corners [$inst getBBox]]
  set row_gap 1e12
  foreach row $rows {
    set row_gap [expr {min($row_gap, [gap $box $row])}]
  }
  set cell_gap 1e12
  foreach cell $cells {
    set cell_gap [expr {min($cell_gap, [gap $box $cell])}]
  }
  set halo [expr {[$inst getHalo] ne "NULL"}]
  puts $out "macro [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [$inst getOrient] [$inst getPlacementStatus] [box_um [$inst getBBox]] $halo [um $row_gap] [um $cell_gap]"
}

# pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    puts $out "pin [$bterm getName] none"
    continue
  }
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  puts $out "pin [$bterm getName] [[$shape getTechLayer] getName] [box_um $shape]"
}

close $out
