# Routed-database ECO: the last setup, hold, slew and clock-slew misses
#
# Runs on the base variant's routed database with its extracted parasitics,
# and leaves the repaired and legalized database, with the changed nets'
# wires removed, for the ECO's routing (flow/eco_route.tcl).

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
source $::env(KAROO_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(KAROO_ECO_SPEF)
}
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

remove_fillers
set before [cell_state]
global_route -start_incremental

# Clock buffers whose far sinks see a slow edge get the next size up. The
# tree builder sized them on placement estimates, and a few long nets came
# out over the 60 ps clock-pin slew that sign-off allows at the typical
# corner, which is about 65 ps at the slow one.
set clock_slew_limit 58.0
set upsized 0
foreach cell [get_cells -filter "ref_name == BUFx12_ASAP7_75t_SL"] {
  set sinks [get_pins -quiet -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] -filter "direction == input"]
  set worst 0.0
  foreach pin $sinks {
    set slew [get_property $pin slew_max_rise]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst > $clock_slew_limit} {
    replace_cell $cell BUFx24_ASAP7_75t_SL
    incr upsized
    puts [format "Clock buffer %s up to BUFx24, sink slew %.1f ps" [get_full_name $cell] $worst]
  }
}
puts "Clock buffers upsized: $upsized"

# Leaves split
# A leaf whose far registers see a slow edge, or whose registers are the
# latest of the tree, gets a second buffer of its size for its far half.
# Its nets lose their extracted parasitics, and we time them as wire-free
# until the final extraction, which is optimistic by a few picoseconds on a
# leaf of 15 registers.
source $::env(KAROO_FLOW_DIR)/clock_split.tcl
set ::eco_nets {}

# leaves by their registers: earliest and latest arrival, worst edge
proc karoo_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -clock_pins -rise_clock clk] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set leaf [get_full_name [get_cells -of_objects $driver]]
    set slew [get_property $pin slew_max_rise]
    if {[dict exists $leaves $leaf]} {
      lassign [dict get $leaves $leaf] earliest last worst
      dict set leaves $leaf [list [expr {min($earliest, $arrival)}] [expr {max($last, $arrival)}] [expr {max($worst, $slew)}]]
    } else {
      dict set leaves $leaf [list $arrival $arrival $slew]
    }
  }
  return $leaves
}

# Clock skew: early leaves slowed down
# The tree builder balances its branches on placement estimates, and once
# routed some leaves come out well ahead of the rest. We step the leaf
# buffers of those down in size, a size a round, while their registers
# arrive more than the skew target before the latest register and their
# clock pins keep a sharp edge. A smaller leaf also unloads its parent, so
# that its neighbours arrive earlier. In full pass 4 the skew rose from
# 77.8 to 85.1 ps and back over nine rounds, so a round that does not lower
# the skew is undone and ends the step. Only the leaves' own stage changes,
# so the extracted parasitics stay valid.
proc karoo_skew {leaves} {
  set latest [tcl::mathfunc::max {*}[lmap figures [dict values $leaves] {lindex $figures 1}]]
  set first [tcl::mathfunc::min {*}[lmap figures [dict values $leaves] {lindex $figures 0}]]
  return [list $first $latest [expr {$latest - $first}]]
}
set clock_skew_target 60.0
set clock_slew_ceiling 50.0
set leaf_sizes {BUFx24 BUFx16f BUFx12f BUFx12 BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f}
set slowed [dict create]
set leaves [karoo_leaves]
lassign [karoo_skew $leaves] first latest skew
for {set round 0} {$round < [llength $leaf_sizes]} {incr round} {
  set changes {}
  dict for {leaf figures} $leaves {
    lassign $figures earliest last worst
    set master [get_property [get_cells $leaf] ref_name]
    regexp {^(BUFx[0-9a-z]+)_ASAP7_75t_SL$} $master -> size
    set index [lsearch -exact $leaf_sizes [expr {[info exists size] ? $size : ""}]]
    unset -nocomplain size
    if {$index < 0 || $index == [llength $leaf_sizes] - 1} {
      continue
    }
    if {$earliest > $latest - $clock_skew_target || $worst > $clock_slew_ceiling} {
      continue
    }
    replace_cell [get_cells $leaf] "[lindex $leaf_sizes [expr {$index + 1}]]_ASAP7_75t_SL"
    lappend changes $leaf $master
  }
  if {![llength $changes]} {
    break
  }
  set trial [karoo_leaves]
  lassign [karoo_skew $trial] trial_first trial_latest trial_skew
  puts [format "Clock skew round %d: %d leaves down a size, skew %.1f ps to %.1f ps (registers from %.1f to %.1f ps)" \
    $round [expr {[llength $changes] / 2}] $skew $trial_skew $trial_first $trial_latest]
  if {$trial_skew >= $skew - 0.5} {
    foreach {leaf master} $changes {
      replace_cell [get_cells $leaf] $master
    }
    puts "Clock skew round $round undone"
    break
  }
  foreach {leaf master} $changes {
    dict incr slowed $leaf
  }
  set leaves $trial
  lassign [list $trial_first $trial_latest $trial_skew] first latest skew
}
puts [format "Clock leaves slowed: %d, skew %.1f ps" [dict size $slowed] $skew]

