# Placed database with broken chains, for check-floorplan-negative

# Each fault sits on chains of its own, so that the check must name every
# one and still pass the chains left whole.
set odb_file $::env(RESULTS_DIR)/3_place.odb
read_db $odb_file
set block [ord::get_db_block]

# flops of each chain in order, from the stitch's report
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set chains [dict create]
set channel [open $::env(REPORTS_DIR)/scan_chains.rpt]
while {[gets $channel line] >= 0} {
    if {[regexp {^chain (\d+) } $line -> n]} continue
    dict lappend chains $n [dict get $instances [lindex $line 0]]
}
close $channel

proc flop {chain position} {
    global chains
    return [lindex [dict get $chains $chain] [expr {$position - 1}]]
}

# chain 2 cut at its 100th flop
set cut [flop 2 100]
[$cut findITerm SI] disconnect
puts "fault: SI of [$cut getName] (chain 2, flop 100) open"

# chains 4 and 5 ending on each other's port
set out4 [$block findBTerm "scan_out\[4\]"]
set out5 [$block findBTerm "scan_out\[5\]"]
set net4 [$out4 getNet]
set net5 [$out5 getNet]
$out4 disconnect
$out5 disconnect
$out4 connect $net5
$out5 connect $net4
puts "fault: scan_out\[4\] and scan_out\[5\] swapped"

# a ring_clk flop in chain 6
set moved [flop 6 50]
set ring_clock [[[flop 8 1] findITerm CLK] getNet]
[$moved findITerm CLK] connect $ring_clock
puts "fault: CLK of [$moved getName] (chain 6, flop 50) on [$ring_clock getName]"

# a scan enable off scan_en in chain 0
set enable [flop 0 10]
[$enable findITerm SE] connect [[$enable findITerm D] getNet]
puts "fault: SE of [$enable getName] (chain 0, flop 10) on its D net"

set ::env(CHECK_ODB) "$odb_file with broken chains"
source [file join [file dirname [info script]] check_floorplan.tcl]
