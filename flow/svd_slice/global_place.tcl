# Slice after global placement

# Free the held channel registers
set block [ord::get_db_block]
set freed 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && [[$inst getMaster] getType] eq "CORE"} {
    $inst setPlacementStatus PLACED
    incr freed
  }
}
puts "Channel registers: $freed cells freed after global placement"

# Stitch the scan chains and connect supplies
set here [file dirname [file normalize [info script]]]
source $here/../../scripts/scan_stitch.tcl
source $here/supply.tcl
