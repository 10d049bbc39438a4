# ECO routing: the changed nets, with every other wire kept

set start [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_place.odb 5_4_eco_place.sdc
set block [ord::get_db_block]

# Kept wires that land on a pin away from its access point
# The router's first pass cuts the block into workers of seven routing
# cells, and takes a pin into a worker when a kept wire of its net ends on
# the pin inside that worker. It then wants one of the pin's access points
# in the same worker, and stops with DRT-1231 where there is none. The
# first routing cut its wires at those same worker edges, and a wire can
# cross onto a long pin (the scan enable of SDFHx1 has an M2 bar 1 um long)
# at an edge while the pin's access point lies in the next worker. We find
# every such wire end and route its net again.
set grid [$block getGCellGrid]
set worker_x [$grid getGridX]
set worker_y [$grid getGridY]
set worker_size 7
set worker_width [expr {[lindex $worker_x $worker_size] - [lindex $worker_x 0]}]
set worker_height [expr {[lindex $worker_y $worker_size] - [lindex $worker_y 0]}]
set origin_x [lindex $worker_x 0]
set origin_y [lindex $worker_y 0]

# workers whose box holds a coordinate, edges included
proc karoo_workers {coordinate origin size} {
  set index [expr {($coordinate - $origin) / $size}]
  if {($coordinate - $origin) % $size == 0 && $index > 0} {
    return [list [expr {$index - 1}] $index]
  }
  return [list $index]
}

# preferred access points of a pin in block coordinates
proc karoo_access_points {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set points {}
  foreach point [$iterm getPrefAccessPoints] {
    lassign [$point getPoint] x y
    switch [$inst getOrient] {
      R0 { lappend points [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
      MX { lappend points [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
      MY { lappend points [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
      R180 { lappend points [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
    }
  }
  return $points
}

set decoder [odb::dbWireDecoder]
set rerouted {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }

  # segment ends cut without extension
  set ends {}
  $decoder begin $wire
  set layer ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y extension
      if {$extension == 0} {
        lappend ends [list $layer $x $y]
      }
    }
  }
  if {![llength $ends]} {
    continue
  }

  set stranded 0
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry pin_layer rect
      foreach end $ends {
        lassign $end layer x y
        if {($x - $origin_x) % $worker_width != 0 && ($y - $origin_y) % $worker_height != 0} {
          continue
        }
        if {$layer ne [$pin_layer getName] || $x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} {
          continue
        }
        set access [karoo_access_points $iterm]
        foreach column [karoo_workers $x $origin_x $worker_width] {
          foreach row [karoo_workers $y $origin_y $worker_height] {
            set left [expr {$origin_x + $column * $worker_width}]
            set bottom [expr {$origin_y + $row * $worker_height}]
            set served 0
            foreach point $access {
              lassign $point access_x access_y
              if {$access_x >= $left && $access_x <= $left + $worker_width \
                  && $access_y >= $bottom && $access_y <= $bottom + $worker_height} {
                set served 1
              }
            }
            if {!$served} {
              set stranded 1
              puts "ECO routing: [$net getName] ends at ($x, $y) on [[$iterm getInst] getName]/[[$iterm getMTerm] getName], whose access point $access lies outside that worker"
            }
          }
        }
      }
    }
  }
  if {$stranded} {
    lappend rerouted $net
  }
}
foreach net $rerouted {
  odb::dbWire_destroy [$net getWire]
}
puts "ECO routing: [llength $rerouted] kept nets routed again for their pins' access"

# The router can still stop on a pin that the search above did not foresee.
# We then remove that net's wire too, keep the database for the next
# attempt, which flow.mk starts, and stop.
set retry $::env(RESULTS_DIR)/5_5_eco_retry
file delete $retry
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
proc karoo_route {iterations} {
  global block retry start drc_report
  file delete $drc_report
  if {![catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1} message]} {
    return
  }
  if {![regexp {Pin (\S+)/(\S+) does not have access point} $message -> inst_name pin_name]} {
    error $message
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO routing: DRT-1231 on $inst_name/$pin_name, net [$net getName] removed for the next attempt"
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_place.odb
  close [open $retry w]
  puts "Elapsed time: [string trim [clock format [expr {[clock seconds] - $start}] -format %k:%M:%S -gmt 1]]"
  exit 1
}

# boxes of the router's remaining markers, in database units
proc karoo_markers {} {
  global block drc_report
  if {![file exists $drc_report]} {
    error "the router wrote no marker report, $drc_report"
  }
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  set channel [open $drc_report r]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  close $channel
  return $boxes
}

# A marker between a rerouted net and a kept one can outlast every
# iteration. On full pass 4's and full pass 5's databases two spacing
# markers between two wide clock nets, one that the ECO changed and one
# that it kept, stayed from the 4th iteration to the 64th, and again when
# both nets were routed anew, and when every wire within 5 um of them was.
# The full reroute of the fourth ECO cleared them. After 10 iterations with
# markers left we remove every signal wire, keep that database and leave
# the full reroute from the guides to the next attempt. It must be a new
# session: a second detailed_route in the same one keeps the first one's
# state, and on a small test block it stalled at 9 markers where a new
# session routed the same database clean.
set full $::env(RESULTS_DIR)/5_5_eco_full
if {[file exists $full]} {
  karoo_route 64
  if {[llength [karoo_markers]]} {
    error "ECO routing left markers in $drc_report"
  }
} else {
  karoo_route 10
  if {[llength [karoo_markers]]} {
    set destroyed 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "ECO routing: [llength [karoo_markers]] markers left after 10 iterations, all $destroyed wires removed for a full reroute in the next attempt"
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_place.odb
    close [open $full w]
    close [open $retry w]
    puts "Elapsed time: [string trim [clock format [expr {[clock seconds] - $start}] -format %k:%M:%S -gmt 1]]"
    exit 1
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# in the form of the flow's own logs, for make stage-times
puts "Elapsed time: [string trim [clock format [expr {[clock seconds] - $start}] -format %k:%M:%S -gmt 1]]"
