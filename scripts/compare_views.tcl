# The timing models of karoo_fde against flat timing of its routed netlist

# The flat figures come from the model writer's session on the routed
# database with the SDC's derates. Here the top's reading of the models is
# timed: the late model read with -max and the early one with -min, the
# SDC's derates on the top's own cells and none on the model's arcs, since
# the block's derates are inside them.
set corner $::env(VIEWS_CORNER)
set report $::env(VIEWS_REPORT)
file mkdir [file dirname $report]
file delete $report
source [file join [file dirname [info script]] port_arcs.tcl]

# Any error ends in a FAIL verdict, so a comparison that cannot run never passes.
proc fail {message} {
    global report corner
    set channel [open $report w]
    puts $channel "karoo_fde timing models against flat timing at the $corner corner"
    puts $channel ""
    puts $channel "FAIL: the comparison did not run: $message"
    close $channel
    puts "FAIL: the comparison did not run: $message"
    exit 1
}

set unreadable {}
if {[catch {
    set flat [read_arcs $::env(VIEWS_ARCS)]

    # OpenSTA reads a garbled table entry as 0 with only a warning
    foreach file [list $::env(VIEWS_LIBERTY) $::env(VIEWS_LIBERTY_EARLY)] {
        set channel [open $file r]
        set number 0
        set pin ""
        while {[gets $channel line] >= 0} {
            incr number
            regexp {^\s*pin\s*\(\s*"([^"]+)"} $line -> pin
            if {![regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> text]} continue
            foreach entry [split $text ,] {
                if {![is_figure [string trim $entry]]} {
                    lappend unreadable "[file tail $file] line $number on $pin: '[string trim $entry]'"
                }
            }
        }
        close $channel
    }

    set kit_corner [dict get {slow WC typical TC fast BC} $corner]
    source $::env(PLATFORM_TCL)
    read_lef $::env(TECH_LEF)
    read_lef $::env(VIEWS_LEF)
    foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
        read_liberty $lib
    }
    read_liberty -max $::env(VIEWS_LIBERTY)
    read_liberty -min $::env(VIEWS_LIBERTY_EARLY)

    # wrapper with the block's ports
    set channel [open $::env(VIEWS_NETLIST) r]
    set declarations {}
    set names {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*wire\M} $line]} break
        if {[regexp {^\s*(input|output)\s*(\[[^]]+\])?\s*(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range $name;"
            lappend names $name
        }
    }
    close $channel
    set wrapper [file rootname $report]_top.v
    set connections {}
    foreach name $names { lappend connections "    .$name\($name\)" }
    set channel [open $wrapper w]
    puts $channel "module karoo_fde_top ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel "  karoo_fde u_block (\n[join $connections ,\n]\n  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design karoo_fde_top

    # functional mode as sign-off reads it
    unset -nocomplain ::env(KAROO_SCAN_EN_FREE)
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)

    # no derate on the model's own arcs
    set model_cells [get_lib_cells */karoo_fde]
    foreach type {-cell_delay -cell_check} {
        set_timing_derate -early $type 1.0 $model_cells
        set_timing_derate -late $type 1.0 $model_cells
    }

    # model figures at the loads of the flat table
    set model [input_arcs]
    set loads {}
    dict for {key value} $flat {
        if {[lindex $key 0] eq "late"} { dict set loads [lindex $key 4] 1 }
    }
    foreach load [lsort -real [dict keys $loads]] {
        set_load $load [all_outputs]
        set model [dict merge $model [output_arcs $load]]
    }

    # clock tree paths as written, since timing does not use them
    set clock_of {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] [get_name $clock] }
    }
    set seen {}
    foreach file [list $::env(VIEWS_LIBERTY) $::env(VIEWS_LIBERTY_EARLY)] {
        set channel [open $file r]
        set pin ""
        set kind ""
        set sense ""
        while {[gets $channel line] >= 0} {
            if {[regexp {^\s*pin\s*\(\s*"([^"]+)"} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)} $line]} {
                set kind ""
                set sense ""
            } elseif {[regexp {timing_sense\s*:\s*(\w+)} $line -> sense]} {
            } elseif {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> extreme]} {
                set kind [dict get {min "latency early" max "latency late"} $extreme]
            } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)} $line -> rf]} {
            } elseif {$kind ne "" && [regexp {^\s*values\s*\(\s*"([^"]*)"} $line -> text]} {
                if {$sense ne "positive_unate"} { error "$file: $sense clock tree path on $pin" }
                if {![is_figure $text]} { error "$file: unreadable clock tree path '$text' on $pin" }
                set key [list $kind $pin [dict get $clock_of $pin] $rf -]
                # both files must hold it, and the worse of the two counts
                set worst [expr {$kind eq "latency late" ? "min" : "max"}]
                if {[dict exists $model $key]} { set text [tcl::mathfunc::$worst $text [dict get $model $key]] }
                dict set model $key $text
                dict incr seen $key
            }
        }
        close $channel
    }
    dict for {key count} $seen {
        if {$count != 2} { error "clock tree path $key is in one model file only" }
    }
    write_arcs $model [file rootname $report]_model.tsv
} message]} {
    fail $message
}

# How far each model figure lies on the safe side of the flat one: a later
# setup, hold, late output and late latency, an earlier early output and
# early latency.
set kinds {setup hold late early "latency late" "latency early"}
set early_kinds {early "latency early"}
proc interface {port} {
    if {$port in {clk ring_clk rst_n ring_rst_n} || ![regexp {^([a-z0-9]+_)} $port -> prefix]} { return $port }
    return "$prefix*"
}

