set block [ord::get_db_block]
set chain_count 16
set pclk_chain 15

# clock root of a register, traced back through clock gates and buffers to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set next {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {CLK A}} {
        set next [$iterm getNet]
      }
    }
    if {$next eq {}} {
      return {}
    }
    set net $next
  }
  return {}
}

# scan flops by clock domain, with their placed centres
set domains [dict create clk {} pclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm QN] eq "NULL"} {
    continue
  }
  # spare flops stay off the chains: with scan enable low in capture they would take a tied input, and in
  # shift every bit behind them would read constant
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root', neither clk nor pclk"
  }
  set box [$inst getBBox]
  dict lappend domains $root [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a chain runs north through the west half of its strip and back south through the
# east half, so that it starts and ends near the scan ports on the south edge
proc order_strip {flops} {
  set by_x [lsort -integer -index 1 $flops]
  set middle [expr {[llength $by_x] / 2}]
  set north [lsort -integer -increasing -index 2 [lrange $by_x 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 2 [lrange $by_x $middle end]]
  return [lmap flop [concat $north $south] {lindex $flop 0}]
}

set clk_flops [lsort -integer -index 1 [dict get $domains clk]]
set clk_chains [expr {$chain_count - 1}]
set chains {}
for {set k 0} {$k < $clk_chains} {incr k} {
  set first [expr {$k * [llength $clk_flops] / $clk_chains}]
  set last [expr {($k + 1) * [llength $clk_flops] / $clk_chains - 1}]
  lappend chains [order_strip [lrange $clk_flops $first $last]]
}

# clk chains take the scan ports in the order of their strips, west to east
proc port_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set clk_ports {}
for {set i 0} {$i < $chain_count} {incr i} {
  if {$i != $pclk_chain} {
    lappend clk_ports [list $i [port_x "scan_in\[$i\]"]]
  }
}
set chain_ports [lmap port [lsort -integer -index 1 $clk_ports] {lindex $port 0}]

set chain_of [dict create $pclk_chain [order_strip [dict get $domains pclk]]]
foreach port $chain_ports chain $chains {
  dict set chain_of $port $chain
}

# a chain must not end on a synchronizer's first stage (the wrappers' stage1
# register), or its scan output would be timed through the crossing
proc is_first_stage {inst} {
  return [string match {*stage1*} [$inst getName]]
}

# the tie-off that drove a scan output goes once nothing reads it
proc drop_if_unused {net} {
  if {[llength [$net getBTerms]] > 0} {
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
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_if_unused $input
    }
  }
  odb::dbNet_destroy $net
}

set stitched 0
for {set i 0} {$i < $chain_count} {incr i} {
  set chain [dict get $chain_of $i]
  if {[llength $chain] == 0} {
    error "scan chain $i has no flops"
  }
  set tail [lindex $chain end]
  if {[is_first_stage $tail]} {
    set position [expr {[llength $chain] - 2}]
    while {$position >= 0 && [is_first_stage [lindex $chain $position]]} {
      incr position -1
    }
    if {$position < 0} {
      error "scan chain $i holds only synchronizer first stages"
    }
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
  }

  set previous [[$block findBTerm "scan_in\[$i\]"] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${i}_[$flop getName]"]
      $output connect $net
    }
    set previous [$output getNet]
  }

  set port [$block findBTerm "scan_out\[$i\]"]
  set old [$port getNet]
  $port disconnect
  drop_if_unused $old
  $port connect $previous
  incr stitched [llength $chain]
  puts [format "scan chain %2d: %5d flops, %s" $i [llength $chain] [expr {$i == $pclk_chain ? "pclk" : "clk"}]]
}
puts "scan stitch: $stitched flops in $chain_count chains"