# Sign-off allows 60 ps at the clock pins at the typical corner, about
# 65 ps at the slow one. The latest leaves are split while they are within
# 10 ps of the latest register and over the 330 ps that we aim at.
set split_slew 58.0
set clock_wire_capacitance 0.144549
set split_window 10.0
set insertion_aim 330.0
set leaves [karoo_leaves]
set latest [tcl::mathfunc::max {*}[lmap figures [dict values $leaves] {lindex $figures 1}]]
set split_slow 0
set split_late 0
set split_nets {}
dict for {leaf figures} $leaves {
  lassign $figures earliest last worst
  set inst [$block findInst $leaf]
  if {![string match BUFx* [[$inst getMaster] getName]]} {
    continue
  }
  if {$worst > $split_slew} {
    set reason split_slow
  } elseif {$latest > $insertion_aim && $last > $latest - $split_window} {
    set reason split_late
  } else {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] < 8} {
    continue
  }
  set far_net [karoo_split_leaf $inst $sinks eco 0]
  lappend ::eco_nets $net
  lappend split_nets $net $far_net
  incr $reason

  # Both leaf nets lose their extracted parasitics. Timed without wire, their
  # registers would look clocked early, and in full pass 4 one of them
  # missed hold by 0.6 ps once routed. Each net gets the capacitance of a
  # star from its pins' middle at the platform's clock wire estimate.
  foreach leaf_net [list $net $far_net] {
    set points [lmap iterm [$leaf_net getITerms] {lrange [$iterm getAvgXY] 1 2}]
    set middle_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
    set middle_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
    set length 0.0
    foreach point $points {
      set length [expr {$length + (abs([lindex $point 0] - $middle_x) + abs([lindex $point 1] - $middle_y)) / [$block getDbUnitsPerMicron]}]
    }
    set_load [expr {$length * $clock_wire_capacitance}] [get_nets [$leaf_net getName]]
    puts [format "Leaf net %s: %.1f um of wire, %.2f fF" [$leaf_net getName] $length [expr {$length * $clock_wire_capacitance}]]
  }
}
set leaves [karoo_leaves]
puts [format "Leaves split: %d for their edge, %d for their lateness; latest register %.1f ps before, %.1f ps after" \
  $split_slow $split_late $latest [tcl::mathfunc::max {*}[lmap figures [dict values $leaves] {lindex $figures 1}]]]


# The port budgets count from the mean clock arrival, which the clock
# changes moved, so the constraints are read again before repair
source $::env(KAROO_SDC)
set_propagated_clock [all_clocks]

# The extracted parasitics cover only the first routing's nets, so the
# repair sees its new and rerouted nets without wire, which is optimistic
# for setup. Routed, full pass 4's ECO lost 8.5 ps of its 10 ps setup
# margin, and 13.7 ps when only its changed nets were routed again, so we
# repair setup to 20 ps. A hold margin of 15 ps took 2,854 endpoints
# against 507 at 10 ps, and we keep 10.
# Registers on split leaves
# Their clock nets are new, and the star estimate above need not bound what
# the router makes of them. Full pass 4's incremental routing left one of
# them 0.6 ps short of hold, so they get 10 ps more hold uncertainty while
# we repair.
set split_clock_pins {}
foreach leaf_net $split_nets {
  lappend split_clock_pins {*}[get_pins -of_objects [get_nets [$leaf_net getName]] -filter "direction == input"]
}
puts "Clock pins on split leaves: [llength $split_clock_pins]"
if {[llength $split_clock_pins]} {
  set_clock_uncertainty -hold 18 $split_clock_pins
}

repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
if {[llength $split_clock_pins]} {
  unset_clock_uncertainty -hold $split_clock_pins
}
# Only new and resized cells move
# Unchanged cells are locked while new ones are legalized, so that the
# guides of the routed nets stay where the first routing put them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] \
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "Cells held in place: [llength $locked]"
check_placement -verbose

# Nets that touch a changed, moved or new cell
set after [cell_state]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $::eco_nets {
  dict set touched [$net getName] $net
}
puts "ECO: [dict size $touched] nets touched"
global_route -end_incremental

set destroyed 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: $destroyed wires removed"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco_place.sdc

# in the form of the flow's own logs, for make stage-times
puts "Elapsed time: [string trim [clock format [expr {[clock seconds] - $start}] -format %k:%M:%S -gmt 1]]"
