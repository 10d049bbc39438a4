# Port arcs of karoo_fde as a timing model states them, in ps and fF

# Each row is {kind port clock transition load value}. The transition is the
# port's own, rise or fall, and the load is the output port's, or "-".
# Setup and hold are check values at the port against the block's clock pin,
# the way write_timing_model forms them: the data delay from the port, less
# the capture clock's latency, plus the register's check time, or the other
# way round for hold. Recovery counts as setup and removal as hold. An output
# gives its latest and earliest arrival after the clock edge at the clock
# pin, and a clock its latest and earliest arrival at the registers.

proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend ports [get_full_name $source] }
    }
    return $ports
}

# launch edge from the path's tag, which reads "index scene transition clock edge ..."
proc launch_edge {path} {
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> clock edge]} {
        error "no launch clock in path tag '[$path tag]'"
    }
    return [list $clock [dict get {^ rise v fall} $edge]]
}

proc keep_worst {rows_name key value worst} {
    upvar $rows_name rows
    if {![dict exists $rows $key] || [tcl::mathfunc::$worst $value [dict get $rows $key]] == $value} {
        dict set rows $key $value
    }
}

# Every endpoint of the port comes back, and we keep the largest figure.
# CRPR, which credits the port's reference clock path against each
# endpoint's clock, plays no part in the figure.
proc input_arcs {} {
    set rows {}
    set clock_ports [clock_ports]
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach rf {rise fall} {
            foreach side {max min} {
                foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side \
                                      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
                    set role [$path_end check_role]
                    set clock [$path_end target_clk]
                    if {[$path_end is_output_delay]} {
                        error "$name reaches output [get_full_name [$path_end pin]], an arc that the model rows do not hold"
                    }
                    if {$role ni {setup recovery hold removal} || $clock eq "NULL" || $clock eq ""} {
                        error "$name reaches [get_full_name [$path_end pin]] with a $role end that the model rows do not hold"
                    }
                    if {[[$path_end target_clk_edge] transition] ne "^"} {
                        error "$name is checked on a falling edge of [get_name $clock] at [get_full_name [$path_end pin]]"
                    }
                    set kind [dict get {setup setup recovery setup hold hold removal hold} $role]
                    set start [get_property [lindex [get_property $path_end points] 0] arrival]
                    set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $start}]
                    set latency [sta::time_sta_ui [$path_end target_clk_delay]]
                    set margin [sta::time_sta_ui [$path_end margin]]
                    if {$kind eq "setup"} {
                        set value [expr {$data - $latency + $margin}]
                    } else {
                        set value [expr {$latency - $data + $margin}]
                    }
                    keep_worst rows [list $kind $name [get_name $clock] $rf -] $value max
                }
            }
        }
    }
    return $rows
}

# With CRPR off, every path from one clock to an output meets the same
# required time, so the worst path to each output is its latest (or
# earliest) arrival.
proc output_arcs {load} {
    set rows {}
    set crpr $::sta_crpr_enabled
    set ::sta_crpr_enabled 0
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set rise_time [sta::time_sta_ui [lindex [$clock waveform] 0]]
        foreach rf {rise fall} {
            foreach {side kind worst} {max late max min early min} {
                foreach path_end [find_timing_paths -from $clock -${rf}_to [all_outputs] -path_delay $side \
                                      -group_path_count 1000000 -endpoint_path_count 1] {
                    set name [get_full_name [$path_end pin]]
                    lassign [launch_edge [$path_end path]] launch_clock edge
                    if {$launch_clock ne $clock_name || $edge ne "rise"} {
                        error "$name is launched by the $edge edge of $launch_clock, which the model rows do not hold"
                    }
                    set value [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $rise_time}]
                    keep_worst rows [list $kind $name $clock_name $rf $load] $value $worst
                }
            }
        }
    }
    set ::sta_crpr_enabled $crpr
    return $rows
}

# the output ports' slews, for the model's transition tables
proc output_slews {load} {
    set rows {}
    foreach port [all_outputs] {
        foreach rf {rise fall} {
            dict set rows [list "late slew" [get_full_name $port] - $rf $load] [get_property $port slew_max_$rf]
            dict set rows [list "early slew" [get_full_name $port] - $rf $load] [get_property $port slew_min_$rf]
        }
    }
    return $rows
}

# clock arrival at the registers, rising and falling, from the clock's edge
proc latency_arcs {} {
    set rows {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        foreach rf {rise fall} time [$clock waveform] {
            set time [sta::time_sta_ui $time]
            set early {}
            set late {}
            foreach pin [all_registers -clock_pins -rise_clock $name] {
                set min [get_property $pin arrival_min_$rf]
                set max [get_property $pin arrival_max_$rf]
                # An unclocked pin reads -inf, which Tcl takes for a number
                if {![string is double -strict $max] || abs($max) > 1e6} continue
                lappend early [expr {$min - $time}]
                lappend late [expr {$max - $time}]
            }
            if {![llength $late]} { error "$name reaches no register" }
            dict set rows [list "latency early" $port $name $rf -] [tcl::mathfunc::min {*}$early]
            dict set rows [list "latency late" $port $name $rf -] [tcl::mathfunc::max {*}$late]
        }
    }
    return $rows
}

proc write_arcs {rows file} {
    set channel [open $file w]
    dict for {key value} $rows { puts $channel [join [list {*}$key [format %.4f $value]] \t] }
    close $channel
}

# a plain decimal figure, which leaves out nan and inf
proc is_figure {text} {
    return [regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $text]
}

proc read_arcs {file} {
    set rows {}
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![is_figure [lindex $fields 5]]} {
            close $channel
            error "$file: unreadable line '$line'"
        }
        dict set rows [lrange $fields 0 4] [lindex $fields 5]
    }
    close $channel
    if {![dict size $rows]} { error "$file holds no arcs" }
    return $rows
}
