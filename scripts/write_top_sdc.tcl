# SDC of one mode for the top, resolved on the routed netlist

# the check's procs and its list of SDC commands
set ::top_sdc_check_library 1
source [file join [file dirname [file normalize [info script]]] check_top_sdc.tcl]

namespace eval ::top_sdc {
    variable sdc_commands $::top_sdc_check::sdc_commands
    variable corners {slow typical fast}
}

# SDC calls from the flow's file, with their line and the values of the
# variables that they use
proc ::top_sdc::record {real args} {
    variable calls
    variable source_file
    set frame [info frame -1]
    if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] eq $source_file} {
        set values {}
        foreach {whole expand name} [regexp -all -inline {(\{\*\})?\$(\w+)} [dict get $frame cmd]] {
            dict set values $name [uplevel 1 [list set $name]]
        }
        lappend calls [list [dict get $frame line] [dict get $frame cmd] $values]
    }
    # sta_warn reads the caller's command as a list, so no {*} here
    uplevel 1 [linsert $args 0 $real]
}

proc ::top_sdc::source_recorded {sdc} {
    variable sdc_commands
    variable calls {}
    variable source_file [file normalize $sdc]
    foreach command $sdc_commands {
        rename ::$command ::top_sdc::real_$command
        interp alias {} ::$command {} ::top_sdc::record ::top_sdc::real_$command
    }
    try {
        uplevel #0 [list source $sdc]
    } finally {
        foreach command $sdc_commands {
            interp alias {} ::$command {}
            rename ::top_sdc::real_$command ::$command
        }
    }
}

proc ::top_sdc::is_object {word} {
    return [regexp {^_[0-9a-f]+_p_\w+$} $word]
}

# STA objects become the query that finds them by name
proc ::top_sdc::query {objects} {
    set kinds {Pin get_pins Port get_ports Clock get_clocks LibertyCell get_lib_cells Instance get_cells Net get_nets}
    set kind ""
    set names {}
    foreach object $objects {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] || ![dict exists $kinds $type]} {
            error "not an object: $object"
        }
        if {$kind ne "" && $kind ne $type} { error "objects of two kinds: $objects" }
        set kind $type
        if {$type eq "LibertyCell"} {
            set name */[$object name]
        } else {
            set name [get_full_name $object]
        }
        if {[regexp {[\s{}\\]} $name]} { error "name that plain SDC can't brace: $name" }
        if {$name ni $names} { lappend names $name }
    }
    return "\[[dict get $kinds $kind] {[join $names]}\]"
}

# A reference pin stays a token until the corners have been combined
proc ::top_sdc::render {text values} {
    foreach {whole expand name} [regexp -all -inline {(\{\*\})?\$(\w+)} $text] {
        set value [dict get $values $name]
        if {$expand ne ""} {
            set words {}
            set clock ""
            foreach word $value {
                if {[lindex $words end] eq "-clock"} { set clock $word }
                if {[lindex $words end] eq "-reference_pin"} {
                    lappend words "%reference $clock%"
                } elseif {[is_object $word]} {
                    lappend words [query [list $word]]
                } else {
                    lappend words [list $word]
                }
            }
            set rendered [join $words " "]
        } elseif {[llength $value] && [is_object [lindex $value 0]]} {
            set rendered [query $value]
        } else {
            set rendered [list $value]
        }
        set at [string first $whole $text]
        set text [string replace $text $at [expr {$at + [string length $whole] - 1}] $rendered]
    }
    return [string trim $text]
}

