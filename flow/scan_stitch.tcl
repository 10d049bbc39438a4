# Scan chains by location: eight on clk, one on ring_clk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The port behind a clock net, through clock gates and buffers
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [[$driver getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $cell]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# scan flops by clock
set flops_by_net [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    dict lappend flops_by_net [[$inst findITerm CLK] getNet] [list $x $y $inst]
}

set core_flops {}
set ring_flops {}
dict for {net flops} $flops_by_net {
    set source [clock_source $net]
    switch -- $source {
        clk      { lappend core_flops {*}$flops }
        ring_clk { lappend ring_flops {*}$flops }
        default  { error "[llength $flops] scan flops on [$net getName] are clocked by '$source', not clk or ring_clk" }
    }
}

# Serpentine through vertical columns of equal count. An even number of
# columns brings each chain back to the south edge, where its ports are.
proc serpentine {flops} {
    set flops [lsort -integer -index 0 $flops]
    set xmin [lindex $flops 0 0]
    set xmax [lindex $flops end 0]
    set span [expr {($xmax - $xmin) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set columns [expr {2 * max(1, round($span / 8.0))}]
    set count [llength $flops]
    set order {}
    for {set c 0} {$c < $columns} {incr c} {
        set column [lrange $flops [expr {$c * $count / $columns}] [expr {($c + 1) * $count / $columns - 1}]]
        set direction [expr {$c % 2 ? "-decreasing" : "-increasing"}]
        foreach flop [lsort -integer $direction -index 1 $column] {
            lappend order [lindex $flop 2]
        }
    }
    return $order
}

# core chains: eight bands of equal count, west to east
set core_flops [lsort -integer -index 0 $core_flops]
set count [llength $core_flops]
set chains {}
for {set n 0} {$n < 8} {incr n} {
    lappend chains [serpentine [lrange $core_flops [expr {$n * $count / 8}] [expr {($n + 1) * $count / 8 - 1}]]]
}
lappend chains [serpentine $ring_flops]

# A synchronizer's first stage at the end of a chain would drive scan_out
# beside its second stage, which the crossing check refuses, so the last
# other flop of the chain takes the end instead.
proc first_stage {inst} {
    return [string match {*sync*.meta*} [$inst getName]]
}

set kept_off_end {}
for {set n 0} {$n < 9} {incr n} {
    set chain [lindex $chains $n]
    set last [expr {[llength $chain] - 1}]
    set end $last
    while {$end >= 0 && [first_stage [lindex $chain $end]]} {
        incr end -1
    }
    if {$end < 0} {
        error "chain $n holds only synchronizer first stages"
    }
    if {$end < $last} {
        foreach inst [lrange $chain [expr {$end + 1}] $last] {
            lappend kept_off_end "chain $n: [string map {\\ ""} [$inst getName]]"
        }
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
        lset chains $n $chain
    }
}

# Output net of a flop, made if the flop drives nothing
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# A net that only carries a tie cell's constant, through buffers, goes with
# its drivers
proc remove_constant {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} {
            error "[$net getName] also feeds [$inst getName]"
        }
        if {[string match BUF* $cell]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            if {[llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
                remove_constant $input
            }
        } elseif {[string match TIE* $cell]} {
            odb::dbInst_destroy $inst
        } else {
            error "[$net getName] is driven by [$inst getName] ($cell), not a tie cell"
        }
    }
    odb::dbNet_destroy $net
}

# stitch
for {set n 0} {$n < 9} {incr n} {
    set chain [lindex $chains $n]

    set scan_in [$block findBTerm "scan_in\[$n\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$n\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }

    # The RTL ties scan_out low until the chains exist
    set scan_out [$block findBTerm "scan_out\[$n\]"]
    set tie_net [$scan_out getNet]
    if {$tie_net ne "NULL"} {
        $scan_out disconnect
        remove_constant $tie_net
    }
    $scan_out connect $net
}

# chain report
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set n 0} {$n < 9} {incr n} {
    set chain [lindex $chains $n]
    set clock [expr {$n < 8 ? "clk" : "ring_clk"}]
    puts $report "chain $n clock $clock length [llength $chain] from scan_in\[$n\] to scan_out\[$n\]"
    foreach inst $chain {
        lassign [$inst getLocation] x y
        puts $report [format "  %-72s %8.2f %8.2f" [string map {\\ ""} [$inst getName]] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}
close $report

puts "Scan chains: [llength $core_flops] flops on clk in eight chains, [llength $ring_flops] on ring_clk in chain 8"
for {set n 0} {$n < 9} {incr n} {
    puts "  chain $n: [llength [lindex $chains $n]] flops"
}
foreach entry $kept_off_end {
    puts "  synchronizer first stage kept off the end of $entry"
}
