# Floorplan and scan targets on the placed database and the flow's settings
#
# Runs in the flow's environment (make check-floorplan), on 3_place.odb or
# on the database named by CHECK_ODB.

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
# scripts/break_chains.tcl loads and damages the database before it sources us
if {[ord::get_db_block] eq "NULL"} {
    read_db $odb_file
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set target_utilization 53.0
set utilization_tolerance 7.0
set target_aspect 1.6
set aspect_tolerance 0.1
set channel 8.0
set slvt_limit 35.0

set problems 0
proc fail {message} {
    global problems
    incr problems
    puts "FAIL  $message"
}
proc ok {message} {
    puts "ok    $message"
}
proc um {value} {
    global dbu
    return [expr {$value / $dbu}]
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_left [um [$die xMin]]
set die_right [um [$die xMax]]
set die_bottom [um [$die yMin]]
set die_top [um [$die yMax]]
set middle [expr {($die_bottom + $die_top) / 2.0}]

# outline
set aspect [expr {$core_width / $core_height}]
set message [format "core %.2f x %.2f um, aspect %.3f (target %.1f, long side west to east)" $core_width $core_height $aspect $target_aspect]
if {abs($aspect - $target_aspect) > $aspect_tolerance} { fail $message } else { ok $message }

# outline fixed at RTL freeze: the plan's core and its 1.08 um margin
set frozen_core {238.896 149.31}
set die_area [expr {($die_right - $die_left) * ($die_top - $die_bottom)}]
set message [format "core %.3f x %.3f um in a die of %.0f um2 (fixed at %.3f x %.3f)" \
    $core_width $core_height $die_area {*}$frozen_core]
if {abs($core_width - [lindex $frozen_core 0]) > 0.001 || abs($core_height - [lindex $frozen_core 1]) > 0.001 ||
    abs($core_left - $die_left - 1.08) > 0.001 || abs($die_top - $core_top - 1.08) > 0.001} {
    fail $message
} else {
    ok $message
}

# utilization: cells and taps without fill or decap, plus macros, over the core
set cell_area 0.0
set macro_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
set message [format "utilization %.1f%% (cells and taps %.0f um2, %d macros %.0f um2, core %.0f um2; target %.0f%% at freeze)" \
    $utilization $cell_area [llength $macros] $macro_area [expr {$core_width * $core_height}] $target_utilization]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail $message
} elseif {abs($utilization - $target_utilization) > 3.0} {
    puts "flag  $message"
} else {
    ok $message
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set message [format "SLVT %.1f%% of %d cells (at most %.0f%%)" $share $cells $slvt_limit]
if {$share > $slvt_limit} { fail $message } else { ok $message }

# macros: orientation, core edge, pin side, channel
proc inst_box {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# x of a macro pin's shape centre, and whether the master's pins are on its
# west edge before orientation
proc pin_x {iterm} {
    set box [$iterm getBBox]
    return [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}]
}

proc pin_edge {inst} {
    lassign [inst_box $inst] left bottom right top
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set sum [expr {$sum + [pin_x $iterm]}]
        incr count
    }
    set mean [expr {$sum / $count}]
    return [expr {$mean < ($left + $right) / 2.0 ? "west" : "east"}]
}

# Half-perimeter length of the macro's signal nets, and the same with the
# macro mirrored about its vertical axis. Clock and other wide nets would
# only blur the comparison.
proc macro_wires {inst} {
    lassign [inst_box $inst] left bottom right top
    set direct 0.0
    set mirrored 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 32} continue
        set xs {}
        set ys {}
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] x y
            lappend xs [um $x]
            lappend ys [um $y]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend xs [um [$box xMin]]
            lappend ys [um [$box yMin]]
        }
        if {![llength $xs]} continue
        set box [$iterm getBBox]
        set x [pin_x $iterm]
        set y [um [$box yMin]]
        set flipped [expr {$left + $right - $x}]
        set low_y [tcl::mathfunc::min $y {*}$ys]
        set high_y [tcl::mathfunc::max $y {*}$ys]
        set direct [expr {$direct + [tcl::mathfunc::max $x {*}$xs] - [tcl::mathfunc::min $x {*}$xs] + $high_y - $low_y}]
        set mirrored [expr {$mirrored + [tcl::mathfunc::max $flipped {*}$xs] - [tcl::mathfunc::min $flipped {*}$xs] + $high_y - $low_y}]
    }
    return [list $direct $mirrored]
}

