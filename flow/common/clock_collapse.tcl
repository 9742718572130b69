# Stacked trunk levels (both levels)

source [file join [file dirname [file normalize [info script]]] clock_nets.tcl]

# Collapse stacked tree levels
# The tree builder gives each small gated group an H-tree of its own, whose
# lower buffers stand beside the buffers they drive, on nets that are mostly
# via stacks below the trunk layers. Every clkbuf_* buffer whose loads are all
# clock buffers or clock gates within reach_um of it, and whose input is
# driven by a clock buffer, is taken out and its loads join its input net.
# Delay buffers (delaybuf_*) and balance chains stay. Every branch of such a
# level is alike, so the skew is kept and the group is clocked one buffer
# earlier. Returns the number of buffers removed.
proc clock_collapse {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {$reach_um * [$block getDbUnitsPerMicron]}]
  set collapsed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || ![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set input_net ""
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      } elseif {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
        lassign [$iterm getAvgXY] found dx dy
      }
    }
    if {$input_net in {"" NULL} || $output_net in {"" NULL} || [$input_net getSigType] ne "CLOCK"
        || [llength [$output_net getBTerms]] > 0 || ![clock_trunk_net $output_net]} {
      continue
    }
    # Keep the buffer behind a clock gate
    # An ICGx1 driving four BUFx24 itself gave 155 ps of clock slew
    # (runs/top_10.rst).
    set driver [$input_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set near 1
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $reach} {
        set near 0
        break
      }
      lappend loads $iterm
    }
    if {!$near || [llength $loads] == 0} {
      continue
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    incr collapsed
  }
  return $collapsed
}
