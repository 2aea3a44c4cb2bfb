set corner $::env(PORT_CORNER)
set mode $::env(PORT_MODE)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set_thread_count $::env(PORT_THREADS)

# the kit's clock gates pass the clock's fall to GCLK only under a condition on ENA and SE
# that the timer drops once SE is held at 1, as in shift mode, which leaves every gated
# register untimed; a copy without that condition is read in its place, as sign-off does
proc gated_clock_copy {path copy} {
  set source [open $path]
  set target [open $copy w]
  set cell {}
  set pin {}
  set timing 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^\s")]+)} $line -> cell]} {
      set pin {}
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^\s")]+)} $line -> pin]} {
      set timing 0
    } elseif {[regexp {^\s*timing\s*\(} $line]} {
      set timing 1
    } elseif {[regexp {^\s*internal_power\s*\(} $line]} {
      set timing 0
    } elseif {$timing && $pin eq "GCLK" && [string match ICG* $cell] && [string match {*when : "(ENA) + (!ENA \* SE)"*} $line]} {
      continue
    }
    puts $target $line
  }
  close $source
  close $target
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
# a folder of its own for each session, since sessions run side by side
set copies $::env(PORT_OUT).liberty
file mkdir $copies
foreach vt {L SL} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  set sequential asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  gated_clock_copy $lib_dir/$sequential $copies/$sequential
  read_liberty $copies/$sequential
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_def $::env(PORT_DEF)
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
set out [open $::env(PORT_OUT) w]
set started [clock seconds]

proc slack {object side} {
  set value [get_property $object slack_$side]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return NA
  }
  return [format %.3f $value]
}

proc step {text} {
  puts [format "port timing: %s, %d s" $text [expr {[clock seconds] - $::started}]]
}

# the worst late path to one port under the model's conditions, for setting beside the model writer's
if {$::env(PORT_STEP) eq "probe"} {
  source $::env(PORT_CONSTRAINTS)
  unset_timing_derate
  set_propagated_clock [all_clocks]
  source flow/path_probe.tcl
  exit
}

# the output slews that an input which the mode holds constant sets, for the session that writes
# the timing models. Its timer leaves a held input's arc out of a cell's output slews, while this
# one (like sign-off's) merges the held net's slew into them, which gave the NOR2 before
# apb_ready a late output slew of 27.8 ps in place of 16.2 ps in shift mode at SS (views-02).
# The live outputs of every cell with a held input are timed twice here: as they stand, and with
# the held inputs' late slews set to zero and their early slews to 1 ns, which takes their arcs
# out of the late slew (the largest of a cell's arcs) and the early one (the smallest). An output
# whose late slew falls, or whose early slew rises, by more than 0.1 ps is listed with that
# side's slews as they stand; the writer sets them (flow/views.tcl).
if {$::env(PORT_STEP) eq "held"} {
  source $::env(PORT_CONSTRAINTS)
  set_propagated_clock [all_clocks]
  set cells 0
  set held_pins {}
  set outputs {}
  foreach instance [get_cells *] {
    set held {}
    set live {}
    foreach pin [get_pins -of_objects $instance] {
      set value [sta::pin_sim_logic_value $pin]
      if {[get_property $pin direction] eq "input"} {
        if {$value in {0 1}} {
          lappend held $pin
        }
      } elseif {$value ni {0 1}} {
        lappend live $pin
      }
    }
    if {[llength $held] == 0 || [llength $live] == 0} {
      continue
    }
    incr cells
    lappend held_pins {*}$held
    lappend outputs {*}$live
  }
  if {$cells == 0} {
    error "held slews: the constraints hold no input of a live cell constant"
  }
  proc output_slews {pins} {
    lmap pin $pins {
      lmap {side edge} {max rise max fall min rise min fall} {
        set slew [get_property $pin slew_${side}_$edge]
        if {![string is double -strict $slew]} {
          error "held slews: no $side $edge slew at [get_full_name $pin]"
        }
        set slew
      }
    }
  }
  set standing [output_slews $outputs]
  set_assigned_transition -max 0 $held_pins
  set_assigned_transition -min 1000 $held_pins
  set without [output_slews $outputs]
  set lines {}
  set count [dict create late 0 early 0]
  foreach pin $outputs slews $standing others $without {
    lassign $slews late_rise late_fall early_rise early_fall
    lassign $others other_late_rise other_late_fall other_early_rise other_early_fall
    if {$late_rise - $other_late_rise > 0.1 || $late_fall - $other_late_fall > 0.1} {
      lappend lines [join [list late [get_full_name $pin] [format %.3f $late_rise] [format %.3f $late_fall]] \t]
      dict incr count late
    }
    if {$other_early_rise - $early_rise > 0.1 || $other_early_fall - $early_fall > 0.1} {
      lappend lines [join [list early [get_full_name $pin] [format %.3f $early_rise] [format %.3f $early_fall]] \t]
      dict incr count early
    }
  }
  set summary "[dict get $count late] late and [dict get $count early] early of [llength $outputs] outputs of $cells cells"
  set out [open $::env(PORT_OUT) w]
  puts $out "# generated by flow/port_timing.tcl: output slews that held inputs set, $::env(PORT_MODE) mode,\
    corner $::env(PORT_CORNER), $summary with a held input; side, pin, rise, fall (ps)"
  if {[llength $lines] > 0} {
    puts $out [join $lines \n]
  }
  close $out
  step "held inputs, $summary"
  exit
}