proc overlaps {a b} {
    lassign $a al ab ar at
    lassign $b bl bb br bt
    return [expr {$al < $br - 1e-3 && $bl < $ar - 1e-3 && $ab < $bt - 1e-3 && $bb < $at - 1e-3}]
}

set south_macros {}
foreach inst $macros {
    set name [$inst getName]
    set box [inst_box $inst]
    lassign $box left bottom right top
    set orientation [$inst getOrient]
    set problems_before $problems
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {$orientation ni {R0 MY}} {
        fail "$name in $orientation, not R0 or MY"
    }
    # within one M4 pitch, by which the macro script moves a macro onto the tracks
    if {abs($top - $core_top) < 0.048} {
        set edge north
    } elseif {abs($bottom - $core_bottom) < 0.048} {
        set edge south
        lappend south_macros $box
    } else {
        set edge none
        fail [format "%s is not on the north or south core edge (y %.3f to %.3f)" $name $bottom $top]
    }
    set side [pin_edge $inst]
    set strip [expr {$side eq "west" ? [list [expr {$left - $channel}] $bottom $left $top] : [list $right $bottom [expr {$right + $channel}] $top]}]
    if {[lindex $strip 0] < $core_left - 1e-3 || [lindex $strip 2] > $core_right + 1e-3} {
        fail "$name: the channel on its $side pin edge leaves the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps $strip [inst_box $other]]} {
            fail "$name: [$other getName] lies in the ${channel} um channel on its $side pin edge"
        }
        if {$other ne $inst && [overlaps $box [inst_box $other]]} {
            fail "$name overlaps [$other getName]"
        }
    }
    lassign [macro_wires $inst] direct mirrored
    if {$mirrored < 0.95 * $direct} {
        fail [format "%s: pins face away from its logic (nets %.0f um, mirrored %.0f um)" $name $direct $mirrored]
    }
    if {$problems == $problems_before} {
        ok [format "%-40s %-18s %s x %6.2f to %6.2f, %s edge, pins %s, nets %.0f um (mirrored %.0f)" \
            $name [[$inst getMaster] getName] $orientation [expr {$left - $core_left}] [expr {$right - $core_left}] \
            $edge $side $direct $mirrored]
    }
}

# macro pins on the M4 tracks, or the router finds no access point
set tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set track_offset [lindex $tracks 0]
set track_pitch [expr {[lindex $tracks 1] - $track_offset}]
set off_track {}
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        if {($centre - $track_offset) % $track_pitch != 0} {
            lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $off_track]} {
    fail "[llength $off_track] macro pins off the M4 tracks: [lrange $off_track 0 2]"
} else {
    ok "every macro signal pin on an M4 track"
}

# keep-out: no standard cell inside a macro's halo
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [inst_box $inst]
    foreach macro $macros {
        lassign [inst_box $macro] left bottom right top
        if {[overlaps $box [list [expr {$left - $halo_x}] [expr {$bottom - $halo_y}] [expr {$right + $halo_x}] [expr {$top + $halo_y}]]]} {
            incr intruders
            break
        }
    }
}
if {$intruders} { fail "$intruders cells inside a macro halo of $halo_x x $halo_y um" } else { ok "no cell inside a macro halo of $halo_x x $halo_y um" }

# legal placement and supply pins
if {[catch {check_placement -verbose} message]} { fail "placement: $message" } else { ok "placement is legal" }
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr open_supply }
    }
}
if {$open_supply} { fail "$open_supply supply pins off VDD and VSS" } else { ok "every supply pin on VDD or VSS" }

