# usage: IR_DEF=DEF IR_OUT=DIR IR_SOURCES=power_sources.toml [IR_SCALE=1.25] [IR_NETS=VDD] [IR_RESISTANCE='factor layers']
#   [IR_ONLY=instances] openroad -exit scripts/ir_drop.tcl
# DIR holds power.tsv from scripts/ir_power.tcl and takes NET.voltage.csv and NET.current.csv

foreach name {IR_DEF IR_OUT IR_SOURCES} {
  if {![info exists ::env($name)]} {
    error "ir_drop: $name is not set"
  }
}
set scale 1.0
if {[info exists ::env(IR_SCALE)]} {
  set scale $::env(IR_SCALE)
}

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(IR_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# sheet (ohm a square) and cut (ohm a cut) resistances as sign-off takes them: the platform's
# values, and M7's and V8's for M8, M9 and V9, which the kit leaves without
set resistances {
  M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.380 M7 0.401 M8 0.401 M9 0.401
  V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3
}
# IR_RESISTANCE scales the named layers, as FACTOR LAYER..., to find where the drop lies
if {[info exists ::env(IR_RESISTANCE)]} {
  set layers [lassign $::env(IR_RESISTANCE) factor]
  if {![string is double -strict $factor] || $factor <= 0 || [llength $layers] == 0} {
    error "ir_drop: IR_RESISTANCE is not FACTOR LAYER...: $::env(IR_RESISTANCE)"
  }
  foreach layer $layers {
    if {![dict exists $resistances $layer]} {
      error "ir_drop: IR_RESISTANCE names $layer, which has no resistance here"
    }
    dict set resistances $layer [expr {[dict get $resistances $layer] * $factor}]
  }
}
dict for {layer ohms} $resistances {
  [$tech findLayer $layer] setResistance $ohms
}

# typical supply
set volts 0.7
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# instance power, and each macro's fixed share from the locked limits
set macro_mw {}
set limits [open signoff/vaf.limits.toml]
foreach line [split [read $limits] \n] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} {
    dict set macro_mw $master $milliwatts
  }
}
close $limits
if {[dict size $macro_mw] == 0} {
  error "ir_drop: no macro_mw in signoff/vaf.limits.toml"
}

# power.tsv names instances without the escapes that the database keeps
foreach inst [$block getInsts] {
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}
# IR_ONLY names the instances that draw current, to see where their current comes from
if {[info exists ::env(IR_ONLY)]} {
  set only $::env(IR_ONLY)
  foreach name $only {
    if {![info exists by_name($name)]} {
      error "ir_drop: IR_ONLY names $name, which the design does not have"
    }
  }
}
set table [open $::env(IR_OUT)/power.tsv]
gets $table
set count 0
set total 0.0
set macros 0
while {[gets $table line] >= 0} {
  lassign [split $line \t] name cell internal switching leakage watts
  if {![info exists by_name($name)]} {
    error "ir_drop: power.tsv names $name, which the design does not have"
  }
  set inst $by_name($name)
  if {[info exists only] && $name ni $only} {
    incr count
    continue
  }
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set watts [expr {$watts + [dict get $macro_mw $master] / 1e3}]
    incr macros
  }
  set watts [expr {$watts * $scale}]
  if {$watts > 0} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
  }
  set total [expr {$total + $watts}]
  incr count
}
close $table
if {$count != [llength [$block getInsts]]} {
  error "ir_drop: power.tsv has $count instances, the design [llength [$block getInsts]]"
}
puts [format "ir_drop: %.2f mW over %d instances, %d macros, scale %.2f" [expr {$total * 1e3}] $count $macros $scale]

# feed points: a square of the strap's width on the M9 strap under each point, as sign-off takes them
set sources [open $::env(IR_SOURCES)]
set text [read $sources]
close $sources
foreach net {VDD VSS} {
  set start [string first "sources.$net = \[" $text]
  if {$start < 0} {
    error "ir_drop: $::env(IR_SOURCES) has no sources.$net"
  }
  set body [string range $text $start [string first "\n\]" $text $start]]
  set boxes {}
  foreach {all layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([0-9.eE+-]+)\s*,\s*([0-9.eE+-]+)\s*\]} $body] {
    set point_x [ord::microns_to_dbu $x]
    set point_y [ord::microns_to_dbu $y]
    set under {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under ne {}} {
        break
      }
    }
    if {$under eq {}} {
      error "ir_drop: feed point $layer $x $y lies on no wire of $net"
    }
    set width [expr {min([$under getDX], [$under getDY])}]
    set left [expr {min(max($point_x - $width / 2, [$under xMin]), [$under xMax] - $width)}]
    set bottom [expr {min(max($point_y - $width / 2, [$under yMin]), [$under yMax] - $width)}]
    lappend boxes [list [ord::dbu_to_microns [expr {$left + $width / 2}]] [ord::dbu_to_microns [expr {$bottom + $width / 2}]] \
      [ord::dbu_to_microns $width]]
  }
  if {[llength $boxes] == 0} {
    error "ir_drop: no feed point for $net"
  }
  set vsrc [open $::env(IR_OUT)/$net.vsrc w]
  foreach box $boxes {
    lassign $box x y size
    puts $vsrc [format "%.4f,%.4f,%.4f,%s" $x $y $size [expr {$net eq "VDD" ? $volts : 0}]]
  }
  close $vsrc
  puts "ir_drop: $net fed at [llength $boxes] points"
}

set nets {VDD VSS}
if {[info exists ::env(IR_NETS)]} {
  set nets $::env(IR_NETS)
}
foreach net $nets {
  analyze_power_grid -net $net -vsrc $::env(IR_OUT)/$net.vsrc -voltage_file $::env(IR_OUT)/$net.voltage.csv \
    -enable_em -em_outfile $::env(IR_OUT)/$net.current.csv
}
