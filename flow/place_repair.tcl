# Setup repair on the global placement, before legalization
#
# The flow repairs setup only after the clock tree. A handful of engine
# compare paths miss by up to 70 ps at placement on weak drivers, and
# sizing them here lets the tree start from a met design.
source $::env(PLATFORM_DIR)/setRC.tcl

# The don't-use list lives in the session, not the database, so the repair
# needs it again to keep off SLVT flops
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -setup_margin 20
