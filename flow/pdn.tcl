set design_db $::env(PNR_DIR)/1_scan.odb
source flow/setup.tcl
source flow/bumps.tcl
set_thread_count $::env(PNR_THREADS)
set block [ord::get_db_block]

# the platform gives M8 and M9 no resistance, which stops the drop analysis, so they
# take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set sites [bump_sites]
lassign [monitor_site] monitor_x monitor_y

# straps of one net at centre + k pitches, for k from first to last, kept inside the core
proc straps {layer net width pitch centre first last} {
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set origin $::core_x0
    set limit $::core_x1
  } else {
    set origin $::core_y0
    set limit $::core_y1
  }
  while {$centre + $first * $pitch - $width / 2.0 < $origin + 0.5} {
    incr first
  }
  while {$centre + $last * $pitch + $width / 2.0 > $limit - 0.5} {
    incr last -1
  }
  if {$last >= $first} {
    add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch -nets $net \
      -offset [expr {$centre + $first * $pitch - $origin}] -number_of_straps [expr {$last - $first + 1}]
  }
}

# every supply strap of one net on one layer, widened about its centre line
proc widen {layer width} {
  set half [expr {[ord::microns_to_dbu $width] / 2}]
  foreach net {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[[$box getTechLayer] getDirection] eq "VERTICAL"} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          set shape [list [expr {$centre - $half}] [$box yMin] [expr {$centre + $half}] [$box yMax]]
        } else {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          set shape [list [$box xMin] [expr {$centre - $half}] [$box xMax] [expr {$centre + $half}]]
        }
        set strap_layer [$box getTechLayer]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $strap_layer {*}$shape STRIPE
      }
    }
  }
}

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# lower mesh
# the thin M1 and M2 rails carry the cell current to an M5 pair every 2.7 um, half the
# platform's pitch, and M6 pairs every 5.4 um
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# upper mesh
# M7, M8 and M9 straps repeat every 6.25 um for each net, eight to the bump pitch, VDD a
# quarter period west (south) of each bump column (row) and VSS a quarter east (north),
# so that every 16 um pad lies over three M9 straps of its own rail
set top_pitch 6.25
set reach 100
straps M7 VDD 0.544 $top_pitch [expr {$monitor_x - $top_pitch / 4.0}] -$reach $reach
straps M7 VSS 0.544 $top_pitch [expr {$monitor_x + $top_pitch / 4.0}] -$reach $reach

# M8 and M9 are drawn 1 um wide and widened to 2 um once the grid is built, because the
# grid builder drops a wide strap that comes within 2 um of another net's, where the rules
# ask 1 um at this width, and 2 um is the widest that M8 and M9 allow
straps M8 VDD 1.0 $top_pitch [expr {$monitor_y - $top_pitch / 4.0}] -$reach $reach
straps M9 VDD 1.0 $top_pitch [expr {$monitor_x - $top_pitch / 4.0}] -$reach $reach
straps M9 VSS 1.0 $top_pitch [expr {$monitor_x + $top_pitch / 4.0}] -$reach $reach

# lost VDD bump
# the bump over the monitor carries its sense line, so VDD around it comes from VDD bumps
# 50 to 100 um away, while VSS has bumps on both sides of it. Within one bump pitch of
# the site M5 and M7 get a VDD strap between their regular pairs, and in the southern
# half of the die every second VSS strap on M8 is VDD.
set m5_first [expr {$core_x0 + 0.3 + (0.12 + 0.072) / 2.0 + 1.35}]
straps M5 VDD 0.12 2.7 $m5_first [expr {int(floor(($monitor_x - $bump_pitch - $m5_first) / 2.7))}] \
  [expr {int(floor(($monitor_x + $bump_pitch - $m5_first) / 2.7))}]
set pitches [expr {int($bump_pitch / $top_pitch)}]
straps M7 VDD 0.544 $top_pitch [expr {$monitor_x + $top_pitch / 2.0}] -$pitches [expr {$pitches - 1}]
set vss_centre [expr {$monitor_y + $top_pitch / 4.0}]
set north [expr {int(ceil(($bump_pitch / 2.0 - $top_pitch / 4.0) / $top_pitch))}]
straps M8 VSS 1.0 $top_pitch $vss_centre $north $reach
straps M8 VSS 1.0 [expr {2 * $top_pitch}] $vss_centre -$reach [expr {($north - 1) / 2}]
straps M8 VDD 1.0 [expr {2 * $top_pitch}] [expr {$vss_centre + $top_pitch}] -$reach [expr {($north - 2) / 2}]

# row ends beside the macros
# rows start about 2.2 um from each macro, up to a pitch short of the next M5 pair, and
# their thin rails feed a cell at the row end poorly (the tree puts a buffer at each
# macro's clock pin), so each side of a macro gets two M5 pairs inside the rows, 1.35 um
# apart. Each pair is one stripe of both nets, because the grid builder silently drops a
# one-strap stripe of VSS.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[ord::dbu_to_microns [$box xMin]] - 2.6}]
  set east [expr {[ord::dbu_to_microns [$box xMax]] + 2.6}]
  foreach side [list $west [expr {$west - 1.35}] $east [expr {$east + 1.35}]] {
    if {$side - 0.156 > $core_x0 + 0.5 && $side + 0.156 < $core_x1 - 0.5} {
      add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset [expr {$side - 0.096 - $core_x0}] \
        -number_of_straps 1
    }
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros
# each macro draws 3 mW through its M4 rails, so M5 pairs at half the core pitch cross
# them and join the core's M6 pairs above
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# north of the last bump row
# the line buffer macros and their channels lie up to 38 um beyond the last bump row and
# draw about half of the block's power, so from the bottom of that row's pads to the core's
# top M6 gets a pair between its regular pairs and M7 a strap of each net between its
# regular straps. The grid builder can't confine a stripe to part of the core, so these
# are drawn here and get their vias with the upper mesh's below.
set north_y0 [expr {[lindex [lsort -real -index 2 $sites] end 2] - $bump_pad / 2.0}]
set north_y1 [expr {$core_y1 - 0.5}]
proc supply_box {net layer x0 y0 x1 y1} {
  set swire [lindex [[[ord::get_db_block] findNet $net] getSWires] 0]
  odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] STRIPE
}

