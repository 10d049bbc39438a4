# Pin sides by interface
#
# Regions are die coordinates in um, with the plan's x positions stretched
# to the core's width as for the macros. The pin placer orders the pins
# inside each region after global placement.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]
set middle [expr {$die_height / 2.0}]
set stretch [expr {[$core dx] / double($dbu) / 191.0}]

# Port names with a prefix
proc ports_like {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    if {![llength $names]} {
        error "no port matches $pattern"
    }
    return $names
}

proc span {from to} {
    return [format "%.3f-%.3f" $from $to]
}

# samples, centered on the west edge
set_io_pin_constraint -pin_names [ports_like smp_*] \
    -region left:[span [expr {$middle - 12}] [expr {$middle + 12}]]

# coefficient port, north edge above the coefficient RAM and its channel
set_io_pin_constraint -pin_names [ports_like coef_*] \
    -region top:[span [expr {$core_left + 62 * $stretch}] [expr {$core_left + 62 * $stretch + 24.7}]]

# soft symbols, east edge: lane 0 in the north half, lane 1 in the south half
set_io_pin_constraint -pin_names [ports_like sym0_*] \
    -region right:[span [expr {$middle + 15}] [expr {$middle + 45}]]
set_io_pin_constraint -pin_names [ports_like sym1_*] \
    -region right:[span [expr {$middle - 45}] [expr {$middle - 15}]]

# south edge, west of the block buffers: the clock at the plan's x 65,
# the core reset beside it, then the ring and the scan ports
set clock_x [expr {$core_left + 65 * $stretch}]
set track [expr {0.012 + round(($clock_x - 0.012) / 0.048) * 0.048}]
place_pin -pin_name clk -layer M5 -location [list $track 0] -pin_size {0.024 0.192} -force_to_die_boundary
set_io_pin_constraint -pin_names [ports_like rst_n] \
    -region bottom:[span [expr {$clock_x + 1}] [expr {$clock_x + 5}]]
set_io_pin_constraint -pin_names [ports_like ring_*] \
    -region bottom:[span [expr {$clock_x - 10}] [expr {$clock_x - 1}]]
set_io_pin_constraint -pin_names [ports_like scan_*] \
    -region bottom:[span [expr {$core_left + 20 * $stretch}] [expr {$clock_x - 11}]]
