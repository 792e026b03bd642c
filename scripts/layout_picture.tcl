read_db $::env(ODB)

# Supply nets are hidden, or the grid covers the macros, pins and signal wiring.
set die [[ord::get_db_block] getDieArea]
save_image -resolution [expr {[ord::dbu_to_microns [$die dx]] / 500.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(OUT)