# the M6 pairs stop short of the macros' pin edges, where the router climbs from the M4
# pins and met end-of-line faults on M5 beside them
set spans [list [list [expr {$core_x0 + 0.5}] [expr {$core_x1 - 0.5}]]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_box [$iterm getBBox]
      lappend pin_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    }
  }
  if {[llength $pin_x] == 0} {
    error "macro [$inst getName] has no signal pin"
  }
  set centre [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set edge [ord::dbu_to_microns [expr {$mean < $centre ? [$box xMin] : [$box xMax]}]]
  set gap [expr {$mean < $centre ? [list [expr {$edge - 1.5}] [expr {$edge + 1.0}]] : [list [expr {$edge - 1.0}] [expr {$edge + 1.5}]]}]
  set kept {}
  foreach span $spans {
    lassign $span left right
    if {[lindex $gap 1] <= $left || [lindex $gap 0] >= $right} {
      lappend kept $span
      continue
    }
    if {[lindex $gap 0] > $left} {
      lappend kept [list $left [lindex $gap 0]]
    }
    if {[lindex $gap 1] < $right} {
      lappend kept [list [lindex $gap 1] $right]
    }
  }
  set spans $kept
}
set north_m6 0
for {set bottom [expr {$core_y0 + 0.513 + 2.7}]} {$bottom + 0.672 < $north_y1} {set bottom [expr {$bottom + 5.4}]} {
  if {$bottom < $north_y0} {
    continue
  }
  foreach span $spans {
    lassign $span left right
    supply_box VDD M6 $left $bottom $right [expr {$bottom + 0.288}]
    supply_box VSS M6 $left [expr {$bottom + 0.384}] $right [expr {$bottom + 0.672}]
  }
  incr north_m6
}

# an M7 strap keeps 0.6 um from every other one, such as those around the lost bump
set m7_straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        lappend m7_straps [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
      }
    }
  }
}
set north_m7 0
set vdd_centre [expr {$monitor_x - $top_pitch / 4.0}]
for {set k -$reach} {$k <= $reach} {incr k} {
  foreach {net offset} [list VDD [expr {$top_pitch / 4.0}] VSS [expr {3.0 * $top_pitch / 4.0}]] {
    set centre [expr {$vdd_centre + $k * $top_pitch + $offset}]
    set x0 [expr {$centre - 0.272}]
    set x1 [expr {$centre + 0.272}]
    if {$x0 < $core_x0 + 0.5 || $x1 > $core_x1 - 0.5} {
      continue
    }
    set clear 1
    foreach strap $m7_straps {
      if {[lindex $strap 1] > $x0 - 0.6 && [lindex $strap 0] < $x1 + 0.6} {
        set clear 0
      }
    }
    if {$clear} {
      supply_box $net M7 $x0 $north_y0 $x1 $north_y1
      incr north_m7
    }
  }
}
puts "north of the bump rows: $north_m6 M6 pairs, $north_m7 M7 straps"

# widen M8 and M9, then make every via from M5 up again, so that the arrays fill the
# widened crossings and the straps north of the bump rows are joined
widen M8 2.0
widen M9 2.0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] in {M5 M6 M7 M8}} {
        odb::dbSBox_destroy $box
      }
    }
  }
}
pdngen -reset
define_pdn_grid -existing
add_pdn_connect -grid existing_grid -layers {M5 M6}
add_pdn_connect -grid existing_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid existing_grid -layers {M7 M8}
add_pdn_connect -grid existing_grid -layers {M8 M9} -cut_pitch 0.114
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -dont_require_terminals
}

# feed points for sign-off
# every bump lands on its own rail's M9 straps under its pad, with a point every 2 um
# along each such strap, and the VDD bump over the monitor feeds nothing
set feeds [dict create VDD {} VSS {}]
set half [expr {$bump_pad / 2.0}]
foreach site $sites {
  lassign $site net x y
  if {abs($x - $monitor_x) < 1e-3 && abs($y - $monitor_y) < 1e-3} {
    continue
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set centre [expr {([ord::dbu_to_microns [$box xMin]] + [ord::dbu_to_microns [$box xMax]]) / 2.0}]
      if {abs($centre - $x) > $half} {
        continue
      }
      for {set point [expr {$y - $half + 1.0}]} {$point < $y + $half} {set point [expr {$point + 2.0}]} {
        if {$point > [ord::dbu_to_microns [$box yMin]] && $point < [ord::dbu_to_microns [$box yMax]]} {
          dict lappend feeds $net [format {["M9", %.3f, %.3f]} $centre $point]
        }
      }
    }
  }
}

set toml [open $::env(PNR_DIR)/power_sources.toml w]
puts $toml "# generated by flow/pdn.tcl: M9 feed points under each bump pad, none at the monitor's site"
puts $toml "\[power\]"
foreach net {VDD VSS} {
  if {[llength [dict get $feeds $net]] == 0} {
    error "no feed point for $net"
  }
  puts $toml "sources.$net = \[\n  [join [dict get $feeds $net] ",\n  "],\n\]"
  puts "feed points: $net [llength [dict get $feeds $net]]"
}
close $toml

write_db $::env(PNR_DIR)/2_pdn.odb
write_def $::env(PNR_DIR)/2_pdn.def
