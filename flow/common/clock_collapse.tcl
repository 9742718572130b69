# Stacked trunk levels (both levels)
#
# The tree builder gives each small gated group an H-tree of its own, whose
# lower level buffers stand beside the buffers they drive. Their nets, a few
# um long, are mostly the via stacks of their pins below the trunk layers.
# clock_collapse takes out every buffer of the tree builder's own tree
# (clkbuf_*) whose loads are all clock buffers or clock gates within reach_um
# of it and whose input net is driven by a clock buffer, and hangs its loads
# on its input net. The builder's delay buffers
# (delaybuf_*) and the flow's balance chains are left as they are.
# Every branch of such a level is alike, so a group's registers keep their
# skew; the group as a whole comes one buffer earlier.

source [file join [file dirname [file normalize [info script]]] clock_nets.tcl]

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
    # Only a clock buffer may take over the loads. Behind a clock gate the
    # buffer stays: an ICGx1 that drove four BUFx24 itself gave 155 ps of
    # clock slew (top run 10).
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