# pins: side by prefix
proc pin_side {bterm} {
    global die_left die_right die_bottom die_top
    set box [$bterm getBBox]
    if {abs([um [$box xMin]] - $die_left) < 0.01} { return west }
    if {abs([um [$box xMax]] - $die_right) < 0.01} { return east }
    if {abs([um [$box yMin]] - $die_bottom) < 0.01} { return south }
    if {abs([um [$box yMax]] - $die_top) < 0.01} { return north }
    return none
}

set coefficient_ram {}
foreach inst $macros {
    if {[string match u_coef_mult.* [$inst getName]]} { set coefficient_ram [inst_box $inst] }
}
set min_layer [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set max_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set rules {
    smp_*   west  {abs($y - $middle) < 0.2 * ($die_top - $die_bottom)}      "centered on the west edge"
    coef_*  north {$x > [lindex $coefficient_ram 0] - $channel - 1 && $x < [lindex $coefficient_ram 2] + 1} "above the coefficient RAM"
    sym0_*  east  {$y > $middle}                                             "north half of the east edge"
    sym1_*  east  {$y < $middle}                                             "south half of the east edge"
    clk     south {abs($x - $core_left - 65.0 * $core_width / 191.0) < 3.0} "south edge at the plan's x 65"
    rst_n   south {![under_buffers $x]}                                      "south edge clear of the block buffers"
    ring_*  south {![under_buffers $x]}                                      "south edge clear of the block buffers"
    scan_*  south {![under_buffers $x]}                                      "south edge clear of the block buffers"
}
proc under_buffers {x} {
    global south_macros
    foreach box $south_macros {
        if {$x > [lindex $box 0] && $x < [lindex $box 2]} { return 1 }
    }
    return 0
}
set checked {}
foreach {pattern side condition description} $rules {
    set count 0
    set wrong {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $pattern $name] || [dict exists $checked $name]} continue
        dict set checked $name 1
        incr count
        set box [$bterm getBBox]
        set x [expr {[um [$box xMin]] / 2.0 + [um [$box xMax]] / 2.0}]
        set y [expr {[um [$box yMin]] / 2.0 + [um [$box yMax]] / 2.0}]
        set level 0
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] { set level [[$shape getTechLayer] getRoutingLevel] }
        }
        if {[pin_side $bterm] ne $side || ![expr $condition] || $level < $min_layer || $level > $max_layer} {
            lappend wrong [format "%s (%s, x %.2f, y %.2f)" $name [pin_side $bterm] $x $y]
        }
    }
    if {!$count} {
        fail "no port matches $pattern"
    } elseif {[llength $wrong]} {
        fail "[llength $wrong] of $count $pattern pins not $description: [lrange $wrong 0 4]"
    } else {
        ok "$count $pattern pins $description"
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && ![dict exists $checked [$bterm getName]]} {
        fail "port [$bterm getName] has no side in the plan"
    }
}

# routing layers: signals on M2 to M7, supply on M1, M2 and M5 to M9
set message "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), clock from $::env(MIN_CLK_ROUTING_LAYER)"
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7" ||
    [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel] < $min_layer} {
    fail $message
} else {
    ok $message
}
# Routed wires' layers are judged by sign-off's routing check (top_layer),
# and the flow routes nothing below MIN_ROUTING_LAYER
foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
        fail "no $supply net"
        continue
    }
    # Via stacks leave small pads on the layers between the straps
    set layers {}
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || ([um [$shape getDX]] < 2.0 && [um [$shape getDY]] < 2.0)} continue
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
    set layers [lsort [dict keys $layers]]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] { dict set pin_layers [[$shape getTechLayer] getName] 1 }
        }
    }
    set message "$supply straps on $layers, pins on [dict keys $pin_layers]"
    if {$layers ne {M1 M2 M5 M6 M7 M8 M9} || [dict keys $pin_layers] ne {M9}} { fail $message } else { ok $message }
}

