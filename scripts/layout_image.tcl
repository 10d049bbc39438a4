# Picture of the placed design, without the supply grid
#
# Runs in the flow's environment (make layout-image); LAYOUT_ODB and
# LAYOUT_IMAGE name another database or picture, and LAYOUT_PIXELS its width.

set odb_file [expr {[info exists ::env(LAYOUT_ODB)] ? $::env(LAYOUT_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
set image [expr {[info exists ::env(LAYOUT_IMAGE)] ? $::env(LAYOUT_IMAGE) : "$::env(REPORTS_DIR)/3_place.png"}]
read_db $odb_file

# about 1,200 pixels across, or LAYOUT_PIXELS
set pixels [expr {[info exists ::env(LAYOUT_PIXELS)] ? $::env(LAYOUT_PIXELS) : 1200}]
set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
save_image -resolution [expr {$width / double($pixels)}] \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Misc/Scale bar} true} $image
puts "Layout picture: $image"
