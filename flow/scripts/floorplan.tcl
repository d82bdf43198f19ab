# Floorplan: outline, tracks, macros, keep-outs, taps, scan flops and pins
source flow/scripts/common.tcl
source flow/${level}_floorplan.tcl

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_level_routing_layers

# Macros
place_level_macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep-outs and taps. The platform's tap distance of 25 um keeps every cell well
# within the kit's 30 um of a tap.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Scan flops replace plain ones before any sizing
source flow/scripts/scan_swap.tcl

# Pins, long enough that the level above reaches them past the block's edge
set_pin_length -hor_length 0.288 -ver_length 0.288
constrain_level_pins
place_pins -hor_layers {M4 M6} -ver_layers $pin_layers -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 2

report_stage_area floorplan
write_db $::env(FLOW_OUT)
