# The top's SDC against the block's own, by mode and corner

namespace eval ::top_sdc_check {
    # ps, on the worst slacks and on each port's. The top's file names one
    # register for the mean arrival at all three corners, so a port path may
    # move by its distance from each corner's own pick, 0.83 ps at most on
    # release 1.0.
    variable tolerance 1.0
    variable sdc_commands {
        create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
        set_propagated_clock set_clock_groups set_clock_sense set_case_analysis set_driving_cell set_load
        set_input_transition set_timing_derate set_input_delay set_output_delay set_max_delay set_min_delay
        set_false_path set_multicycle_path set_disable_timing set_max_transition set_max_capacitance
        set_max_fanout group_path set_logic_zero set_logic_one set_units
    }
    variable queries {
        get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
        all_inputs all_outputs all_clocks all_registers
    }
}

# Plain SDC: each command must run in an interpreter that knows only SDC
# commands and queries, where a variable, proc, expression, source or
# environment lookup fails
proc ::top_sdc_check::lint {file} {
    variable sdc_commands
    variable queries
    set child [interp create -safe]
    foreach command [$child eval {info commands}] { interp hide $child $command }
    foreach command [concat $sdc_commands $queries] { interp alias $child $command {} ::top_sdc_check::stub }
    set problems {}
    set channel [open $file r]
    set text ""
    set first 0
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {$text eq ""} { set first $number }
        append text $line \n
        if {![info complete $text] || [string index $line end] eq "\\"} continue
        if {[catch {$child invokehidden -global eval $text} message]} {
            lappend problems "line $first: $message"
        }
        set text ""
    }
    close $channel
    if {$text ne ""} { lappend problems "line $first: incomplete command" }
    interp delete $child
    return $problems
}

proc ::top_sdc_check::stub {args} { return query }

proc ::top_sdc_check::matched {command code result operation} {
    variable unmatched
    if {$code == 0 && [llength $result] == 0} { lappend unmatched $command }
}

proc ::top_sdc_check::ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

# One SDC on the loaded corner: what reading it said, the worst slacks, each
# port's slacks and check_setup. The block's SDC gets the settings that
# sign-off gives it. The top's gets the flow's environment and no tree flag,
# so that a file still leaning on either shows it.
proc ::top_sdc_check::read_and_time {sdc side reader} {
    variable queries
    variable unmatched {}
    set rows [list [list sdc [file normalize $sdc]]]
    if {$side eq "block"} {
        unset -nocomplain ::env(KAROO_SCAN_EN_FREE)
        set ::clock_tree_built 1
    } else {
        set ::env(KAROO_SCAN_EN_FREE) 1
        unset -nocomplain ::clock_tree_built
        foreach problem [lint $sdc] { lappend rows [list lint $problem] }
    }

    foreach query $queries { trace add execution $query leave ::top_sdc_check::matched }
    sta::redirect_string_begin
    set failed [catch {$reader $sdc} message]
    foreach query $queries { trace remove execution $query leave ::top_sdc_check::matched }
    if {$failed} { lappend rows [list error $message] }
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set ports {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        lappend ports $name [get_property $port slack_max] [get_property $port slack_min]
    }
    set messages [sta::redirect_string_end]
    foreach line [split $messages \n] {
        if {[regexp {^(Warning|Error)} $line]} { lappend rows [list warning $line] }
    }
    foreach command $unmatched { lappend rows [list unmatched $command] }

    sta::redirect_string_begin
    check_setup
    foreach line [split [sta::redirect_string_end] \n] {
        if {[string trim $line] ne ""} { lappend rows [list check_setup [string trim $line]] }
    }

    lappend rows [list setup all [ps $setup]] [list hold all [ps $hold]]
    foreach {name late early} $ports {
        lappend rows [list setup $name $late] [list hold $name $early]
    }
    return $rows
}

proc ::top_sdc_check::write_rows {file rows} {
    set channel [open $file.partial w]
    foreach row $rows { puts $channel [join [lmap word $row { string map {\t { } \n { }} $word }] \t] }
    close $channel
    file rename -force $file.partial $file
}

proc ::top_sdc_check::measure {} {
    set mode $::env(TOP_SDC_MODE)
    set corner $::env(TOP_SDC_CORNER)
    set results $::env(TOP_SDC_RESULTS)
    set started [clock seconds]
    foreach lib $::env(TOP_SDC_LIBERTY) { read_liberty $lib }
    read_verilog $results/6_final.v
    link_design karoo_fde
    read_spef $results/6_final.spef
    set rows [read_and_time $::env(TOP_SDC_FILE) top read_sdc]
    lappend rows [list seconds [expr {[clock seconds] - $started}]]
    write_rows $::env(TOP_SDC_FOLDER)/top_${mode}_$corner.tsv $rows
}

# A slack as a number, or INF where nothing constrains the port
proc ::top_sdc_check::slack {value} {
    if {[string is double -strict $value] && abs($value) < 1e9} { return $value }
    return INF
}

