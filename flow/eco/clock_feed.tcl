# the gate's feed, once the new cells stand legal
# every ungated tree net of clk above the leaves may feed it, with the latency at its driver
# the gate's input wire is priced at 0.45 ps/um, because a 71 um one arrived 18 ps later
# after routing than the placement estimate's 0.2 ps/um foresaw; nearer feeds lie too
# low in the tree for the gate and its leaves
set input_wire_delay 0.45
set distance_price 0.5
estimate_parasitics -placement
set feeds {}
set feed_pins {}
foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]] || [ungated_root $inst] ne "clk"} {
    continue
  }
  set leaf 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set leaf 1
    }
  }
  if {$leaf} {
    continue
  }
  lappend feed_pins [get_pins "[$inst getName]/Y"]
  lappend feeds [list [[$inst findITerm Y] getNet] {*}[inst_centre $inst] [get_full_name [lindex $feed_pins end]]]
}
set feed_latency [dict get [arrivals clk $feed_pins] SS]

# neighbours: start registers within 25 um of the counters
set counter_pins {}
set sum_x 0.0
set sum_y 0.0
foreach buffer $leaf_buffers {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend counter_pins [get_pins "[[$iterm getInst] getName]/CLK"]
      lassign [inst_centre [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
  }
}
set counter_x [expr {$sum_x / [llength $counter_pins]}]
set counter_y [expr {$sum_y / [llength $counter_pins]}]
set neighbour_pins {}
foreach register $leaf_registers {
  lassign $register inst x y
  if {abs($x - $counter_x) + abs($y - $counter_y) < 25 * $dbu} {
    lappend neighbour_pins [get_pins "[$inst getName]/CLK"]
  }
}
set neighbour_latency [dict get [arrivals clk $neighbour_pins] SS]
set target [mean [dict values $neighbour_latency]]

# the gate and its leaves' own delay, measured once behind the nearest feed
lassign [inst_centre $gate] gate_x gate_y
proc feed_cost {feed delay} {
  global gate_x gate_y input_wire_delay distance_price target feed_latency
  lassign $feed net x y pin
  set distance [ord::dbu_to_microns [expr {int(abs($x - $gate_x) + abs($y - $gate_y))}]]
  set estimate [expr {[dict get $feed_latency $pin] + $input_wire_delay * $distance + $delay}]
  return [list [expr {abs($estimate - $target) + $distance_price * $distance}] $distance $estimate]
}
set nearest [lindex [lsort -real -index 0 [lmap feed $feeds {list [lindex [feed_cost $feed 0.0] 1] $feed}]] 0 1]
set gate_clock [$gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect [lindex $nearest 0]
estimate_parasitics -placement
set gate_pin [get_pins "[$gate getName]/CLK"]
set measured [dict get [arrivals clk [concat [list $gate_pin] $counter_pins]] SS]
set gate_arrival [dict get $measured [get_full_name $gate_pin]]
dict unset measured [get_full_name $gate_pin]
set delay [expr {[mean [dict values $measured]] - $gate_arrival}]

set best {}
foreach feed $feeds {
  lassign [feed_cost $feed $delay] cost distance estimate
  if {$best eq {} || $cost < [lindex $best 0]} {
    set best [list $cost $feed $distance $estimate]
  }
}
lassign $best cost feed distance estimate
$gate_clock disconnect
$gate_clock connect [lindex $feed 0]
puts [format "clock gate %s: fed from %s, %.1f um away, %.1f ps at the counters foreseen for %.1f ps at %d neighbours (gate and leaf %.1f ps)" \
  [$gate getName] [[lindex $feed 0] getName] $distance $estimate $target [llength $neighbour_pins] $delay]

# new registers' latency against their neighbours, per corner
proc latency_report {label} {
  global new_flops neighbour_pins corners
  set pins [lmap inst $new_flops {get_pins "[$inst getName]/CLK"}]
  set new_latency [arrivals clk $pins]
  set old_latency [arrivals clk $neighbour_pins]
  foreach lib_corner $corners {
    set values [dict values [dict get $new_latency $lib_corner]]
    set others [dict values [dict get $old_latency $lib_corner]]
    puts [format "%s, %s: new registers %.1f to %.1f ps (mean %.1f), neighbours %.1f to %.1f ps (mean %.1f)" $label $lib_corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [mean $values] \
      [tcl::mathfunc::min {*}$others] [tcl::mathfunc::max {*}$others] [mean $others]]
  }
}
estimate_parasitics -placement
latency_report "clock latency, placed"
