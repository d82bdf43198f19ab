# Constraint and supply check of a placed level, run by CI after placement
set flow_corners slow
source flow/scripts/common.tcl
set failed 0

# constraints that match nothing
# The SDC is read again with its messages captured, since a pattern that
# matches nothing is only a warning to OpenSTA.
sta::redirect_string_begin
read_sdc $sdc_file
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} {
    puts "FAIL constraint: $line"
    incr failed
  }
}

# unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
if {[string trim $messages] ne ""} {
  puts "FAIL timing setup:\n[join [lrange [split [string trim $messages] "\n"] 0 20] "\n"]"
  incr failed
}

# supplies
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      if {$open < 10} {
        puts "FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
      incr open
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
    puts "FAIL supply: [$net getName] has no grid"
    incr failed
  }
}
if {$open} {
  incr failed
}

# macros: placed, inside the core, apart from each other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    puts "FAIL macro: [$inst getName] is not placed"
    incr failed
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "FAIL macro: [$inst getName] lies outside the core"
    incr failed
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "FAIL macro: [$inst getName] overlaps [$other getName]"
      incr failed
    }
  }
  lappend macros $inst
}

puts "check_constraints: [llength $macros] macros, $open open supply pins, $failed failure(s)"
if {$failed} {
  exit 1
}
