# Limonite-MAP synthesis
yosys -import
source flow/limonite_map/config.tcl
source flow/lib/libraries.tcl

set pass $::env(SYNTH_PASS)
set reports $build_dir/reports
file mkdir $reports
set libs [liberty_files SS $base_vt]
set dff_lib [lindex [liberty_files SS $base_vt SEQ] 0]
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# Read cells and macros as black boxes
read_liberty -lib -overwrite {*}$libs {*}[macro_liberty_files]

# Read the RTL, with arrays as plain registers
set slang_args [list --top $design --threads $::env(YOSYS_THREADS) --ignore-assertions --no-implicit-memories]
if {$pass eq "units"} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# Keep one module for each unit in the counting pass
if {$pass eq "units"} {
  setattr -mod -set keep_hierarchy 1 $design/c:* %M
  flatten
}

# Map words, with prefix adders
synth -top $design -run :fine -noabc -booth -extra-map +/choices/kogge-stone.v
synth -top $design -run fine:check -noabc -booth -extra-map +/choices/kogge-stone.v

# Name each flop after the register it holds
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean -purge

# Map flops, then logic for delay at the slow corner
dfflibmap -liberty $dff_lib {*}$dont_use_args
opt
setundef -zero
set constraints $build_dir/abc.$pass.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -D $clock_period_ps -constr $constraints -script $::env(FLOW_HOME)/scripts/abc_area.script \
  {*}[concat {*}[lmap lib $libs { list -liberty $lib }]] {*}$dont_use_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Report and write
set stat_libs [concat {*}[lmap lib [concat $libs [macro_liberty_files]] { list -liberty $lib }]]
if {$pass eq "units"} {
  tee -o $reports/synth_units.txt stat -top $design {*}$stat_libs
} else {
  tee -o $reports/synth_stat.txt stat {*}$stat_libs
  write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
}
