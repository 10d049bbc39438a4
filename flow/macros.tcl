# Macro placement from the data flow
#
# Every macro sits on the north or south core edge, with its pin edge
# upright (R0 or MY) and an 8 um channel on the pin side for its registers
# and hold buffers. Positions count from the core's west edge and are the
# plan's, for its core of 191 um, stretched to the core's width.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set stretch [expr {[$core dx] / double($dbu) / 191.0}]
set channel 8.0

# Instances of one macro under a unit, in name order
proc find_macro {pattern master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

proc macro_width {name} {
    set inst [[ord::get_db_block] findInst $name]
    return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {name} {
    set inst [[ord::get_db_block] findInst $name]
    return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The macros' pins are 24 nm M4 stubs on a 48 nm pitch. With -exact the
# placer keeps our y, and a pin between two M4 tracks has no access point
# (DRT-0419, then DRT-0255 in detailed routing). We move each macro by less
# than one pitch, into the core, so that its pins lie on the tracks.
proc on_track {name y up} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
    set offset [lindex $tracks 0]
    set pitch [expr {[lindex $tracks 1] - $offset}]
    set master [[$block findInst $name] getMaster]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} {
            set box [$mterm getBBox]
            break
        }
    }
    set pin [expr {([$box yMin] + [$box yMax]) / 2}]
    set bottom [expr {round($y * $dbu)}]
    set off [expr {($bottom + $pin - $offset) % $pitch}]
    if {$off != 0} {
        set bottom [expr {$up ? $bottom + $pitch - $off : $bottom - $off}]
    }
    return [expr {$bottom / double($dbu)}]
}

# A row of macros along one core edge, from x (core coordinates) eastwards.
# R0 puts the pins and the channel west of each macro, MY east of it.
proc place_row {names x edge orientation} {
    global channel core_left core_bottom core_top
    foreach name $names {
        if {$orientation eq "R0"} {
            set x [expr {$x + $channel}]
        }
        set y [expr {$edge eq "north" ? $core_top - [macro_height $name] : $core_bottom}]
        set y [on_track $name $y [expr {$edge eq "south"}]]
        place_macro -macro_name $name -location [list [expr {$core_left + $x}] $y] -orientation $orientation -exact
        [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
        puts [format "Macro %-40s %-20s x %7.2f  %s edge  %s" $name \
            [[[[ord::get_db_block] findInst $name] getMaster] getName] $x $edge $orientation]
        set x [expr {$x + [macro_width $name]}]
        if {$orientation eq "MY"} {
            set x [expr {$x + $channel}]
        }
    }
    return $x
}

proc require {names count what} {
    if {[llength $names] != $count} {
        error "expected $count $what, found [llength $names]: $names"
    }
    return $names
}

# forward transform: delays 128, 64 and 32 from west to east, on the north
# edge at x 2 to 49, pins west towards the preceding stage
set forward {}
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46} {
    lappend forward {*}[require [find_macro u_fft.* $master] 1 "$master in u_fft"]
}
place_row $forward [expr {2.0 * $stretch}] north R0

# coefficient RAM on the north edge under the coef_ pins, read by the
# multiply from the west
set coefficients [require [find_macro u_coef_mult.* fakeram_256x64] 1 "coefficient RAM"]
place_row $coefficients [expr {62.0 * $stretch}] north R0

# inverse transform: delays 32, 64 and 128 from west to east, on the north
# edge at x 105 to 152
set inverse {}
foreach master {fakeregfile_32x46 fakeregfile_64x64 fakeregfile_128x64} {
    lappend inverse {*}[require [find_macro u_ifft.* $master] 1 "$master in u_ifft"]
}
place_row $inverse [expr {105.0 * $stretch}] north R0

# block buffers on the south edge at x 80 to 154. The western two face east
# towards the engines. The eastern one faces west, towards the buffer
# multiplexers and the inverse transform that writes it, and shares its
# channel with its neighbour.
set buffers [lsort [require [find_macro u_block_buffer.* fakeram_256x64] 3 "block buffers"]]
set x [place_row [lrange $buffers 0 1] [expr {80.0 * $stretch}] south MY]
place_row [lrange $buffers 2 2] $x south R0

set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            error "macro [$inst getName] has no place in the floorplan"
        }
        incr placed
    }
}
puts "Macros placed: $placed"
