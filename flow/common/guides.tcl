# Global-route guides held in the database (both levels)

# Take the guides off every net and return how many nets had any. The
# detailed router routes every net that has guides, and keeps a net with
# wires and no guides as it is.
proc clear_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]] > 0} {
      $net clearGuides
      incr cleared
    }
  }
  return $cleared
}
