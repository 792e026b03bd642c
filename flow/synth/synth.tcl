yosys -import
package require json

set top $::env(TOP)
set out $::env(OUT)
file mkdir [file dirname $out]

# SOURCES
if {[info exists ::env(FILES)]} {
  set files $::env(FILES)
} else {
  set channel [open designs/$top.json]
  set design [json::json2dict [read $channel]]
  close $channel
  set files [dict get $design files]
}

# The behavioural clock gate is for simulation only. Synthesis reads the ICG version instead.
set files [lsearch -all -inline -not -exact $files rtl/clock_gate.sv]
lappend files flow/synth/clock_gate.v

# CELL LIBRARIES
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -lib -overwrite $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty -lib -overwrite $lib
}

# ELABORATION
# Arrays stay flops. Several are written through a clock gate per entry, which memory mapping refuses.
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions --compat=vcs --no-implicit-memories]
if {[info exists ::env(BLACKBOX)]} {
  foreach module $::env(BLACKBOX) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$files
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
synth -top $top -flatten -noabc
opt -purge

# Register names are kept so that equivalence checking can pair flops by name.
splitnets
yosys rename -wire t:\$_*DFF*
opt_clean -purge

# FLOPS
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# COMBINATIONAL MAPPING
setundef -zero
set abc_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend abc_libs -liberty $lib
}
set constr $::env(WORK)/abc.constr
set channel [open $constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
abc -script $::env(ABC_SCRIPT) {*}$abc_libs {*}$dont_use -constr $constr -D $::env(CLOCK_PS)

# NETLIST CLEAN-UP
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
set stat_libs {}
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  lappend stat_libs -liberty $lib
}
tee -o $::env(WORK)/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out
