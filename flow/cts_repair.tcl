# After the tree: macro clock pins, constraints and timing repair

set block [ord::get_db_block]

# leaf nets below a clock net, through the tree's buffers: nets that clock
# at least one flop
proc karoo_leaf_nets {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUFx* [$master getName]]} {
        set out [[[$iterm getInst] findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend pending $out
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

# A macro clock pin is 25 fF, as much as 25 flops, so each macro gets a
# BUFx24 leaf buffer of its own. It hangs on the net that feeds the nearest leaf,
# so the macro sees the leaf level's arrival, and sits beside the macro's
# clock pin. Where a leaf has no buffer ahead of it, the new buffer hangs on
# the leaf net itself.
set macro_pins [dict create]
foreach entry $::karoo_macro_clocks {
  lassign $entry inst_name pin net_name
  dict lappend macro_pins [list $inst_name $net_name] $pin
}
set leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]
dict for {key pins} $macro_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  set box [[$inst findITerm [lindex $pins 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $root
  set best_distance -1
  foreach leaf [karoo_leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed $best
  set driver [$best getFirstOutput]
  if {$driver ne "NULL" && [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    set feed [[[$driver getInst] findITerm A] getNet]
  }
  set buffer_name "clkbuf_macro_[string map {. _ \\ {} [ _ ] _} $inst_name]"
  set buffer [odb::dbInst_create $block $leaf_master $buffer_name]
  set macro_net [odb::dbNet_create $block "${buffer_name}_net"]
  $macro_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $macro_net
  foreach pin $pins {
    [$inst findITerm $pin] connect $macro_net
  }
  # west of a pin on the west edge, east of one on the east edge
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  $buffer setLocation [expr {$pin_x + $side * 2 * $dbu - ($side < 0 ? [$leaf_master getWidth] : 0)}] $pin_y
  $buffer setPlacementStatus PLACED
  puts "Macro clock $inst_name/[join $pins ,] on $buffer_name from [$feed getName], nearest leaf [expr {$best_distance / double($dbu)}] um away"
}
global_connect

# The clock pin is on the south edge and the tree starts at the die center.
# Driven from the port alone, that wire and its slow edge took 93 ps to the
# root buffer's output. A strong buffer beside the pin drives it instead,
# which saved 11 ps of insertion delay at the slow corner.
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clkbuf_port_clk]
set trunk [odb::dbNet_create $block clknet_port_clk]
$trunk setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $trunk
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $trunk
$port_buffer setLocation [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[[$block getCoreArea] yMin] + 2 * $dbu}]
$port_buffer setPlacementStatus PLACED
global_connect

# Registers on branch nets
# The tree builder leaves the odd register on a net that also feeds
# buffers, and such a net spans up to 97 by 65 um. Full pass 3 had a
# 118 ps edge at one of them (sign-off allows 60 ps at the typical corner).
# Each goes to the nearest leaf below the same net, through buffers only,
# so that no register changes its gate.
proc karoo_sinks {net} {
  set buffers {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUFx* [$master getName]] || [string match ICG* [$master getName]]} {
      lappend buffers $iterm
    } elseif {[$master isSequential] || [$master isBlock]} {
      lappend registers $iterm
    }
  }
  return [list $buffers $registers]
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [karoo_sinks $net] buffers registers
  if {![llength $buffers] || ![llength $registers]} {
    continue
  }
  set leaves {}
  foreach iterm $buffers {
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    set out [[[$iterm getInst] findITerm Y] getNet]
    if {$out ne "NULL"} {
      lappend leaves {*}[karoo_leaf_nets $out]
    }
  }
  foreach iterm $registers {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set best NULL
    set best_distance -1
    foreach leaf $leaves {
      lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    if {$best ne "NULL"} {
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}
puts "Registers moved from branch nets to leaves: $moved"

# Long leaves split
# The builder's clusters are meant to span 40 um, but some leaves come out
# 60 um long after legalization, and their far registers saw up to 80 ps
# edges at the typical corner in full pass 3. A leaf whose registers span
# more than 45 um (width plus height) gets a second buffer of the same
# size, fed from the same net, for its far half.
set split_span 45.0
set split 0
source $::env(KAROO_FLOW_DIR)/clock_split.tcl
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [karoo_sinks $net] buffers registers
  if {[llength $buffers] || [llength $registers] < 8} {
    continue
  }
  set xs [lsort -integer [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 0}]]
  set ys [lsort -integer [lmap iterm $registers {lindex [[$iterm getInst] getLocation] 1}]]
  if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $split_span * $dbu} {
    continue
  }
  karoo_split_leaf [$driver getInst] $registers split 1
  incr split
}
puts "Long leaves split: $split"
global_connect

# Clocks propagate from here on, and the port budgets follow the tree
set ::clock_tree_built 1
source $::env(KAROO_SDC)
estimate_parasitics -placement
report_clock_latency
report_worst_slack -min
report_worst_slack -max

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Wide wires above the leaves
# At global route the latest registers hang on level-three nets of the
# constants' tree that span 86 um and spend up to 41 ps in the wire, and the
# trunk from the port buffer spends 21 ps. We give every clock net above the
# leaves the narrowest wide width in the kit's width tables (M5 takes 0.024,
# 0.12, 0.216 um and up, M6 and M7 0.032, 0.16 um and up) and the spacing
# that the tables ask for at that width. Full pass 2's twice-minimum widths
# are not in the tables, and the router could not clear the 1,641 Rect Only
# markers that they gave (runs/full-2.rst).
create_ndr -name clock_wide \
  -width {M2 0.018 M3 0.018 M4 0.024 M5 0.12 M6 0.16 M7 0.16} \
  -spacing {M2 0.018 M3 0.018 M4 0.024 M5 0.072 M6 0.072 M7 0.072}
set wide_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  lassign [karoo_sinks $net] buffers registers
  if {[llength $buffers]} {
    assign_ndr -ndr clock_wide -net [$net getName]
    incr wide_nets
  }
}
puts "Clock nets on wide wires: $wide_nets"