# scan: every flop a scan flop but the reset synchronizers, none in SLVT
set scan_flops 0
set open_enable 0
set open_input 0
set plain {}
set slvt_state {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set cell [$master getName]
    if {[string match *_ASAP7_75t_SL $cell]} { lappend slvt_state "[$inst getName] ($cell)" }
    if {[string match SDFH* $cell]} {
        incr scan_flops
        if {[[$inst findITerm SE] getNet] eq "NULL"} { incr open_enable }
        if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_input }
    } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $cell]} {
        lappend plain "[$inst getName] ($cell)"
    }
}
if {[llength $slvt_state]} { fail "[llength $slvt_state] SLVT flops, latches or clock gates: [lrange $slvt_state 0 4]" } else { ok "no SLVT flop, latch or clock gate" }
set synchronizers [lsearch -all -inline $plain {* (DFFASRHQNx1_ASAP7_75t_R)}]
set others [lsearch -all -inline -not $plain {* (DFFASRHQNx1_ASAP7_75t_R)}]
if {[llength $others] || [llength $synchronizers] > 4} {
    fail "flops outside the chains: [lrange $plain 0 5]"
} else {
    ok "$scan_flops scan flops, [llength $synchronizers] reset synchronizer flops out of the chains"
}
if {$open_input} { fail "$open_input of $scan_flops scan inputs open" } else { ok "no scan input open" }

# Buffers and inverters that the flow may put on scan and clock nets, with
# their input and output pins
proc repeater_pins {cell} {
    if {[string match ICG* $cell]} { return {CLK GCLK 0} }
    if {[regexp {^(BUF|HB)} $cell]} { return {A Y 0} }
    if {[regexp {^(INV|CKINV)} $cell]} { return {A Y 1} }
    return {}
}

# The port that drives a net through repeaters and clock gates, and whether
# the path inverts. Results are kept by net, since thousands of pins share a
# few nets.
set sources [dict create]
proc net_source {net} {
    global sources
    set key [$net getName]
    if {[dict exists $sources $key]} { return [dict get $sources $key] }
    set result {"" 0}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set result [list [$bterm getName] 0] }
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set inst [$iterm getInst]
        set pins [repeater_pins [[$inst getMaster] getName]]
        if {![llength $pins]} {
            set result [list "[$inst getName] ([[$inst getMaster] getName])" 0]
            break
        }
        set input [[$inst findITerm [lindex $pins 0]] getNet]
        if {$input eq "NULL"} {
            set result [list "open input of [$inst getName]" 0]
            break
        }
        lassign [net_source $input] port inverted
        set result [list $port [expr {$inverted ^ [lindex $pins 2]}]]
    }
    dict set sources $key $result
    return $result
}

# SI pins and scan outputs that a net reaches through buffers and
# inverters, each with the parity of the inverters on the way. A chain's
# last flop may also drive a functional output, which does not count.
proc scan_loads {net {inverted 0}} {
    set loads {}
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} { lappend loads [list port [$bterm getName] $bterm $inverted] }
    }
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[string match SDFH* $cell] && [$mterm getName] eq "SI"} {
            lappend loads [list flop [$inst getName] $inst $inverted]
            continue
        }
        set pins [repeater_pins $cell]
        if {[llength $pins] && [lindex $pins 0] eq [$mterm getName] && ![string match ICG* $cell]} {
            set output [[$inst findITerm [lindex $pins 1]] getNet]
            if {$output ne "NULL"} { lappend loads {*}[scan_loads $output [expr {$inverted ^ [lindex $pins 2]}]] }
        }
    }
    return $loads
}

