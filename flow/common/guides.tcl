# Global-route guides held in the database (both levels)

# Clear the guides of every net
# Returns the number of nets cleared. The detailed router routes every net
# that has guides and keeps a wired net without guides as it is.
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
