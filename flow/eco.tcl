set corners {SS FF}
set design_db $::env(PNR_DIR)/5_2_route.odb
source flow/setup.tcl
source flow/summary.tcl
set_thread_count $::env(PNR_THREADS)
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M5-M7

# parasitics of the routed database: the router's own extraction, or sign-off's per
# corner when ECO_SPEF_DIR names its folder
set spef_dir {}
if {[info exists ::env(ECO_SPEF_DIR)]} {
  set spef_dir $::env(ECO_SPEF_DIR)
}
if {$spef_dir ne {}} {
  foreach lib_corner $corners {
    read_spef -corner $lib_corner $spef_dir/$lib_corner.spef
  }
} else {
  read_spef $::env(PNR_DIR)/5_2_route.spef
}

set summary [open $reports/5_3_eco_summary.txt w]
puts $summary "routed, before the ECO (parasitics from [expr {$spef_dir eq {} ? {the routed database} : $spef_dir}])"
timing_summary $summary

# margins from the router's extraction against sign-off's on the twenty worst paths of each
# (make correlation on release 1.4's layout): sign-off read setup 3.3 to 14.6 ps better and
# hold up to 1.9 ps worse (at index input ports and the line buffer macros' write data), so
# setup is held to 37 ps for the goal of 40 and hold to 8 ps for the goal of 5
set setup_margin 37.0
set hold_margin 8.0
set missed [dict create max 0 min 0]
foreach side {max min} {
  set floor [expr {$side eq "max" ? $setup_margin : $hold_margin}]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    if {[get_property $path slack] < $floor} {
      dict incr missed $side
    }
  }
}

if {[dict get $missed max] + [dict get $missed min] == 0} {
  puts $summary "nothing to repair: the routed database is kept as it is"
} else {
  # every cell as it stands, so that the wires of new, moved and resized cells can be
  # taken off and routed again
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  unset_dont_use {HB*xp67_ASAP7*}
  global_route -start_incremental
  set sides [expr {[dict get $missed max] > 0 ? {} : {-hold}}]
  repair_timing {*}$sides -setup_margin $setup_margin -hold_margin $hold_margin -hold_missed_only -few_cells
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $summary "nets routed again: [dict size $touched]"
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
  global_connect
  estimate_parasitics -global_routing
  puts $summary "after the ECO, new nets estimated"
  timing_summary $summary
}

# routing faults
# the nets at each fault the router left lose their wires and are routed again, for a
# few rounds, since a fresh route around a knot usually opens it
proc fault_nets {report} {
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  return [lsort -unique $nets]
}

for {set round 1} {$round <= 4} {incr round} {
  drt::check_drc -output_file $reports/5_3_eco_faults_$round.rpt
  set nets [fault_nets $reports/5_3_eco_faults_$round.rpt]
  puts $summary "routing faults, round $round: [llength $nets] signal nets at faults"
  if {[llength $nets] == 0} {
    break
  }
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
drt::check_drc -output_file $reports/5_3_eco_faults.rpt
set file [open $reports/5_3_eco_faults.rpt]
puts $summary "routing faults left: [regexp -all {violation type} [read $file]]"
close $file

cell_summary $summary
close $summary
set file [open $reports/5_3_eco_summary.txt]
puts [read $file]
close $file

write_db $::env(PNR_DIR)/5_3_eco.odb
