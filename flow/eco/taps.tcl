if {[catch {ord::get_db_block} block] || $block eq "NULL"} {
  read_db $::env(ECO_START_DB)
  set block [ord::get_db_block]
}

# patch ports, from the parsed patch netlist, or the planned list where there is none yet
if {![info exists patch_ports]} {
  if {[info exists ::env(ECO_PATCH_TCL)] && [file exists $::env(ECO_PATCH_TCL)]} {
    source $::env(ECO_PATCH_TCL)
  } else {
    set patch_ports {}
    foreach name {clk core_reset scan_en idx_valid setup_ready launch_ready idx_ready setup_valid setup_triangle
      launch_valid launch_last captured_n access_write_n base_error} {
      lappend patch_ports [list $name input]
    }
    foreach {name high low} {idx_mask 3 0 access_address_n 11 2 access_wdata_n 31 0 access_strobe_n 3 0 base_rdata 31 0} {
      for {set k $low} {$k <= $high} {incr k} {
        lappend patch_ports [list "$name\[$k\]" input]
      }
    }
    lappend patch_ports {access_error output}
    for {set k 0} {$k < 32} {incr k} {
      lappend patch_ports [list "access_rdata\[$k\]" output]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

# the net behind a port's input buffer, so the port's own load stays as it is
proc input_tap {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^BUF} [master_of $iterm]] && [$iterm isInputSignal]} {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  return NULL
}

# the net into an output port's buffer
proc output_tap {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return NULL
  }
  set driver [driver_of [$bterm getNet]]
  if {$driver eq "NULL" || ![regexp {^BUF} [master_of $driver]]} {
    return NULL
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# a register of u_apb by its rtl name, whatever flop type synthesis gave it
proc apb_flop {name} {
  set prefix "u_apb.$name\$_DFF"
  foreach inst [[ord::get_db_block] getInsts] {
    # the database keeps the brackets of a bit's name escaped
    if {[string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      return $inst
    }
  }
  return NULL
}

# the register file's registers, near which the counters are placed
set file_x 0
set file_y 0
set file_count 0
foreach inst [$block getInsts] {
  if {[string match {u_apb.u_register_file.*$_DFF*} [$inst getName]]} {
    lassign [centre $inst] x y
    incr file_x $x
    incr file_y $y
    incr file_count
  }
}
set register_file_centre [list [expr {$file_x / $file_count}] [expr {$file_y / $file_count}]]

proc distance {inst point} {
  lassign [centre $inst] x y
  lassign $point px py
  return [expr {abs($x - $px) + abs($y - $py)}]
}

# core reset
# core_reset is test_mode ? ~rst_n : ~stage2, which synthesis folded into one complex gate
# behind stage2's QN. The trace follows buffers and inverters from QN to the gate that
# test_mode's buffers also reach, and then the buffered copies behind it. Polarity 1 is
# that of core_reset.
set test_nets [dict create]
set pending [list [[$block findBTerm test_mode] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set test_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [master_of $iterm]]} {
      lappend pending [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}

# several gates join the two (the reset also gates some outputs), and the one that feeds
# the reset tree is the one with the most loads behind its buffers
proc buffered_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr count
    if {[regexp {^(BUF|HB|INV)} [master_of $iterm]]} {
      incr count [buffered_loads [[[$iterm getInst] findITerm Y] getNet]]
    }
  }
  return $count
}

set stage2 [$block findInst {u_core_reset_sync.stage2$_DFF_P_}]
set pending [list [list [[$stage2 findITerm QN] getNet] 1]]
set reset_gate NULL
set reset_loads 0
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [master_of $iterm]
    if {[regexp {^(BUF|HB)} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] $polarity]
      continue
    }
    if {[regexp {^INV} $master]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {1 - $polarity}]]
      continue
    }
    if {[$inst findITerm Y] eq "NULL"} {
      continue
    }
    set joined 0
    foreach other [$inst getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [dict exists $test_nets [[$other getNet] getName]]} {
        set joined 1
      }
    }
    set loads [buffered_loads [[$inst findITerm Y] getNet]]
    if {!$joined || $loads <= $reset_loads} {
      continue
    }
    if {[regexp {^(AOI|OAI|NAND|NOR)} $master]} {
      set reset_polarity [expr {1 - $polarity}]
    } elseif {[regexp {^(AO|OA|AND|OR)} $master]} {
      set reset_polarity $polarity
    } else {
      error "core reset gate [$inst getName] ($master) has no known sense"
    }
    set reset_gate $inst
    set reset_loads $loads
  }
}
if {$reset_gate eq "NULL"} {
  error "no gate joins stage2 and test_mode"
}