if {$::env(PORT_STEP) eq "signoff"} {
  # sign-off's conditions: the mode's constraints as they stand, propagated clocks
  source constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(PORT_OUT).sdc

  # slack at every endpoint that sign-off lists with a port at either end
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] 1
  }
  set listed {}
  set file [open $::env(PORT_SIGNOFF)]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} {
      continue
    }
    lassign $fields - side role at_port value endpoint startpoint
    if {$at_port || [dict exists $ports $startpoint]} {
      dict set listed [list $side $endpoint] 1
    }
  }
  close $file
  foreach key [dict keys $listed] {
    lassign $key side endpoint
    if {[dict exists $ports $endpoint]} {
      set object [get_ports -quiet $endpoint]
    } else {
      set object [get_pins -quiet $endpoint]
    }
    set value missing
    if {[llength $object] == 1} {
      set value [slack $object $side]
    }
    puts $out [join [list signoff $side $endpoint $value] \t]
  }
  close $out
  step "sign-off conditions, [dict size $listed] endpoints"
  exit
}

# the model's conditions: the constraints that sign-off read, without drivers, uncertainty,
# port delays and exceptions with -to or -through, which the model leaves out. The mode's
# derates stay for the inputs' setup and hold: the writer times those arcs with them (views-04:
# the SS model's setup of idx_mask[1] is 81.11 ps, the writer's own path 81.107 ps with the
# derates and 58.68 ps without). Its clock-to-output arcs carry none, so the derates are
# taken off before the outputs are timed
set written [open $::env(PORT_CONSTRAINTS)]
set kept [open $::env(PORT_OUT).sdc w]
set statement {}
while {[gets $written line] >= 0} {
  append statement $line \n
  if {[regexp {\\$} $line] || ![info complete $statement]} {
    continue
  }
  set command [lindex [split [string trim $statement]] 0]
  set left_out [expr {$command in {set_driving_cell set_clock_uncertainty set_input_delay set_output_delay}}]
  if {$command in {set_max_delay set_min_delay set_false_path set_multicycle_path} &&
      [regexp -- {-(rise_|fall_)?(to|through)\s} $statement]} {
    set left_out 1
  }
  if {!$left_out} {
    puts -nonewline $kept $statement
  }
  set statement {}
}
close $written
close $kept
source $::env(PORT_OUT).sdc
set_propagated_clock [all_clocks]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set names [lmap clock [all_clocks] {get_property $clock name}]
foreach clock [all_clocks] {
  puts $out [join [list period [get_property $clock name] [get_property $clock period]] \t]
  foreach source [$clock sources] {
    puts $out [join [list clock [get_property $clock name] [get_full_name $source]] \t]
  }
}

# a port that reaches no endpoint on a side reads a slack of zero there, so such a port is
# searched once more for a path of its own
proc reaches {port side} {
  set value [slack $port $side]
  if {$value ne "NA" && $value == 0.0 && [llength [find_timing_paths -from $port -path_delay $side]] == 0} {
    return 0
  }
  return 1
}

# a value for the rise and the fall at the port, from its slacks: setup and late times are
# the period less the slack, hold times the negative slack, early times the slack itself
proc edges {port side scale offset} {
  lmap edge {rise fall} {
    set value [slack $port ${side}_$edge]
    expr {$value eq "NA" ? "NA" : [format %.3f [expr {$offset + $scale * $value}]]}
  }
}

# inputs against each clock in turn, with paths to the others cut
foreach name $names {
  set period [get_property [get_clocks $name] period]
  set others [lsearch -all -inline -not -exact $names $name]
  set_input_delay 0 -clock $name $data_inputs
  foreach other $others {
    set_false_path -to [get_clocks $other]
  }
  foreach port $data_inputs {
    set values {}
    foreach {side scale offset} [list max -1 $period min -1 0] {
      lappend values {*}[expr {[reaches $port $side] ? [edges $port $side $scale $offset] : {NA NA}}]
    }
    puts $out [join [list input [get_full_name $port] $name {*}$values] \t]
  }
  foreach other $others {
    unset_path_exceptions -to [get_clocks $other]
  }
  step "inputs against $name"
}
unset_input_delay -clock [lindex $names end] $data_inputs

# outputs from the registers of each clock in turn, without the derates
unset_timing_derate
foreach name $names {
  set period [get_property [get_clocks $name] period]
  set others [lsearch -all -inline -not -exact $names $name]
  set_output_delay 0 -clock $name [all_outputs]
  foreach other $others {
    set_false_path -from [get_clocks $other]
  }
  foreach port [all_outputs] {
    set values {}
    foreach {side scale offset} [list max -1 $period min 1 0] {
      lappend values {*}[expr {[reaches $port $side] ? [edges $port $side $scale $offset] : {NA NA}}]
    }
    puts $out [join [list output [get_full_name $port] $name {*}$values] \t]
  }
  foreach other $others {
    unset_path_exceptions -from [get_clocks $other]
  }
  step "outputs from $name"
}

# paths from input to output, which the model would carry as combinational arcs
set_input_delay 0 -clock [lindex $names end] $data_inputs
foreach path [find_timing_paths -from $data_inputs -to [all_outputs] -group_path_count 100000 -unconstrained] {
  puts $out [join [list through [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]] \t]
}
close $out
step "inputs to outputs"
