# Global route preparation, both levels

# Take the non-default rules off the clock nets
# The tree gives the upper nets of each gated tree double spacing, and the
# router gives such rules up only one net at a time. With the rules on 1,442
# of 3,614 clock nets, the slice still overflowed by 93,488 after twenty extra
# iterations, and without them by none after 42 (runs/slice_12.rst).
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr count
  }
}
puts "Global route: non-default rules taken off $count nets"
