# scan chains as the start has them, traced from each scan input
set chain_count 16
set pclk_chain 15
# the scan input that a net reaches, through the hold buffers and inverters on the way
proc next_scan_input {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(HB|BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return {}
}

proc trace_chain {index} {
  set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  while {1} {
    set next [next_scan_input $net]
    if {$next eq {}} {
      return $flops
    }
    lappend flops [$next getInst]
    set net [[[$next getInst] findITerm QN] getNet]
  }
}

set chain_before [dict create]
set chain_of_flop [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
  set flops [trace_chain $i]
  dict set chain_before $i [llength $flops]
  if {$i == $pclk_chain} {
    continue
  }
  foreach flop [lrange $flops 0 end-1] {
    dict set chain_of_flop [$flop getName] $i
  }
}

# each new flop joins a chain of one of its 64 nearest start flops, the one that has
# taken fewest new flops so far, and is spliced in after that chain's flop nearest to it;
# a chain's last flop is never chosen, so the scan ports keep their nets
set chain_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $chain_of_flop [$inst getName]]} {
    lappend chain_flops [list $inst {*}[inst_centre $inst]]
  }
}
set added [dict create]
for {set i 0} {$i < $chain_count} {incr i} {
  dict set added $i 0
}
foreach inst $new_flops {
  lassign [inst_centre $inst] x y
  set near [lrange [lsort -real -index 0 [lmap flop $chain_flops {
    list [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}] [lindex $flop 0]
  }]] 0 63]
  set best {}
  foreach candidate $near {
    set chain [dict get $chain_of_flop [[lindex $candidate 1] getName]]
    set score [list [dict get $added $chain] [lindex $candidate 0]]
    if {$best eq {} || [lindex $score 0] < [lindex $best 0 0]} {
      set best [list $score [lindex $candidate 1] $chain]
    }
  }
  lassign $best score previous chain
  dict incr added $chain

  # previous -> new -> the flop that followed previous, with any hold buffers kept
  # ahead of the new flop
  set following [next_scan_input [[$previous findITerm QN] getNet]]
  set link [$following getNet]
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "eco_statistics_scan_[string map {[ _ ] _ \\ {} $ _ . _} [$inst getName]]"]
  }
  $following disconnect
  $following connect [$output getNet]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$previous findITerm SE] getNet]
  dict set chain_of_flop [$inst getName] $chain
  lappend chain_flops [list $inst $x $y]
}

for {set i 0} {$i < $chain_count} {incr i} {
  set length [llength [trace_chain $i]]
  puts [format "scan chain %2d: %5d flops before, %5d after" $i [dict get $chain_before $i] $length]
}
