#!/usr/bin/env tclsh
# Holds a gate-level Verilog netlist to the approved cell list
#
#   tclsh scripts/check_cells.tcl APPROVED NETLIST ?MACRO ...?
#
# Modules that the netlist defines itself count as hierarchy, and the macros
# named on the command line are allowed beside the approved cells.

if {$argc < 2} {
    puts stderr "usage: check_cells.tcl APPROVED NETLIST ?MACRO ...?"
    exit 2
}
lassign $argv approved_file netlist_file
set macros [lrange $argv 2 end]

set channel [open $approved_file r]
set approved {}
foreach name [split [read $channel] \n] {
    if {$name ne ""} { dict set approved $name 1 }
}
close $channel

set channel [open $netlist_file r]
set text [read $channel]
close $channel

# comments and attributes
regsub -all {//[^\n]*} $text "" text
regsub -all {/\*.*?\*/} $text "" text
regsub -all {\(\*.*?\*\)} $text "" text
regsub -all {\mendmodule\M} $text ";" text

set defined {}
foreach {match name} [regexp -all -inline {\mmodule\s+(\\\S+|[A-Za-z_][\w$]*)} $text] {
    dict set defined [string trimleft $name \\] 1
}

set keywords {module input output inout wire reg tri assign supply0 supply1 parameter localparam defparam specify endspecify}
set instances 0
set used {}
set offending {}
foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {![regexp {^(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(} $statement -> cell -> name]} continue
    if {$cell in $keywords || [string match `* $cell]} continue
    set cell [string trimleft $cell \\]
    if {[dict exists $defined $cell]} continue
    incr instances
    dict incr used $cell
    if {![dict exists $approved $cell] && $cell ni $macros} {
        lappend offending [list $name $cell]
    }
}

puts "$netlist_file: $instances leaf instances of [dict size $used] cells"
if {$instances == 0} {
    puts "FAIL: no instances found"
    exit 1
}
if {[llength $offending]} {
    foreach entry $offending {
        lassign $entry name cell
        puts "  off the list: $name ($cell)"
    }
    puts "FAIL: [llength $offending] instances off the approved list"
    exit 1
}
puts "PASS: every instance is an approved cell or a listed macro"