# one corner: the flow's SDC as sign-off reads it, the registers that could
# serve as reference, and the block's figures for the check
proc ::top_sdc::resolve {} {
    variable sdc_commands
    variable calls
    set mode $::env(TOP_SDC_MODE)
    set corner $::env(TOP_SDC_CORNER)
    set source_sdc $::env(TOP_SDC_SOURCE)
    set results $::env(TOP_SDC_RESULTS)
    set folder $::env(TOP_SDC_FOLDER)

    foreach lib $::env(TOP_SDC_LIBERTY) { read_liberty $lib }
    read_verilog $results/6_final.v
    link_design karoo_fde
    read_spef $results/6_final.spef

    set figures [::top_sdc_check::read_and_time $source_sdc block ::top_sdc::source_recorded]
    ::top_sdc_check::write_rows $folder/block_${mode}_$corner.tsv $figures

    set by_line {}
    foreach call $calls {
        lassign $call line text values
        dict lappend by_line $line [render $text $values]
        for {set extra 1} {$extra <= [regexp -all {\n} $text]} {incr extra} {
            dict set by_line [expr {$line + $extra}] {}
        }
    }

    set channel [open $source_sdc r]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel

    set rows [list [list title [lindex $lines 0]]]
    set number 1
    set references {}
    foreach line [lrange $lines 1 end] {
        incr number
        if {[dict exists $by_line $number]} {
            foreach command [dict get $by_line $number] { lappend rows [list line $command] }
        } elseif {[regexp {^\s*(#.*)?$} $line]} {
            lappend rows [list line [string trim $line]]
        } elseif {[regexp {^\s*set\s+(\w+)\s} $line -> name]} {
            set value [set ::$name]
            set at [lsearch $value -reference_pin]
            if {$at >= 0} {
                set clock [lindex $value [expr {[lsearch $value -clock] + 1}]]
                lappend rows [list line "%note $clock%"]
                dict set references $clock [lindex $value [expr {$at + 1}]]
            }
        } elseif {[regexp {^\s*(if\s|\}|source\s)} $line]} {
            # control flow and the helper, resolved above
        } elseif {[lindex [regexp -inline {^\s*(\w+)} $line] 1] in $sdc_commands} {
            puts "line $number not taken in this mode: $line"
        } else {
            error "$source_sdc line $number is neither SDC nor control flow: $line"
        }
    }

    # Every register on the clock's rising edge may stand in for the mean
    dict for {clock pin} $references {
        lappend rows [list reference $clock [get_full_name $pin] [format %.3f [mean_clock_arrival $clock]]]
        foreach register [concat [list $pin] [all_registers -clock_pins -rise_clock $clock]] {
            set early [get_property $register arrival_min_rise]
            set late [get_property $register arrival_max_rise]
            if {![string is double -strict $early] || ![string is double -strict $late]} continue
            lappend rows [list arrival $clock [get_full_name $register] $early $late]
        }
    }
    lappend rows [list commands [llength $calls]]
    ::top_sdc_check::write_rows $folder/resolve_${mode}_$corner.tsv $rows
}

# all corners: one reference register for each clock, and the file. With a
# corner named, that corner's own pick instead, which fits it alone; make
# views writes a file a corner, since no one register fits all three.
proc ::top_sdc::write {mode folder source_sdc results output {only ""}} {
    variable corners
    set body {}
    foreach corner $corners {
        set file $folder/resolve_${mode}_$corner.tsv
        set lines {}
        set channel [open $file r]
        while {[gets $channel row] >= 0} {
            set fields [split $row \t]
            switch -- [lindex $fields 0] {
                title { set title [lindex $fields 1] }
                line { lappend lines [lindex $fields 1] }
                reference {
                    lassign $fields - clock pin mean
                    dict set own $clock $corner $pin
                    dict set means $clock $corner $mean
                }
                arrival {
                    lassign $fields - clock pin early late
                    dict set arrivals $clock $pin $corner [list $early $late]
                }
                commands { set count [lindex $fields 1] }
                default { error "$file: unparsed line: $row" }
            }
        }
        close $channel
        if {$body ne "" && $lines ne $body} {
            error "the SDC resolves differently at the $corner corner beyond its reference pins"
        }
        set body $lines
    }

    # The register whose early and late arrival stay closest to those of each
    # corner's own pick, at all three corners at once
    set chosen {}
    set notes {}
    dict for {clock picks} $own {
        set best ""
        dict for {pin times} [dict get $arrivals $clock] {
            if {[dict size $times] != [llength $corners]} continue
            set cost 0.0
            foreach corner $corners {
                set pick [dict get $arrivals $clock [dict get $picks $corner] $corner]
                foreach here [dict get $times $corner] there $pick {
                    set cost [expr {max($cost, abs($here - $there))}]
                }
            }
            if {$only ne "" && $pin ne [dict get $picks $only]} continue
            if {$best eq "" || $cost < $best_cost || ($cost == $best_cost && $pin < $best)} {
                set best $pin
                set best_cost $cost
            }
        }
        if {$best eq ""} { error "no register of $clock is timed at every corner" }
        dict set chosen $clock $best
        set figures [lmap corner $corners { format "%s %.1f" $corner [dict get $means $clock $corner] }]
        if {$only eq ""} {
            dict set notes $clock [list \
                "# $clock counts from $best, the one register" \
                "# nearest the mean arrival at every corner ([join $figures {, }] ps)," \
                "# within [format %.2f $best_cost] ps of each corner's own nearest register"]
        } else {
            dict set notes $clock [list \
                "# $clock counts from $best, the register nearest" \
                "# the mean arrival at the $only corner ([format %.1f [dict get $means $clock $only]] ps), for that corner only"]
        }
    }

    regexp {^#\s*(.*?)\s*(\([^)]*\))?$} $title -> name units
    if {$only ne ""} { append name " at the $only corner" }
    set written [list \
        "# $name for the top $units, generated by scripts/write_top_sdc.tcl from $source_sdc on the final netlist and parasitics of the flow variant [file tail $results] (6_final.v, 6_final.spef). Do not edit." \
        "set_units -time ps -capacitance fF"]
    foreach line $body {
        if {[regexp {^%note (\S+)%$} $line -> clock]} {
            lappend written {*}[dict get $notes $clock]
            continue
        }
        while {[regexp {%reference (\S+)%} $line whole clock]} {
            set line [string map [list $whole "\[get_pins {[dict get $chosen $clock]}\]"] $line]
        }
        if {$line ne "" || [lindex $written end] ne ""} { lappend written $line }
    }

    set channel [open $output.partial w]
    puts $channel [join $written \n]
    close $channel
    file rename -force $output.partial $output
    puts "wrote $output: $count commands, reference [join [dict values $chosen] {, }]"
}

# sta resolves one corner; tclsh writes the file from all three
if {[namespace exists ::sta]} {
    ::top_sdc::resolve
} else {
    ::top_sdc::write {*}$argv
}
