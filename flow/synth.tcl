# Yosys synthesis of one level at the slow corner
yosys -import

set top $::env(SYNTH_TOP)
set build $::env(FLOW_BUILD)
file mkdir $build/reports $build/objects

# cell views
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib $lib
}
read_liberty -lib -ignore_miss_dir -setattr liberty_cell $::env(SYNTH_DFF_LIB)
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib -ignore_miss_dir -setattr liberty_cell $lib
}

# RTL
# The kit macros and, at the top, the partition stay black boxes, so their
# bodies are never elaborated. Every array is registers: the SRAMs are macros,
# and a FIFO's entries on clocks of their own can't be mapped as one memory.
set slang_args [list --top $top --keep-hierarchy --no-implicit-memories --ignore-assertions -j $::env(THREADS)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
hierarchy -check -top $top

# A hardened block is placed with no parameter override, but slang hands the
# black box the module's own parameters; they are dropped from its instances.
foreach module $::env(SYNTH_BLACKBOXES) {
  set cells [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
    setparam -unset $name t:$module
  }
}

# hierarchy
# The named units keep their boundary, which keeps ABC's delay mapping local
# and stops equal registers of different lanes from being merged. With
# --keep-hierarchy every instance gets a module of its own (name$path).
foreach module $::env(SYNTH_KEEP) {
  setattr -mod -set keep_hierarchy 1 "$module\$*"
}
# Cells and black boxes count as one gate each in the size estimate.
setattr -mod -set gate_cost_equivalent 1 =A:liberty_cell {*}[lmap name $::env(SYNTH_BLACKBOXES) {string cat = $name}]
keep_hierarchy -min_cost $::env(SYNTH_KEEP_MIN_COST)

# coarse
set synth_options [expr {[info exists ::env(SYNTH_OPTIONS)] ? $::env(SYNTH_OPTIONS) : ""}]
synth -top $top -flatten -run :fine -noabc {*}$synth_options

# fine
synth -top $top -flatten -run fine: -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# clock gates
# SE is tied low here and joined to scan_en when the flops get their scan twins.
clockgate -pos $::env(SYNTH_CLOCK_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flop names
# Every flop is named after the register it holds, so that equivalence and
# scan find the RTL's names.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# flops, RVT only
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(SYNTH_DFF_LIB) {*}$dont_use
opt

# logic
# No adder map: ABC maps the adders with the rest of the logic for delay.
setundef -zero
set constraints $build/objects/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
# four BUFx2 inputs, the platform's figure for ABC
puts $handle "set_load 3.898"
close $handle
set liberty {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $::env(CLOCK_PERIOD_PS) -constr $constraints {*}$liberty {*}$dont_use

# clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# reports
foreach lib [concat $::env(SYNTH_DFF_LIB) $::env(MACRO_LIBS)] {
  lappend liberty -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$liberty
tee -q -o $build/reports/synth_check.txt check

write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_OUT)
