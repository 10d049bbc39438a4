# Scan flops: each DFFHQN becomes its SDFH twin, with SE on scan_en
#
# The reset synchronizers' DFFASRHQNx1 cells have no twin and stay out of
# the chains. SI stays open until the chains are stitched after placement.
# odb's swapMaster wants equal pin lists, so each flop is made anew under
# its own name and takes over the nets of the old one.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set replaced 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        lappend kept "[$inst getName] ([$master getName])"
        continue
    }
    # SLVT flops are off the approved list, so such a flop takes the LVT twin
    if {$flavour eq "SL"} {
        set flavour L
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }

    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr replaced
}

puts "Scan replacement: $replaced flops now SDFH, [llength $kept] sequential cells kept"
foreach entry $kept {
    puts "  kept $entry"
}