if {[catch {
    set rows {}
    set missing {}
    dict for {key value} $flat {
        lassign $key kind port clock rf load
        if {$kind ni $kinds} continue
        if {![dict exists $model $key]} {
            lappend missing "in the model: $key"
            continue
        }
        set figure [dict get $model $key]
        if {![is_figure $figure] || abs($figure) > 1e6} {
            lappend unreadable "$key: '$figure'"
            continue
        }
        set pessimism [expr {$kind in $early_kinds ? $value - $figure : $figure - $value}]
        lappend rows [list $kind [interface $port] $clock $port $rf $load $value $figure $pessimism]
    }
    dict for {key value} $model {
        if {[lindex $key 0] in $kinds && ![dict exists $flat $key]} { lappend missing "in the flat timing: $key" }
    }

    # table by arc class and interface at the SDC's load, with the least and
    # most pessimism over every bit, transition and load
    set sdc_load 10
    set groups {}
    foreach row $rows {
        lassign $row kind group clock port rf load value figure pessimism
        dict lappend groups [list $kind $group $clock] $row
    }
    set optimistic {}
    set lines {}
    lappend lines "karoo_fde timing models against flat timing at the $corner corner (ps)"
    lappend lines ""
    lappend lines "models: [file tail $::env(VIEWS_LIBERTY)] (read_liberty -max), [file tail $::env(VIEWS_LIBERTY_EARLY)] (read_liberty -min),"
    lappend lines "no derate on the model's arcs; flat: [file tail $::env(VIEWS_ARCS)], routed netlist, SPEF and the SDC's derates"
    lappend lines ""
    lappend lines [format "%-13s %-10s %-9s | %8s %8s %10s | %10s %10s" arc ports clock flat model "most" "least" "most"]
    lappend lines [format "%-13s %-10s %-9s | %8s %8s %10s | %10s %10s" "" "" "" "" "" "pessimism" "pessimism" "pessimism"]
    lappend lines [format "%-13s %-10s %-9s | %28s | %21s" "" "" "" "at the SDC's 10 fF" "at every load"]
    foreach kind $kinds {
        foreach key [lsort [dict keys $groups]] {
            if {[lindex $key 0] ne $kind} continue
            set flats {}
            set figures {}
            set near {}
            set least {}
            set most {}
            foreach row [dict get $groups $key] {
                lassign $row kind group clock port rf load value figure pessimism
                if {$load eq "-" || $load == $sdc_load} {
                    lappend flats $value
                    lappend figures $figure
                    if {$near eq "" || $pessimism > $near} { set near $pessimism }
                }
                if {$least eq "" || $pessimism < $least} { set least $pessimism }
                if {$most eq "" || $pessimism > $most} { set most $pessimism }
                if {$pessimism < -1.0} {
                    lappend optimistic [list $pessimism [format "%-13s %-16s %-9s %-4s load %-6s %8.1f" $kind $port $clock $rf $load $pessimism]]
                }
            }
            set worst [expr {$kind in $early_kinds ? "min" : "max"}]
            # rounding noise reads as 0.0, not -0.0
            foreach name {near least most} {
                if {abs([set $name]) < 0.05} { set $name 0.0 }
            }
            lappend lines [format "%-13s %-10s %-9s | %8.1f %8.1f %10.1f | %10.1f %10.1f" {*}$key \
                [tcl::mathfunc::$worst {*}$flats] [tcl::mathfunc::$worst {*}$figures] $near $least $most]
        }
    }
    lappend lines ""
    lappend lines "Flat and model give the worst bit of each interface, outputs at the SDC's 10 fF."
    lappend lines "Pessimism is how far the model lies on the safe side of flat timing for one bit and"
    lappend lines "transition: a larger setup, hold, late output or late latency, an earlier early"
    lappend lines "output or early latency. Below -1.0 ps the model is optimistic. Every load is the"
    lappend lines "table's loads and the midpoints between them."
    # The report lists the first 30 of each kind of fault, the list file all of them.
    set listing {}
    foreach {title items} [list "Optimistic by more than 1 ps" [lmap item [lsort -real -index 0 $optimistic] {lindex $item 1}] \
                               "Missing arcs" [lsort $missing] "Unreadable figures" [lsort $unreadable]] {
        if {![llength $items]} continue
        lappend lines ""
        lappend lines "$title ([llength $items], the first [expr {min(30, [llength $items])}] here):"
        foreach item [lrange $items 0 29] { lappend lines "  $item" }
        lappend listing "$title ([llength $items]):"
        foreach item $items { lappend listing "  $item" }
    }
    set channel [open [file rootname $report]_faults.txt w]
    puts $channel [join $listing \n]
    close $channel
    lappend lines ""
    set failures [expr {[llength $optimistic] + [llength $missing] + [llength $unreadable]}]
    if {![llength $rows]} {
        lappend lines "FAIL: no figure compared at the $corner corner"
        set failures 1
    } elseif {$failures} {
        lappend lines "FAIL: [llength $optimistic] optimistic, [llength $missing] missing and [llength $unreadable] unreadable of [llength $rows] figures at the $corner corner"
    } else {
        lappend lines "PASS: [llength $rows] figures at the $corner corner, none optimistic by more than 1 ps"
    }
} message]} {
    fail $message
}
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
exit [expr {$failures ? 1 : 0}]
