source flow/gcm_engine/setup.tcl
read_db $::env(ODB)

# The array is centred on the die, with as many bumps a row and a column as the pitch fits best.
# VDD and VSS alternate in both directions, a checkerboard, so every bump has its four neighbours on
# the other rail.
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set columns [expr {max(1, round($width / $bump_pitch))}]
set rows [expr {max(1, round($height / $bump_pitch))}]
set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
if {$x0 < $bump_pad / 2 || $y0 < $bump_pad / 2} {
  error "bump pads overhang the die"
}

set channel [open $::env(OUT) w]
puts $channel "bump,net,x_um,y_um,pad_um"
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    puts $channel [format "B%d_%d,%s,%.3f,%.3f,%.1f" $row $column $net \
      [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}] $bump_pad]
  }
}
close $channel
puts "bump map: $columns x $rows bumps at $bump_pitch um over a $width x $height um die"
