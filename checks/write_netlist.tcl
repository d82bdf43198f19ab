# Verilog netlist of a level's database, without fill, taps or decaps
read_db $::env(CHECK_ODB)

set physical {}
foreach master [[ord::get_db] getLibs] {
  foreach cell [$master getMasters] {
    set name [$cell getName]
    if {[$cell isFiller] || [string match TAPCELL* $name] || [string match DECAP* $name]} {
      lappend physical $name
    }
  }
}
write_verilog -remove_cells $physical $::env(CHECK_OUT)