proc ::top_sdc_check::load {file} {
    set figures {setup {} hold {} lint {} warning {} unmatched {} error {} check_setup {} seconds 0 sdc ""}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        set kind [lindex $fields 0]
        switch -- $kind {
            setup - hold { dict set figures $kind [lindex $fields 1] [slack [lindex $fields 2]] }
            seconds - sdc { dict set figures $kind [lindex $fields 1] }
            lint - warning - unmatched - error - check_setup { dict lappend figures $kind [lindex $fields 1] }
            default { error "$file: unparsed line: $line" }
        }
    }
    close $channel
    return $figures
}

# top less block, or why there is no number
proc ::top_sdc_check::difference {block top} {
    if {$block eq "INF" && $top eq "INF"} { return 0.0 }
    if {$block eq "INF" || $top eq "INF"} { return "constrained on one side only" }
    return [expr {$top - $block}]
}

proc ::top_sdc_check::table {block_folder top_folder modes corners {tolerance ""}} {
    if {$tolerance eq ""} { set tolerance $::top_sdc_check::tolerance }
    set failures {}
    set format "%-6s %-8s | %9s %9s %7s | %9s %9s %7s | %7s %-22s | %8s %9s %4s"
    set lines [list \
        [format $format "" "" "setup" "" "" "hold" "" "" "ports" "" "reading" "" ""] \
        [format $format mode corner block top diff block top diff diff at warnings unmatched lint]]
    foreach mode $modes {
        foreach corner $corners {
            set files [list $block_folder/block_${mode}_$corner.tsv $top_folder/top_${mode}_$corner.tsv]
            set missing {}
            foreach file $files { if {![file exists $file]} { lappend missing $file } }
            if {[llength $missing]} {
                lappend failures "$mode $corner: no figures in [join $missing {, }]"
                lappend lines [format "%-6s %-8s | %s" $mode $corner "not run"]
                continue
            }
            lassign [lmap file $files { load $file }] block top

            foreach side {block top} {
                foreach kind {error lint warning unmatched} {
                    foreach item [dict get [set $side] $kind] { lappend failures "$mode $corner $side $kind: $item" }
                }
            }
            if {[dict get $block check_setup] ne [dict get $top check_setup]} {
                lappend failures "$mode $corner: check_setup gives [list [dict get $block check_setup]] on the block's SDC, [list [dict get $top check_setup]] on the top's"
            }

            set columns {}
            foreach check {setup hold} {
                set before [dict get $block $check all]
                set after [dict get $top $check all]
                set change [difference $before $after]
                if {![string is double $change] || abs($change) > $tolerance} {
                    lappend failures "$mode $corner: worst $check slack $before ps on the block's SDC, $after ps on the top's"
                }
                if {[string is double $change]} { set change [format %.3f $change] } else { set change n/a }
                lappend columns [format %.3f $before] [format %.3f $after] $change
            }

            set worst 0.0
            set where "-"
            set over 0
            foreach check {setup hold} {
                set names [lsort -unique [concat [dict keys [dict get $block $check]] [dict keys [dict get $top $check]]]]
                foreach name $names {
                    if {$name eq "all"} continue
                    if {![dict exists $block $check $name] || ![dict exists $top $check $name]} {
                        lappend failures "$mode $corner: port $name timed on one side only"
                        continue
                    }
                    set change [difference [dict get $block $check $name] [dict get $top $check $name]]
                    if {![string is double $change]} {
                        lappend failures "$mode $corner: $check at $name $change"
                        continue
                    }
                    if {abs($change) > $tolerance} { incr over }
                    if {abs($change) > abs($worst)} {
                        set worst $change
                        set where "$check $name"
                    }
                }
            }
            if {$over} {
                lappend failures "$mode $corner: $over port slacks differ by more than $tolerance ps, at most [format %.3f $worst] ps ($where)"
            }
            set counts [list [llength [dict get $top warning]] [llength [dict get $top unmatched]] \
                [expr {[llength [dict get $top lint]] + [llength [dict get $top error]]}]]
            lappend lines [format $format $mode $corner {*}$columns [format %.3f $worst] $where {*}$counts]
        }
    }
    puts "The top's SDC against the block's own, on the routed netlist (slack in ps)"
    puts ""
    puts [join $lines \n]
    puts ""
    puts "Block's figures: [file normalize $block_folder]"
    puts "Top's figures: [file normalize $top_folder]"
    puts "Differences are top less block, with a tolerance of $tolerance ps. Ports: the largest difference"
    puts "of one port's worst setup or hold slack, clock ports aside."
    puts ""
    if {[llength $failures]} {
        foreach failure $failures { puts "FAIL $failure" }
        puts "FAIL [llength $failures] differences or problems"
        return 1
    }
    puts "PASS"
    return 0
}

# write_top_sdc.tcl takes the procs only; sta times one corner, tclsh prints the table
if {[info exists ::top_sdc_check_library]} return
if {[namespace exists ::sta]} {
    ::top_sdc_check::measure
} else {
    exit [::top_sdc_check::table {*}$argv]
}
