# Fill, final database, DEF, netlist and parasitics, then the GDS through KLayout
set flow_after_cts 1
source flow/scripts/common.tcl

# Plain fillers of each Vt flavor in every gap. Decap cells placed after routing can
# break spacing to wires.
set fillers {}
foreach flavor {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's patches
set final [file rootname $::env(FLOW_OUT)]
write_db $::env(FLOW_OUT)
write_def $final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $build/final.v

# One extraction rule set serves both corners on this kit
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final.spef
read_spef -corner slow $final.spef
read_spef -corner fast $final.spef
report_stage_area final
report_stage_timing final
report_clock_skew -setup -digits 1 > $reports/final_skew.txt
report_clock_skew -hold -digits 1 >> $reports/final_skew.txt
write_layout_image final

# GDS: the platform's layer map, with the LEFs named by absolute path, since KLayout
# reads relative ones from the DEF's folder and drops vias it cannot find
set template [open $platform/KLayout/asap7.lyt]
set technology [read $template]
close $template
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach flavor {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
lappend lefs $platform/lef/fakeram7_256x32.lef $platform/lef/fakeregfile_128x64.lef
set gds_files {}
foreach flavor {R L SL} {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${flavor}_220121a.gds
}
if {$level eq "top"} {
  lappend lefs [file normalize $partition_build/abstract/interleaver_partition.lef]
  lappend gds_files [file normalize $partition_build/8_final.gds]
}
set entries ""
foreach lef $lefs {
  append entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $technology $entries technology
set channel [open $build/klayout.lyt w]
puts -nonewline $channel $technology
close $channel

# The kit's SRAMs have no layout, so their cells stay empty in the stream
set ::env(GDS_ALLOW_EMPTY) {fake.*}
exec klayout -zz -rd tech_file=$build/klayout.lyt -rd layer_map= -rd in_def=$final.def \
  -rd design_name=$design -rd in_files=[join $gds_files] -rd seal_file= -rd out_file=$final.gds \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
