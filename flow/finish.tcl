set corners {SS FF}
set design_db $::env(PNR_DIR)/5_3_eco.odb
source flow/setup.tcl
source flow/summary.tcl
set_thread_count $::env(PNR_THREADS)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
file mkdir $reports

# fill
# every gap in the rows takes a filler of its neighbours' threshold, which holds only the
# rails, so no routed wire is disturbed; decoupling cells would need room from the wires
# and are left out
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
drt::check_drc -output_file $reports/6_final_drc.rpt
set file [open $reports/6_final_drc.rpt]
set faults [regexp -all {violation type} [read $file]]
close $file

# the output buffers, locked beside their pins since placement, are placed cells again
set port_buffers 0
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
      incr port_buffers
    }
  }
}
puts "output buffers unlocked: $port_buffers"

# final database, DEF and netlist, written before extraction, which may drop the
# router's patches from the session
write_db $::env(PNR_DIR)/final.odb
write_def $::env(PNR_DIR)/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(PNR_DIR)/final.v

# routed timing, extracted; nets at routing faults are extracted as they stand, and the
# faults stand in the summary
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
write_spef $::env(PNR_DIR)/final.spef
# the timer sees an extraction only through its SPEF
read_spef $::env(PNR_DIR)/final.spef
set summary [open $reports/6_final_summary.txt w]
puts $summary "final, extracted"
puts $summary "routing faults: $faults"
clock_summary $summary
timing_summary $summary
cell_summary $summary
close $summary
report_design_area >> $reports/6_final_summary.txt
set file [open $reports/6_final_summary.txt]
puts [read $file]
close $file
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/6_final_hold.rpt
report_clock_skew > $reports/6_final_skew.rpt
