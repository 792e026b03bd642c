source flow/lib/kit.tcl

set block $::env(BLOCK)
set mode $::env(MODE)
set signoff_out build/signoff/$block
source flow/$block/setup.tcl

# The database and parasitics that sign-off timed, at the slow corner
if {$block eq "gcm_engine"} {
  read_kit_libs {ss} $lane_libs
} else {
  read_kit_libs {ss}
}
read_db $signoff_out/layout/final.odb
read_spef $signoff_out/parasitics/SS.spef

# The port budgets count from the mean arrival at the registers, which the mode's SDC looks up on the
# built tree. write_sdc then puts down the reference register that was found, so the written file
# no longer needs the sign-off helper that the SDC sources.
set ::clock_tree_built 1
read_constraints constraints/$block.$mode.sdc
write_sdc -no_timestamp $::env(OUT)
puts "handoff: wrote $::env(OUT)"
