# Timing models of the routed karoo_fde at one corner, latest and earliest

# One corner a session. With several loaded, the fast view gets the slow
# corner's clock-to-output and hides hold at the top.
set corner $::env(VIEWS_CORNER)
set kit_corner [dict get {slow WC typical TC fast BC} $corner]
source $::env(PLATFORM_TCL)
foreach lib [concat $::env(${kit_corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# functional mode as sign-off reads it
# The flow's environment leaves scan_en free for hold repair, and sign-off
# holds it at 0 in this mode, so we drop the flow's setting.
unset -nocomplain ::env(KAROO_SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

# flat arcs with the SDC's derates
source [file join [file dirname [info script]] port_arcs.tcl]
set arcs [input_arcs]
set arcs [dict merge $arcs [latency_arcs]]

# clock-to-output over the load
# The loads are the kit's load axis of the output buffers with the SDC's
# 10 fF, at which the block was closed and is compared, in place of
# 11.52 fF, and the midpoints between them. OpenSTA keeps each net's
# parasitics reduced with the load that it had at the first delay
# calculation, and set_load alone leaves them so, so we read the SPEF again
# after each load. The SDC's load comes last, which leaves the session as
# the SDC set it.
set loads {2.88 5.76 10 23.04 46.08 92.16 184.32}
set midpoints {}
foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] {
    lappend midpoints [format %g [expr {($low + $high) / 2.0}]]
}
foreach load [concat [lsearch -all -inline -not $loads 10] $midpoints 10] {
    set_load $load [all_outputs]
    read_spef $::env(VIEWS_SPEF)
    set arcs [dict merge $arcs [output_arcs $load] [output_slews $load]]
}

# OpenSTA interpolates linearly between the table's loads. Where flat
# timing bows away from that line, we move both ends of the segment by the
# gap at its midpoint, later for the late figures and earlier for the early.
set tables {}
dict for {key value} $arcs {
    lassign $key kind port clock rf load
    if {$load eq "-" || $load != 10} continue
    set later [expr {$kind in {late "late slew"}}]
    set points {}
    foreach load $loads { lappend points [dict get $arcs [list $kind $port $clock $rf $load]] }
    set shifts [lrepeat [llength $loads] 0.0]
    foreach midpoint $midpoints low [lrange $points 0 end-1] high [lrange $points 1 end] index [lrange [lsearch -all $loads *] 0 end-1] {
        set middle [dict get $arcs [list $kind $port $clock $rf $midpoint]]
        set gap [expr {$later ? $middle - ($low + $high) / 2.0 : ($low + $high) / 2.0 - $middle}]
        if {$gap <= 0} continue
        foreach end [list $index [expr {$index + 1}]] {
            lset shifts $end [expr {max([lindex $shifts $end], $gap)}]
        }
    }
    foreach load $loads point $points shift $shifts {
        dict set tables [list $kind $port $clock $rf $load] [expr {$later ? $point + $shift : $point - $shift}]
    }
}

file mkdir [file dirname $::env(VIEWS_ARCS)]
write_arcs $arcs $::env(VIEWS_ARCS)

# The model's ports and arcs come from write_timing_model, which leaves the
# derates out and gives only the late clock-to-output. Every figure in it is
# then replaced with the flat one, and the early model takes the earliest
# clock-to-output and the smallest slews. An output pin's capacitance
# becomes 0, since OpenSTA adds it to the load that the pin drives and the
# flat figures already hold the block's own net.
set raw $::env(VIEWS_LIBERTY).raw
write_timing_model -library_name karoo_fde_$corner -cell_name karoo_fde $raw

set clock_of {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { dict set clock_of [get_full_name $source] [get_name $clock] }
}

proc figures {key} {
    global arcs tables loads used
    lassign $key kind port clock rf load
    set values {}
    foreach load [expr {$load eq "-" ? "-" : $loads}] {
        set row [list $kind $port $clock $rf $load]
        if {![dict exists $arcs $row]} { error "the model has an arc with no flat figure: $row" }
        dict set used $row 1
        lappend values [format %.5f [expr {[dict exists $tables $row] ? [dict get $tables $row] : [dict get $arcs $row]}]]
    }
    return [join $values ,]
}

proc write_model {side library file header} {
    global raw loads clock_of used
    set used {}
    set input [open $raw r]
    set output [open $file w]
    puts $output $header
    set pin ""
    set table ""
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*library\s*\(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*lu_table_template\s*\(} $line]} {
            set table template
        } elseif {[regexp {^\s*variable_1\s*:\s*(\w+)} $line -> variable] && $variable ne "total_output_net_capacitance"} {
            error "table template on $variable"
        } elseif {[regexp {^\s*pin\s*\(\s*"([^"]+)"} $line -> pin]} {
            set direction ""
        } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        } elseif {[regexp {^(\s*)capacitance\s*:} $line -> indent] && $direction eq "output"} {
            set line "${indent}capacitance : 0.0;"
        } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
            set clock ""
            set type ""
            set sense ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
            set clock [dict get $clock_of $related]
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*timing_sense\s*:\s*(\w+)} $line -> sense]} {
        } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(} $line -> table]} {
        } elseif {[regexp {^(\s*)index_1\s*\(} $line -> indent]} {
            if {$table eq ""} { error "$file: index outside a table: $line" }
            set line "${indent}index_1(\"[join $loads {, }]\");"
        } elseif {[regexp {^(\s*)values\s*\(} $line -> indent]} {
            set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
            switch -- $type,$table {
                setup_rising,rise_constraint - setup_rising,fall_constraint {
                    set key [list setup $pin $clock $rf -]
                }
                hold_rising,rise_constraint - hold_rising,fall_constraint {
                    set key [list hold $pin $clock $rf -]
                }
                rising_edge,cell_rise - rising_edge,cell_fall {
                    set key [list $side $pin $clock $rf table]
                }
                rising_edge,rise_transition - rising_edge,fall_transition {
                    set key [list "$side slew" $pin - $rf table]
                }
                min_clock_tree_path,cell_rise - min_clock_tree_path,cell_fall {
                    set key [list "latency early" $pin [dict get $clock_of $pin] $rf -]
                }
                max_clock_tree_path,cell_rise - max_clock_tree_path,cell_fall {
                    set key [list "latency late" $pin [dict get $clock_of $pin] $rf -]
                }
                default {
                    error "$file: no flat figure for a $type $table table on $pin"
                }
            }
            if {[string match *clock_tree_path $type] && $sense ne "positive_unate"} {
                error "$file: $sense clock tree path on $pin"
            }
            set line "${indent}values(\"[figures $key]\");"
            set table ""
        }
        puts $output $line
    }
    close $input
    close $output

    # every flat arc of this side must have found its place
    global arcs midpoints
    set other [expr {$side eq "late" ? "early" : "late"}]
    dict for {row value} $arcs {
        if {[lindex $row 0] in [list $other "$other slew"] || [lindex $row 4] in $midpoints} continue
        if {![dict exists $used $row]} { error "$file: flat arc with no place in the model: $row" }
    }
}

set generator "generated by make views with scripts/write_liberty.tcl from flat timing with the SDC's derates; do not edit"
write_model late karoo_fde_$corner $::env(VIEWS_LIBERTY) \
    "/* karoo_fde at the $corner corner, latest arrivals, $generator */"
write_model early karoo_fde_${corner}_early $::env(VIEWS_LIBERTY_EARLY) \
    "/* karoo_fde at the $corner corner, earliest arrivals for read_liberty -min, $generator */"
file delete $raw
