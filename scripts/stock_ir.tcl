# The flow's own static drop analysis of the final database, and where its worst point lies

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(KAROO_FLOW_DIR)/supply_rc.tcl
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# power as the flow's final report sees it: the slow corner, OpenSTA's
# default activity and the macros' own Liberty power
report_power -corner slow

set block [ord::get_db_block]
set folder $::env(STOCK_IR_OUT)
file mkdir $folder
foreach source_type {BUMPS STRAPS} {
  foreach {net supply} {VDD 0.63 VSS 0.0} {
    set_pdnsim_net_voltage -net $net -voltage $supply
    set file $folder/${net}_[string tolower $source_type].csv
    analyze_power_grid -net $net -corner slow -source_type $source_type -voltage_file $file

    # worst node of the voltage file
    set channel [open $file r]
    gets $channel
    set worst {}
    while {[gets $channel line] >= 0} {
      lassign [split $line ,] inst terminal layer x y volts
      set drop [expr {abs($volts - $supply)}]
      if {$worst eq {} || $drop > [lindex $worst 0]} {
        set worst [list $drop $inst $layer $x $y]
      }
    }
    close $channel
    lassign $worst drop inst layer x y
    set master [[[$block findInst $inst] getMaster] getName]
    puts [format "STOCK_IR %s %s worst %.1f mV (%.2f%%) at %s (%s) on %s, (%.2f, %.2f) um" $net $source_type \
      [expr {$drop * 1000}] [expr {$drop / 0.63 * 100}] $inst $master $layer $x $y]
  }
}
