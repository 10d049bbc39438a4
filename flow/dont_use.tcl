# The floorplan stage repairs timing before any stage sets the don't-use
# list, so we set it here and keep that repair on the approved cells
set_dont_use $::env(DONT_USE_CELLS)
