# Clock nets by kind (both levels)

# Tell trunk nets from leaf nets
# A trunk net is a clock net above the leaf buffers. It loads only clock
# buffers, inverters, delay cells and clock gates, and no register, SRAM or
# partition pin. Every other clock net is a leaf net. scripts/clock_tree.tcl
# applies the same rule.
proc clock_trunk_net {net} {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] || ![regexp {^(BUF|INV|HB\d|ICG)} [$master getName]])} {
      return 0
    }
  }
  return 1
}

proc clock_leaf_net {net} {
  return [expr {![$net isSpecial] && [$net getSigType] eq "CLOCK" && ![clock_trunk_net $net]}]
}