# scan enable of every scan flop
set enable_faults {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SE] getNet]
    if {$net eq "NULL"} continue
    lassign [net_source $net] port inverted
    if {$port ne "scan_en" || $inverted} {
        lappend enable_faults "[$inst getName] from '$port'[expr {$inverted ? ", inverted" : ""}]"
    }
}
if {$open_enable || [llength $enable_faults]} {
    fail "SE of [expr {$open_enable + [llength $enable_faults]}] scan flops not on scan_en ($open_enable open): [lrange $enable_faults 0 2]"
} else {
    ok "SE of every scan flop on scan_en"
}

# chains: scan_in[n] to scan_out[n] through SI and QN, one clock each
set chain_report $::env(REPORTS_DIR)/scan_chains.rpt
set planned {}
if {[catch {open $chain_report} channel]} {
    fail "no chain report $chain_report"
} else {
    while {[gets $channel line] >= 0} {
        if {[regexp {^chain (\d+) clock (\S+) length (\d+) from scan_in\[\1\] to scan_out\[\1\]$} $line -> n clock length]} {
            if {$clock ne [expr {$n < 8 ? "clk" : "ring_clk"}]} { fail "chain report puts chain $n on $clock" }
            dict set planned $n $length
        }
    }
    close $channel
    if {[dict size $planned] != 9} { fail "chain report $chain_report gives [dict size $planned] of 9 chains" }
}
set visited [dict create]
set lengths {}
for {set n 0} {$n < 9} {incr n} {
    set clock [expr {$n < 8 ? "clk" : "ring_clk"}]
    set net [[$block findBTerm "scan_in\[$n\]"] getNet]
    set length 0
    set inversions 0
    set fault ""
    set end ""
    while {$fault eq "" && $end eq ""} {
        if {$net eq "NULL"} {
            set fault "open after $length flops"
            break
        }
        set loads [scan_loads $net]
        if {[llength $loads] == 0} {
            set fault "open after $length flops"
        } elseif {[llength $loads] > 1} {
            set fault "forks after $length flops into [lmap load [lrange $loads 0 2] {lindex $load 1}]"
        } else {
            lassign [lindex $loads 0] kind name object inverted
            incr inversions $inverted
            if {$kind eq "port"} {
                set end $name
            } elseif {[dict exists $visited $name]} {
                set fault "reaches $name again, after $length flops"
            } else {
                dict set visited $name $n
                incr length
                set source [lindex [net_source [[$object findITerm CLK] getNet]] 0]
                if {$source ne $clock} {
                    set fault "flop $length, $name, on '$source', not $clock"
                }
                set net [[$object findITerm QN] getNet]
            }
        }
    }
    lappend lengths $length
    if {$fault eq "" && $end ne "scan_out\[$n\]"} {
        set fault "ends on $end after $length flops"
    }
    if {$fault eq "" && [dict exists $planned $n] && [dict get $planned $n] != $length} {
        set fault "$length flops, the chain report gives [dict get $planned $n]"
    }
    if {$fault ne ""} {
        fail "chain $n on $clock: $fault"
    } else {
        ok [format "chain %d on %-8s scan_in\[%d\] to scan_out\[%d\], %d flops%s" $n $clock $n $n $length \
            [expr {($length + $inversions) % 2 ? ", inverts" : ""}]]
    }
}

# every scan flop in a chain, the ring_clk flops in chain 8, and eight bands
# of equal count
set unchained 0
set ring_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {![dict exists $visited [$inst getName]]} { incr unchained }
    if {[lindex [net_source [[$inst findITerm CLK] getNet]] 0] eq "ring_clk"} { incr ring_flops }
}
set core_lengths [lrange $lengths 0 7]
set message "[dict size $visited] of $scan_flops scan flops in the chains, $ring_flops on ring_clk, chains 0 to 7 of [lsort -integer -unique $core_lengths] flops"
if {$unchained || $ring_flops != [lindex $lengths 8] ||
    [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    fail $message
} else {
    ok $message
}

if {$problems} {
    puts "FAIL: $problems problems in $odb_file"
    exit 1
}
puts "PASS: floorplan and scan targets hold in $odb_file"
