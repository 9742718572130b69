# Global route preparation, both levels

# Take the non-default rules off the clock nets
# The tree gives the upper nets of each of its gated trees double spacing.
# In the slice, 1,442 of 3,614 clock nets, all on M4 and M5: with them the
# global route of slice run 12 overflowed by 91,209 after five extra
# iterations and still by 93,488 after twenty, while the router gave the
# rules up one net at a time. Without them it overflowed by 4,392 after five
# and by none after 42. The top's route of run 6 ran its 30 extra iterations
# four times over in 40 minutes, giving up one rule each time.
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "Global route: non-default rules taken off $count nets"