set reset_candidates {}
set pending [list [list [[$reset_gate findITerm Y] getNet] $reset_polarity]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net polarity
  set pending [lrange $pending 1 end]
  if {$polarity == 1} {
    lappend reset_candidates [list $net [distance [[driver_of $net] getInst] $register_file_centre]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [master_of $iterm]]} {
      set flip [regexp {^INV} [master_of $iterm]]
      lappend pending [list [[[$iterm getInst] findITerm Y] getNet] [expr {$flip ? 1 - $polarity : $polarity}]]
    }
  }
}
set core_reset_net NULL
if {[llength $reset_candidates] > 0} {
  set core_reset_net [lindex [lsort -integer -index 1 $reset_candidates] 0 0]
}
puts "core reset: gate [$reset_gate getName] ([[$reset_gate getMaster] getName]) with $reset_loads loads behind it, [llength $reset_candidates] nets of core_reset's polarity"

# scan enable of the scan flop nearest the register file
set nearest {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" && [[$inst findITerm SE] getNet] ne "NULL" && [[$inst getMaster] isSequential]} {
    set gap [distance $inst $register_file_centre]
    if {$nearest eq {} || $gap < [lindex $nearest 1]} {
      set nearest [list $inst $gap]
    }
  }
}
set scan_enable_net [[[lindex $nearest 0] findITerm SE] getNet]

# each port's tap: {net NET} for an input of the patch, {pin ITERM} for an output that
# replaces the net at a start cell's pin, {clock NET} for the clock
set taps [dict create]
set missing {}
foreach port $patch_ports {
  lassign $port name direction
  set tap {}
  if {$name eq "clk"} {
    set tap [list clock [[$block findBTerm clk] getNet]]
  } elseif {$name eq "core_reset"} {
    set tap [list net $core_reset_net]
  } elseif {$name eq "scan_en"} {
    set tap [list net $scan_enable_net]
  } elseif {[regexp {^(idx_valid|idx_mask\[\d\]|setup_ready|launch_ready)$} $name]} {
    set tap [list net [input_tap $name]]
  } elseif {[regexp {^(idx_ready|setup_valid|launch_valid|launch_last)$} $name]} {
    set tap [list net [output_tap $name]]
  } elseif {$name eq "setup_triangle"} {
    set tap [list net [output_tap {setup_data[18]}]]
  } elseif {[regexp {^base_(rdata\[\d+\]|error)$} $name -> field]} {
    set flop [apb_flop response_$field]
    set tap [list net [expr {$flop eq "NULL" ? "NULL" : [[$flop findITerm D] getNet]}]]
  } elseif {[regexp {^access_(rdata\[\d+\]|error)$} $name -> field] && $direction eq "output"} {
    set flop [apb_flop response_$field]
    set tap [list pin [expr {$flop eq "NULL" ? "NULL" : [$flop findITerm D]}]]
  } elseif {[regexp {^(\w+)_n(\[\d+\])?$} $name -> field index]} {
    set flop [apb_flop $field$index]
    set tap [list net [expr {$flop eq "NULL" ? "NULL" : [[$flop findITerm QN] getNet]}]]
  }
  if {$tap eq {} || [lindex $tap 1] eq "NULL"} {
    lappend missing $name
    continue
  }
  dict set taps $name $tap
  lassign $tap kind object
  if {$kind eq "pin"} {
    set where "[[$object getInst] getName]/[[$object getMTerm] getName] (now [[$object getNet] getName])"
  } else {
    set where [$object getName]
    set driver [driver_of $object]
    if {$driver ne "NULL"} {
      lassign [centre [$driver getInst]] x y
      set dbu [$block getDbUnitsPerMicron]
      append where [format " from %s at (%.1f, %.1f)" [[$driver getInst] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  puts [format "tap %-20s %-6s %s %s" $name $direction $kind $where]
}
if {[llength $missing] > 0} {
  error "ports without a tap: [join $missing {, }]"
}
puts "taps: [dict size $taps] ports"
