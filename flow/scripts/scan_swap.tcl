# Scan twins for every flop, sourced by the floorplan stage

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net in [$block getName]"
}

# flops
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, with its
# name, nets and place. Both have only QN, so the functional nets stay as
# synthesis left them. SI stays open until the chains are stitched.
set swapped 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
      error "scan_swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }

  set twin_name SDFHx${drive}_ASAP7_75t_$flavor
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "scan_swap: $twin_name is not in the loaded libraries"
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setOrient $orient
    $scan_inst setPlacementStatus $status
  }

  incr swapped
  dict incr counts $twin_name
}

# inferred clock gates
# Synthesis tied their SE low. They get scan_en, so that shift clocks every
# flop. The wrapper's gates already carry scan_en | test_mode.
set opened 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net [$enable getNet]
  if {$net eq "NULL"} {
    $enable connect $scan_enable
    incr opened
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  $enable disconnect
  $enable connect $scan_enable
  incr opened
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# report
set report [open $::env(FLOW_BUILD)/reports/scan_swap.txt w]
puts $report "flops swapped $swapped"
dict for {master count} $counts {
  puts $report "  $master $count"
}
puts $report "clock gates opened by scan_en $opened"
close $report
puts "scan_swap: $swapped flops, $opened clock gates"
