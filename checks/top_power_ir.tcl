# Power and static drop of the routed top, with each partition and table SRAM as a fixed load
set out [open $::env(CHECK_OUT) w]
set platform $::env(FLOW_HOME)/platforms/asap7

# typical corner
foreach flavor {RVT LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120.lib.gz INVBUF_%s_TT_nldm_220122.lib.gz OA_%s_TT_nldm_211120.lib.gz
                 SIMPLE_%s_TT_nldm_211120.lib.gz SEQ_%s_TT_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $flavor]
  }
}
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(CHECK_PARTITION_LIB)
read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
read_spef $::env(CHECK_SPEF)

# The kit gives M8 and M9 no resistance; these are its extraction rules' values.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Without the workload's activity every data net toggles at a fixed rate; clocks follow
# their period.
set_power_activity -global -activity $::env(CHECK_ACTIVITY)
with_output_to_variable power_report {report_power -digits 6}
set cells_w ""
foreach line [split $power_report "\n"] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    set cells_w $total
  }
}
if {$cells_w eq ""} {
  error "no total in report_power"
}
puts $out "cells_mw [expr {1e3 * $cells_w}]"

# fixed loads: each partition at its own run's power, each table SRAM at its limit
set fixed_mw 0.0
foreach {pattern milliwatts} $::env(CHECK_FIXED_MW) {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $pattern} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
      set fixed_mw [expr {$fixed_mw + $milliwatts}]
      incr count
    }
  }
  if {$count == 0} {
    error "no instance of $pattern"
  }
  puts $out "instances_$pattern $count"
}
puts $out "fixed_mw $fixed_mw"

# drop on each supply, fed over the whole top grid layer; the report goes to the log
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $::env(CHECK_SUPPLY_V) : 0.0}]
  analyze_power_grid -net $net -source_type FULL
}
close $out
