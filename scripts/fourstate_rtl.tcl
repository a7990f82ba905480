# Elaborate the RTL of one level into a Verilog file that Icarus can read, for the
# four-state reset simulation. Icarus reads neither the RTL's concurrent assertions
# nor its packed-array parameters, so Yosys elaborates the RTL (processes into
# flops and multiplexers, memories kept as arrays) with no optimization and no
# mapping to cells. A multiplexer passes an unknown select on as unknown where the
# RTL's if statement would take its else branch, so this run is the more
# pessimistic of the two.

yosys -import

set top $::env(RTL_TOP)

# kit cells and SRAMs as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(SRAM_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set slang_args [list --keep-hierarchy --compat=vcs --ignore-assertions --top $top]
foreach name $::env(SRAM_NAMES) {
  lappend slang_args --blackboxed-module $name
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
yosys proc
bwmuxmap
memory -nomap
opt_clean
write_verilog -noattr -nohex -nodec $::env(RTL_OUT)
