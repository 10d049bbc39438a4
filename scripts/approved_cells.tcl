#!/usr/bin/env tclsh
# Approved ASAP7 cell list and the flow's don't-use list, from the kit's views
#
#   tclsh scripts/approved_cells.tcl ?OUTPUT_DIR?      (default build/cells)

set platform $::env(FLOW_HOME)/platforms/asap7
set out_dir [expr {$argc > 0 ? [lindex $argv 0] : "build/cells"}]

proc open_view {path} {
    set channel [open $path r]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    return $channel
}

# Cell names of one Liberty file, each with whether it holds state
proc liberty_cells {path} {
    set channel [open_view $path]
    set cells {}
    set cell ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set cell $name
            dict set cells $cell 0
        } elseif {$cell ne "" && [regexp {^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(|^\s*clock_gating_integrated_cell\s*:} $line]} {
            dict set cells $cell 1
        }
    }
    close $channel
    return $cells
}

# The standard-cell libraries of every flavour and corner. The multi-bit
# flops in the *_FAKE files are placeholders without a layout, and the
# SRAM macros are not cells.
set cells {}
set sequential {}
foreach path [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_nldm_*.lib*]] {
    if {[string match *_FAKE* $path]} continue
    dict for {name state} [liberty_cells $path] {
        dict set cells $name [file tail $path]
        if {$state} { dict set sequential $name 1 }
    }
}

# Physical-only cells (taps, fill, decap) have a LEF and no Liberty view
set physical {}
foreach path [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
    set channel [open $path r]
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO\s+(\S+)} $line -> name] && ![dict exists $cells $name]} {
            lappend physical $name
        }
    }
    close $channel
}

proc flavour {name} {
    regexp {_ASAP7_75t_(\w+)$} $name -> tag
    return $tag
}

# Why a cell is off the list, or "" if it is approved
proc rejection {name} {
    global sequential
    set base [lindex [split $name _] 0]
    if {[string match *xp33 $base]} { return "xp33 drive strength" }
    if {[regexp {^(FA|HA|MAJ)} $base]} { return "adder or majority cell" }
    if {[regexp {^(AOI|OAI)(\d+)} $base -> kind groups] && [string first 3 $groups] >= 0} {
        return "$kind with a three-input group"
    }
    if {[flavour $name] eq "SL" && [dict exists $sequential $name]} { return "SLVT flop, latch or clock gate" }
    return ""
}

set approved {}
set refused {}
foreach name [lsort [dict keys $cells]] {
    set reason [rejection $name]
    if {$reason eq ""} {
        lappend approved $name
    } else {
        lappend refused $name
        dict incr counts $reason
    }
}
set approved [lsort [concat $approved $physical]]

# DFFHQx4 has no scan twin, so synthesis must not map to it
set dont_use $refused
foreach name [dict keys $cells] {
    if {[string match DFFHQx4_* $name] && $name ni $dont_use} { lappend dont_use $name }
}
set dont_use [lsort $dont_use]

# Synthesis maps without SLVT, which ABC would pick for over a third of the
# cells. Repair after synthesis may still use it where a path needs it.
set dont_use_synthesis $dont_use
foreach name [dict keys $cells] {
    if {[flavour $name] eq "SL" && $name ni $dont_use} { lappend dont_use_synthesis $name }
}
set dont_use_synthesis [lsort $dont_use_synthesis]

file mkdir $out_dir
foreach {file names} [list approved.txt $approved refused.txt $refused dont_use.txt $dont_use dont_use_synthesis.txt $dont_use_synthesis] {
    set channel [open [file join $out_dir $file] w]
    puts $channel [join $names \n]
    close $channel
}

puts "installed cells: [dict size $cells] with Liberty, [llength $physical] physical only"
dict for {reason count} $counts { puts [format "  refused %4d  %s" $count $reason] }
puts "approved: [llength $approved] in $out_dir/approved.txt"
puts "don't use: [llength $dont_use] in $out_dir/dont_use.txt, [llength $dont_use_synthesis] in synthesis"
