# The top's settings and last repairs in the ECO stage, sourced by flow/scripts/eco.tcl.
# level_eco_repairs runs after the common repairs and before the new cells are legalized.

# No setup repair at the top. Its buffers in the spine and the status builder left
# 242 and 255 router violations that two repair passes did not change (runs
# top_head_copy and top_eight_chains) for 4 ps of setup, where an earlier ECO with
# about 80 delay cells and no setup buffers had routed clean.
set eco_setup_repair 0

# Hold endpoints that the endpoint delay cells left, because the endpoint keeps too
# little setup for a delay cell at its own pin, get one on a branch of the hold path:
# the cell input on that path, nearest the endpoint, whose own setup slack keeps
# setup_margin (ps) after the cell. No slower path runs through that pin, so the cell
# delays the short paths alone. Each cell stands at its load's pin, as the endpoint
# delay cells do, and one that takes the pin below its setup margin or does not raise
# the endpoint's hold is taken out again. Cells are tried from the smallest delay up.
# The status builder's port registers caught cfg_out_ready 4.6 ps short of hold at FF
# with 21.9 ps of setup at SS at their D pins (sign-off run signoff_tap_top).
proc pad_hold_branches {select_margin hold_margin setup_margin} {
  set masters {BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set padded 0
  set refused 0
  set paths [find_timing_paths -scenes fast -path_delay min -slack_max $select_margin \
               -group_path_count 5000 -endpoint_path_count 1]
  set ends {}
  foreach path $paths {
    lappend ends [get_full_name [get_property $path endpoint]]
  }
  puts "hold endpoints within $select_margin ps before branch delay cells: [llength $ends]"
  foreach end $ends {
    set end_pin [get_pins -quiet $end]
    if {$end_pin eq "" || [get_property $end_pin slack_min] >= $select_margin} {
      continue
    }
    set path [lindex [find_timing_paths -scenes fast -path_delay min -to $end_pin] 0]
    # the path's cell inputs from the endpoint back, up to the startpoint
    set inputs {}
    set points [get_property $path points]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
        lappend inputs $pin
      }
    }
    set done 0
    foreach pin [lreverse $inputs] {
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup <= $setup_margin} {
        continue
      }
      set hold_before [get_property $end_pin slack_min]
      set iterm [sta::sta_to_db_pin $pin]
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set pin_name [get_full_name $pin]
      # the smallest cell that brings the endpoint's hold to hold_margin, or else the largest that keeps
      # the pin's setup
      set kept ""
      foreach master $masters {
        set name holdbranch_$::hold_pad_count
        incr ::hold_pad_count
        insert_buffer -buffer_cell [lindex [get_lib_cells */$master] 0] -load_pins [list $pin_name] \
          -buffer_name $name -net_name ${name}_net -location $location
        set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin_name]] -filter "direction == output"]
        set pad [get_cells -of_objects $driver]
        set setup_after [get_property [get_pins $pin_name] slack_max]
        set hold_after [get_property $end_pin slack_min]
        remove_buffers $pad
        if {$setup_after < $setup_margin || $hold_after <= $hold_before} {
          break
        }
        set kept $master
        if {$hold_after >= $hold_margin} {
          break
        }
      }
      if {$kept ne ""} {
        set name holdbranch_$::hold_pad_count
        incr ::hold_pad_count
        insert_buffer -buffer_cell [lindex [get_lib_cells */$kept] 0] -load_pins [list $pin_name] \
          -buffer_name $name -net_name ${name}_net -location $location
        puts [format "branch delay cell %s (%s) at %s: hold %.1f to %.1f ps at %s, setup %.1f ps at the pin" \
                $name $kept $pin_name $hold_before [get_property $end_pin slack_min] $end \
                [get_property [get_pins $pin_name] slack_max]]
        incr padded
        set done 1
        break
      }
    }
    if {!$done} {
      incr refused
      puts [format "no branch of the hold path into %s keeps %d ps of setup" $end $setup_margin]
    }
  }
  puts "branch delay cells: $padded, hold endpoints left without one: $refused"
  return $padded
}

# Endpoints within 10 ps of hold get branch cells that aim at 20 ps of estimated hold: aimed
# at 10 ps, the cfg_out_ready class came out at -3.7 ps extracted (run top_eight_chains).
# The trial cells run with one thread. Selected within 20 ps, 373 endpoints' trials stopped
# the timer in a threaded update (STA-2300, a vertex level behind the search's level).
proc level_eco_repairs {} {
  set_thread_count 1
  pad_hold_branches 10 20 20
  set_thread_count $::env(FLOW_THREADS)
}
