# Leaf split, shared by the tree hook and the routed-database ECO

# The leaf's sinks are halved along the longer side of their spread, and a
# second buffer of the leaf's size, fed from the leaf's input net, takes
# the far half. It is placed at the middle of its half. The tree hook also
# moves the leaf to the middle of the near half. The ECO keeps the routed
# leaf where it is, so there the far half is the one away from the leaf.
proc karoo_split_leaf {leaf sinks suffix move_leaf} {
  set block [ord::get_db_block]
  set net [[$leaf findITerm Y] getNet]
  set points {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set near [lrange $sorted 0 [expr {$half - 1}]]
  set far [lrange $sorted $half end]
  if {!$move_leaf} {
    set origin [lindex [$leaf getLocation] $axis]
    if {abs([lindex $near 0 $axis] - $origin) > abs([lindex $far end $axis] - $origin)} {
      lassign [list $far $near] near far
    }
  }

  set buffer [odb::dbInst_create $block [$leaf getMaster] "[$leaf getName]_$suffix"]
  set far_net [odb::dbNet_create $block "[$net getName]_$suffix"]
  $far_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $far_net
  foreach point $far {
    [lindex $point 2] disconnect
    [lindex $point 2] connect $far_net
  }

  set moved [list $far $buffer]
  if {$move_leaf} {
    lappend moved $near $leaf
  }
  foreach {group inst} $moved {
    set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  return $far_net
}
