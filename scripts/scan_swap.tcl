# Scan flop swap

# Map each plain flop to its scan twin of the same drive and flavor
# SDFH and SDFL keep the plain flop's inverted output (QN = !D), so the swap
# changes no logic. SI is tied to the flop's own D until the chains are
# stitched, so every flop keeps its function whatever scan_en does.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap: no scan_en net"
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $name]} {
    continue
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavor]} {
    lappend refused "[$inst getName] ($name)"
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${flavor}"]
  if {$twin eq "NULL"} {
    lappend refused "[$inst getName] ($name)"
    continue
  }

  # Note the old connections, then replace the instance
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${inst_name}_scan"]
  odb::dbInst_destroy $inst
  $scan_flop rename $inst_name

  # Reconnect data, clock and output, and tie the scan pins
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SI] connect [dict get $nets D]
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Stop on any flop without a scan twin
puts "Scan swap: $swapped flops now scan flops"
if {[llength $refused]} {
  puts "Scan swap: no scan twin for [llength $refused] flops:"
  foreach line [lrange $refused 0 19] {
    puts "  $line"
  }
  error "scan_swap: [llength $refused] flops have no scan twin"
}
