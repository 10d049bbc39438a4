# Clock tree setup: wire model and macro clock pins

# The tree runs on M5 and above, whose resistance is about a third of the
# platform's default clock estimate
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, clocked well ahead of
# the registers that feed and read them. We take the macros' clock pins off
# here and hang each on the nearest leaf of its register tree afterwards.
set ::karoo_macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[lsearch -exact {clk rclk wclk} $pin] < 0} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend ::karoo_macro_clocks [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Macro clock pins taken off the tree: [llength $::karoo_macro_clocks]"

# Clock gates
# The RTL's ICGx1 gates each drive the root of a tree of up to 3,000
# registers, and took 35 to 50 ps in full pass 1. We give them a stronger
# LVT gate of the same function.
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
