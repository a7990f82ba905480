# Synthesis for ASAP7 at the slow corner

yosys -import

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

# read kit cells and SRAMs as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# read the RTL, with black boxes named by the level
set slang_args [list -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach name [concat $::env(SRAM_NAMES) $::env(SYNTH_BLACKBOXES)] {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# keep every module, so cells can be counted per unit
synth -top $top -run :fine -noabc
opt_clean -purge
synth -top $top -run fine:check -noabc

# turn reset-over-enable flops into enabled flops whose enable includes the reset
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_SDFF_P??_} x -cell {$_SDFFCE_P??P_} x

# map register enables to clock gates; the test enable is tied low here and joined to test_mode in the scan stage
clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# name each flop after its register bit
splitnets
yosys rename -wire t:*DFF*

# map flops without the scan-less DFFHQx4
set dont_use {}
foreach cell $::env(DONT_USE) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# map logic for delay at the clock period, without the stock adder map
setundef -zero
set constr [file join $reports abc.constr]
set handle [open $constr w]
puts $handle "set_driving_cell $::env(ABC_DRIVER)"
puts $handle "set_load $::env(ABC_LOAD_FF)"
close $handle
set liberty {}
foreach lib $::env(SS_LIBS) {
  lappend liberty -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty {*}$dont_use -constr $constr -D $::env(CLOCK_PERIOD_PS)

# clean up and tie constants
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIE_HI) H -locell {*}$::env(TIE_LO) L
insbuf -buf BUFx2_ASAP7_75t_$::env(PRIMARY_TAG) A Y

# report and write
tee -o [file join $reports check.txt] check
set stat_liberty $liberty
foreach lib $::env(SRAM_LIBS) {
  lappend stat_liberty -liberty $lib
}
tee -o [file join $reports stat.txt] stat {*}$stat_liberty
check -assert -mapped
write_json [file join $reports netlist.json]
write_verilog -noattr -noexpr -nohex -nodec $out
