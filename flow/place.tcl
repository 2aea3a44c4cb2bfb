set design_db $::env(PNR_DIR)/2_pdn.odb
source flow/setup.tcl
set_thread_count $::env(PNR_THREADS)

# the run stops on a constraint that names nothing in the design
with_output_to_variable sdc_messages {read_sdc $::env(PNR_SDC)}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "the constraints name objects that the design does not have"
}

set reports $::env(PNR_DIR)/reports
file mkdir $reports

# signals on M2 to M7, clocks from M4
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# first placement, then scan chains by location
global_placement -timing_driven -density 0.60
source flow/scan_stitch.tcl

# the chains and the scan enable add nets, so placement goes on from the first result
global_placement -timing_driven -incremental -density 0.60

# spare cells, before the first repair and legalization
source flow/spares.tcl

# sign-off wants a buffer at every port that switches
buffer_ports

# repair must leave each port's buffer as the only cell on its net: the tree stage's setup
# repair had once moved two of the reset synchronizer's loads from the buffer onto rst_n
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  set cells [$net getITerms]
  if {[llength $cells] == 1 && [string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design

detailed_placement
check_placement

# each output's buffer stays where placement put it, beside its pin: the tree stage's repair
# moved output buffers up to 17 um inland (route-06), and the timing models leave the wire from
# an output's buffer to its pin out of the clock-to-output arc. A locked cell is neither moved
# nor sized by repair. Input buffers stay free, so that hold repair may still turn them into
# delay cells (locking them too kept 478 SLVT buffers at the inputs in route-07); the final
# stage sets the output buffers PLACED again
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set cells [$net getITerms]
  if {[llength $cells] == 1 && [string match BUF* [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    [[lindex $cells 0] getInst] setPlacementStatus LOCKED
    incr port_buffers
  }
}
puts "output buffers locked beside their pins: $port_buffers"

# new cells join the supplies, and the run stops on an open supply or an untimed endpoint
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -dont_require_terminals
}
# the verbose report lists each unconstrained pin under its count line. A spare flop's tied data pin may stand
# there, so the count must equal the spare pins taken out, and nothing else may be left.
with_output_to_variable gaps {check_setup -verbose -unconstrained_endpoints -no_clock -loops}
set spare_pattern {^\s*spare_\S+/(D|SI|SE)\s*$}
set spare_ends [regexp -all -line $spare_pattern $gaps]
set gaps [regsub -all -line "$spare_pattern\n?" $gaps {}]
puts "unconstrained spare flop pins left out of the check: $spare_ends"
set count_line {^\s*Warning: There (?:is|are) (\d+) unconstrained endpoints?\.?\s*$}
if {[regexp -line $count_line $gaps -> count] && $count == $spare_ends} {
  set gaps [regsub -line "$count_line\n?" $gaps {}]
}
if {[string trim $gaps] ne ""} {
  puts $gaps
  error "placement leaves untimed endpoints, unclocked registers or loops"
}
estimate_parasitics -placement

# placement-stage timing at the slow corner
proc group_summary {label group args} {
  set failing [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0 {*}$args]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 1 {*}$args]
  if {$worst eq {}} {
    return "$label: no paths"
  }
  return [format "%s: wns %.1f ps, tns %.1f ps over %d endpoints, worst %s -> %s" $label \
    [get_property $worst slack] $tns [llength $failing] \
    [get_full_name [get_property $worst startpoint]] [get_full_name [get_property $worst endpoint]]]
}

# the flow constraints time test_mode and scan_en like index inputs, so the functional
# view leaves them out as startpoints
set functional_starts [all_registers -clock_pins]
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni {test_mode scan_en}} {
    lappend functional_starts $port
  }
}

set summary [open $reports/3_place_summary.txt w]
puts $summary "corner: $corner"
foreach group [sta::path_group_names] {
  if {$group ni {asynchronous {gated clock} unconstrained}} {
    puts $summary [group_summary $group $group]
    puts $summary [group_summary "$group, functional starts" $group -from $functional_starts]
  }
}
puts $summary "instances: [llength [[ord::get_db_block] getInsts]]"
close $summary
report_wns >> $reports/3_place_summary.txt
report_tns >> $reports/3_place_summary.txt
report_tns -min >> $reports/3_place_summary.txt
report_wns -min >> $reports/3_place_summary.txt
report_design_area >> $reports/3_place_summary.txt
set file [open $reports/3_place_summary.txt]
puts [read $file]
close $file

report_checks -path_delay max -group_path_count 20 -format end > $reports/3_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay max -from $functional_starts -group_path_count 30 -format end > $reports/3_place_functional_ends.rpt
report_checks -path_delay max -from $functional_starts -path_group clk -group_path_count 5 -fields {fanout cap slew} \
  -digits 1 > $reports/3_place_functional_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_failing_paths -format tsv -max_count 500 -file $reports/3_place_failing.tsv

write_db $::env(PNR_DIR)/3_place.odb
write_def $::env(PNR_DIR)/3_place.def

# congestion estimate, with routes that are not saved
check_routability -report_file $reports/3_place_congestion.rpt
global_route -allow_congestion -verbose
