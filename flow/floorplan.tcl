set design_netlist $::env(SYNTH_NETLIST)
source flow/setup.tcl
source flow/bumps.tcl
set_thread_count $::env(PNR_THREADS)
set block [ord::get_db_block]

# outline from the synthesized area
set cell_area 0.0
set macro_area 0.0
set site {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {$site eq {}} {
      set site [$master getSite]
    }
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# the core is frozen at release 1.0.1's outline: 3,954 sites by 468 rows inside a margin of
# eight rows (2.16 um), a die of 217.836 x 130.680 um, on which the bumps, the monitor
# keep-out, the pins and the macro places all depend; the netlist's utilization is only
# reported against it, because a core derived from a larger netlist would move all of them
set core_space [expr {8 * $row_height}]
set rows 468
set sites 3954
initialize_floorplan -rows $rows -sites $sites -core_space $core_space -site [$site getName]
source $platform/openRoad/make_tracks.tcl
align_tracks

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core_size [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "outline: cells %.1f um2, macros %.1f um2, frozen core %.2f x %.2f um (%.1f um2), die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_size \
  $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / $core_size}]]

# macros, found by master
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# down onto a grid that starts at origin
proc snap {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

set line_macros [macros_of fakeregfile_128x64]
set rob_macros [macros_of fakeregfile_64x64]
if {[llength $line_macros] != 8 || [llength $rob_macros] != 2} {
  error "expected 8 line buffer and 2 reorder buffer macros, found [llength $line_macros] and [llength $rob_macros]"
}
set line_width [ord::dbu_to_microns [[[$block findInst [lindex $line_macros 0]] getMaster] getWidth]]
set line_height [ord::dbu_to_microns [[[$block findInst [lindex $line_macros 0]] getMaster] getHeight]]
set rob_width [ord::dbu_to_microns [[[$block findInst [lindex $rob_macros 0]] getMaster] getWidth]]
set rob_height [ord::dbu_to_microns [[[$block findInst [lindex $rob_macros 0]] getMaster] getHeight]]

# process monitor keep-out
lassign [monitor_site] monitor_x monitor_y
set half [expr {15.0 / 2.0}]
set keepout [list [expr {$monitor_x - $half}] [expr {$monitor_y - $half}] \
  [expr {$monitor_x + $half}] [expr {$monitor_y + $half}]]
create_blockage -region $keepout
foreach layer {M1 M2 M3 M4} {
  create_obstruction -region $keepout -layer $layer
}

# sense line opening over the monitor's centre
set opening [list [expr {$monitor_x - 1.5}] [expr {$monitor_y - 1.5}] \
  [expr {$monitor_x + 1.5}] [expr {$monitor_y + 1.5}]]
foreach layer {M5 M6 M7 M8 M9} {
  create_obstruction -region $opening -layer $layer
}
puts [format "monitor keep-out: centre %.2f %.2f" $monitor_x $monitor_y]

# rows are cut at the keep-out, so that no rail, tap or filler is drawn in it
lassign [lmap value $keepout {ord::microns_to_dbu $value}] keep_x0 keep_y0 keep_x1 keep_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y0 || [$box yMin] >= $keep_y1 || [$box xMax] <= $keep_x0 || [$box xMin] >= $keep_x1} {
    continue
  }
  lassign [$row getOrigin] origin_x origin_y
  set step [$row getSpacing]
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set row_end [$box xMax]
  set west_sites [expr {($keep_x0 - $origin_x) / $step}]
  set east_x [expr {$origin_x + (($keep_x1 - $origin_x + $step - 1) / $step) * $step}]
  set east_sites [expr {($row_end - $east_x) / $step}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site $east_x $origin_y $orient HORIZONTAL $east_sites $step
  }
}

# line buffer row, leaving the east end to the converter and launch slice
# macros m and m+4 take the same 64 bits of the read data (beats 0 and 1), so they
# form a pair whose pin edges face one channel, macro m mirrored with its pins to the
# east and macro m+4 upright with its pins to the west
set channel 12.96
set pair_width [expr {2 * $line_width + $channel}]
set row_width [expr {4 * $pair_width}]
set row_x0 [snap [expr {$core_x1 - 0.12 * $die_width - $row_width}] $core_x0 $site_width]

# the macros' pins are on M4 and the router reaches them only along M4 tracks, so each
# macro's origin lies on the M4 pitch, counted from the core's origin, which lies on it too
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set m4_pitch [ord::dbu_to_microns [lindex [$m4_grid getGridPatternY 0] 2]]
if {abs(round($core_y0 / $m4_pitch) * $m4_pitch - $core_y0) > 1e-6} {
  error "the core's origin ($core_y0 um) is no whole number of M4 tracks ($m4_pitch um)"
}
set row_y0 [snap [expr {$core_y1 - $line_height}] $core_y0 $m4_pitch]
for {set k 0} {$k < 4} {incr k} {
  set x [expr {$row_x0 + $k * $pair_width}]
  place_macro -macro_name [lindex $line_macros $k] -location [list $x $row_y0] -orientation MY -exact
  place_macro -macro_name [lindex $line_macros [expr {$k + 4}]] \
    -location [list [expr {$x + $line_width + $channel}] $row_y0] -orientation R0 -exact
}

# reorder buffer pair, between the index test and the line buffer row
set rob_channel 8.64
set rob_x0 [snap [expr {$core_x0 + 0.17 * $die_width}] $core_x0 $site_width]
set rob_y0 [snap [expr {$row_y0 - $rob_channel - $rob_height}] $core_y0 $m4_pitch]

# on a smaller outline the pair moves up to clear the keep-out
set rob_floor [snap [expr {[lindex $keepout 3] + 3.0}] $core_y0 $m4_pitch]
if {$rob_y0 < $rob_floor} {
  set rob_y0 $rob_floor
}
place_macro -macro_name [lindex $rob_macros 0] -location [list $rob_x0 $rob_y0] -orientation MY -exact
place_macro -macro_name [lindex $rob_macros 1] \
  -location [list [expr {$rob_x0 + $rob_width + $rob_channel}] $rob_y0] -orientation R0 -exact

# the router reaches a macro pin by a via from the nearest M5 track, and the macro's own
# M4 supply stripes end 0.036 um from its pins' centres, so each macro moves toward its
# pin edge by under one M5 pitch until that track lies 3/8 of a pitch outside its pins'
# centres, where the via's M4 enclosure keeps clear of the stripes; the macros of a pair
# face each other, so their channel narrows and no two macros close up
lassign [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] m5_origin m5_count m5_step
foreach name [concat $line_macros $rob_macros] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set pin_box [[$inst findITerm rclk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set outward [expr {$pin_x - [$box xMin] < [$box xMax] - $pin_x ? -1 : 1}]
  set via_x [expr {$pin_x + $outward * $m5_step * 3 / 8}]
  set shift [expr {$outward * ((-$outward * ($via_x - $m5_origin)) % $m5_step)}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $shift}] $y
}

foreach name [concat $line_macros $rob_macros] {
  set box [[$block findInst $name] getBBox]
  if {[ord::dbu_to_microns [$box xMax]] > [lindex $keepout 0] && [ord::dbu_to_microns [$box xMin]] < [lindex $keepout 2] &&
      [ord::dbu_to_microns [$box yMax]] > [lindex $keepout 1] && [ord::dbu_to_microns [$box yMin]] < [lindex $keepout 3]} {
    error "macro $name overlaps the monitor keep-out"
  }
  [$block findInst $name] setPlacementStatus FIRM
}

# signal pins are frozen at release 1.0.1's places, which the committed abstract holds; placed
# from the netlist again, 1,170 of the 1,188 pins moved, because the placer follows the cells
# that each pin drives
set abstract [open $::env(FROZEN_PINS_LEF)]
set pin_name {}
set layer_name {}
set frozen 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
while {[gets $abstract line] >= 0} {
  if {[regexp {^  PIN (\S+)$} $line -> pin_name]} {
    set layer_name {}
  } elseif {[regexp {^      LAYER (\S+) ;} $line -> layer_name]} {
  } elseif {[regexp {^        RECT (\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && $pin_name ni {VDD VSS}} {
    set bterm [$block findBTerm $pin_name]
    if {$bterm eq "NULL"} {
      error "the frozen abstract has pin $pin_name, which the netlist does not"
    }
    if {[llength [$bterm getBPins]] > 0} {
      error "pin $pin_name has more than one shape in the frozen abstract"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer_name] \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
    incr frozen
  }
}
close $abstract
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "pins missing from the frozen abstract: [lrange $unplaced 0 9]"
}
puts "pins: $frozen placed from $::env(FROZEN_PINS_LEF)"

# taps, rows cut around the macros
set taps {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP"} {
      lappend taps [list [$master getWidth] [$master getName]]
    }
  }
}
set tap [lindex [lsort -index 0 -integer [lsort -index 1 $taps]] 0 1]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap -halo_width_x 2.16 -halo_width_y 1.08

write_db $::env(PNR_DIR)/1_floorplan.odb
write_def $::env(PNR_DIR)/1_floorplan.def
