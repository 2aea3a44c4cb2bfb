set corners {SS FF}
set design_db $::env(PNR_DIR)/3_place.odb
source flow/setup.tcl
source flow/summary.tcl
set_thread_count $::env(PNR_THREADS)
read_sdc $::env(PNR_SDC)
set block [ord::get_db_block]
set reports $::env(PNR_DIR)/reports
file mkdir $reports

# clock trunks run on M5 to M7, and the tree is planned with M5's values, which are
# well under the platform's clock wire estimate
set_routing_layers -signal M2-M7 -clock M5-M7
set_wire_rc -clock -layer M5

# macro clock pins
# each pin loads the clock like some fifty flops, and the tree builder would put the
# macros on a tree of their own, balanced apart from the registers, so their pins leave
# the clock net now and are hung on the register tree, at a chosen latency, once it stands
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "POWER" || [$net getSigType] eq "GROUND"} {
      continue
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[lsearch -exact $ports clk] >= 0 || [lsearch -exact $ports pclk] >= 0} {
      lappend macro_clock_pins [list $inst [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins off the tree: [llength $macro_clock_pins]"

# register tree
# the tree builder spends skew on setup up to -max_skew; at 50 ps the registers spread over 50 ps at SS and,
# with the macros ahead of them, broke the 72 ps bound on skew with macro pins, so it is held to 20
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $tree_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 20 -max_slew 60 \
  -sink_clustering_size 24 -sink_clustering_max_diameter 30
set_propagated_clock [all_clocks]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port behind a buffer of the tree, if the way back to it passes buffers alone
proc ungated_root {inst} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set inst {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq {}} {
      return {}
    }
  }
  return {}
}

# every net of the ungated trees may feed a macro, with the latency at its driver
# the clocks are named after their ports
estimate_parasitics -placement
set clock_ports [lmap clock [all_clocks] {get_full_name $clock}]
set feeds [dict create]
foreach inst [$block getInsts] {
  set root [ungated_root $inst]
  if {$root ni $clock_ports} {
    continue
  }
  set pin [get_pins "[$inst getName]/Y"]
  set latency [dict get [arrivals $root [list $pin]] SS [get_full_name $pin]]
  dict lappend feeds $root [list [[$inst findITerm Y] getNet] {*}[centre [$inst getBBox]] $latency]
}

set register_mean [dict create]
foreach clock [dict keys $feeds] {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  dict set register_mean $clock [mean [dict values [dict get [arrivals $clock $pins] SS]]]
  puts [format "%s: %d ungated tree nets, register latency %.1f ps at SS" $clock \
    [llength [dict get $feeds $clock]] [dict get $register_mean $clock]]
}

# each macro gets a buffer of its own just outside its clock pins, fed from the tree
# net whose latency, with the buffer and its input wire, comes nearest to the target
# the macros' setup paths have hundreds of picoseconds to spare, and their inputs need
# 50 ps of hold, so they are clocked ahead of the registers by macro_lead at SS; a lead of
# 70 ps put the spread with the macro pins over 100 ps, and 30 ps left it at 45.5 ps at FF
# on release 1.5's RTL, over the 45 ps bound, where 25 ps gives 39.7
set macro_lead 25.0
set macro_buffer_delay 45.0
set input_wire_delay 0.2
set by_macro [dict create]
foreach pin $macro_clock_pins {
  lassign $pin inst mterm clock
  dict lappend by_macro [$inst getName] [list $mterm $clock]
}
set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
dict for {name pins} $by_macro {
  set inst [$block findInst $name]
  set clock [lindex $pins 0 1]
  set points {}
  foreach pin $pins {
    lappend points [centre [[$inst findITerm [lindex $pin 0]] getBBox]]
  }
  set x [expr {([lindex $points 0 0] + [lindex $points end 0]) / 2}]
  set y [expr {([lindex $points 0 1] + [lindex $points end 1]) / 2}]
  set target [expr {[dict get $register_mean $clock] - $macro_lead}]
  set best {}
  foreach feed [dict get $feeds $clock] {
    lassign $feed net feed_x feed_y latency
    set distance [ord::dbu_to_microns [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]
    set estimate [expr {$latency + $macro_buffer_delay + $input_wire_delay * $distance}]
    set cost [expr {abs($estimate - $target) + 0.5 * $distance}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $net $distance $estimate]
    }
  }
  lassign $best cost feed distance estimate
  set buffer [odb::dbInst_create $block $macro_buffer_master "clock_macro_buffer_$name"]
  set net [odb::dbNet_create $block "clock_macro_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }

  # the pins lie on the macro's west or east edge
  set box [$inst getBBox]
  if {abs($x - [$box xMin]) < abs($x - [$box xMax])} {
    set place_x [expr {[$box xMin] - [ord::microns_to_dbu 1.5]}]
  } else {
    set place_x [expr {[$box xMax] + [ord::microns_to_dbu 0.5]}]
  }
  $buffer setLocation $place_x [expr {$y - [ord::microns_to_dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  puts [format "macro %s: fed from %s, %.1f um away, latency %.1f ps foreseen for a target of %.1f" $name \
    [$feed getName] $distance $estimate $target]
}
global_connect
detailed_placement

# scan chains in clock order
# the chains were stitched by location before the tree existed, so neighbours in a chain
# often sit under different leaves and every such link needs a hold cell; each chain now
# keeps its flops and its ports but visits the flops of one leaf net together
proc scan_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      error "scan net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      error "scan net [$net getName] is driven by [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan path through [$iterm getName] is too deep"
}

set next [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  # spare flops are on no chain (their scan-in is tied low), so the reordering and its count leave them out
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  incr scan_flops
  lassign [scan_source [$inst findITerm SI]] kind source
  if {$kind eq "port"} {
    dict set next $source $inst
  } else {
    dict set next [$source getName] $inst
  }
}

proc is_first_stage {inst} {
  return [string match {*stage1*} [$inst getName]]
}

# the loads that hang on a flop's output for the scan path alone, up to the buffers
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      drop_unloaded $input
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set reordered 0
for {set i 0} {$i < 16} {incr i} {
  set chain {}
  set flop [dict get $next "scan_in\[$i\]"]
  while {$flop ne {}} {
    lappend chain $flop
    set flop [expr {[dict exists $next [$flop getName]] ? [dict get $next [$flop getName]] : {}}]
  }
  set tail_port [$block findBTerm "scan_out\[$i\]"]
  set tail_net [$tail_port getNet]
  set tail_driver {}
  foreach iterm [$tail_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tail_driver [$iterm getInst]
    }
  }

  # the flop that drives the scan output port, through its buffer
  set tail_load {}
  if {$tail_driver ne {} && [$tail_driver findITerm SI] eq "NULL"} {
    set tail_load [$tail_driver findITerm A]
  }

  set groups [dict create]
  foreach flop $chain {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order [concat {*}[dict values $groups]]
  if {[is_first_stage [lindex $order end]]} {
    set position [expr {[llength $order] - 2}]
    while {$position >= 0 && [is_first_stage [lindex $order $position]]} {
      incr position -1
    }
    set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
  }

  set head_net [[[lindex $chain 0] findITerm SI] getNet]
  set old_nets {}
  foreach flop $order {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  set previous $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${i}_[$flop getName]"]
      $output connect $net
    }
    set previous [$output getNet]
  }
  if {$tail_load ne {}} {
    set old_tail [$tail_load getNet]
    $tail_load disconnect
    $tail_load connect $previous
    lappend old_nets $old_tail
  } else {
    set old_tail [$tail_port getNet]
    $tail_port disconnect
    $tail_port connect $previous
    lappend old_nets $old_tail
  }
  foreach net [lsort -unique $old_nets] {
    drop_unloaded $net
  }
  incr reordered [llength $order]
  puts [format "scan chain %2d: %5d flops under %4d clock nets" $i [llength $order] [dict size $groups]]
}
if {$reordered != $scan_flops} {
  error "scan chains hold $reordered of $scan_flops scan flops"
}

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(PNR_SDC)
estimate_parasitics -placement

set summary [open $reports/4_cts_summary.txt w]
puts $summary "tree built, before repair"
clock_summary $summary
timing_summary $summary

write_db $::env(PNR_DIR)/4_cts_tree.odb

# setup and hold at both corners
# inputs may change at the registers' mean arrival, so each input register needs some
# 40 ps of delay at SS, and the kit's delay cells do that in one cell where buffers take three
unset_dont_use {HB*xp67_ASAP7*}
repair_timing -hold_margin 6
detailed_placement
check_placement
global_connect

puts $summary "after repair"
clock_summary $summary
timing_summary $summary
cell_summary $summary
close $summary
report_design_area >> $reports/4_cts_summary.txt
set file [open $reports/4_cts_summary.txt]
puts [read $file]
close $file

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/4_cts_hold.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_cts -out_file $reports/4_cts_tree.rpt

write_db $::env(PNR_DIR)/4_cts.odb
write_def $::env(PNR_DIR)/4_cts.def
