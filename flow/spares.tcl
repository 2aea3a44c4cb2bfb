# spare cells for fixes in metal alone (the plan, section "Spare cells")
# sourced by the placement stage after the incremental placement that follows the scan stitch and before the
# first repair, so that legalization, repair and the clock tree see the spares while the stitch never takes them
#
# every spare's name starts with spare_; a cluster's cells are spare_<cluster>_<kind>_<k>, where the cluster
# is c00, c01, ... on the grid and in the channels, and apb for the pclk flop near the APB registers
# gates and tie cells are marked do-not-touch so that repair neither sizes nor removes them; the flops are not,
# because the tree builder must reconnect their clock pins and stops at a marked flop
set spare_prefix spare_
set spare_suffix _ASAP7_75t_L

# the mix of one cluster: kind, master, count
set spare_mix {
  inv1   INVx1     4
  inv3   INVx3     2
  buf2   BUFx2     3
  buf4   BUFx4f    2
  nand2  NAND2x1   6
  nor2   NOR2x1    5
  ao21   AO21x1    3
  ao22   AO22x1    3
  oa21   OA21x2    3
  oa22   OA22x2    3
  xor2   XOR2x1    2
  xnor2  XNOR2x1   2
  hold1  HB1xp67   1
  hold3  HB3xp67   1
  flop   SDFHx1    2
}
set spare_tie TIELOx1
set spare_tie_fanout 16

# grid of about 30 um over the core; a point on the line buffer row is dropped, since the channel clusters
# serve it, and a point on another macro's halo or on the monitor keep-out moves to the nearest point of an
# open row at least spare_row_min um long, if one lies within spare_reach
set spare_columns 7
set spare_rows 4
set spare_halo 2.16
set spare_reach 8.0
set spare_row_min 10.0

proc spare_um {value} {
  return [ord::dbu_to_microns $value]
}

proc spare_blocked_boxes {} {
  global spare_halo
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[spare_um [$box xMin]] - $spare_halo}] [expr {[spare_um [$box yMin]] - $spare_halo}] \
        [expr {[spare_um [$box xMax]] + $spare_halo}] [expr {[spare_um [$box yMax]] + $spare_halo}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
  }
  return $boxes
}

proc spare_inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# the open row point nearest to (x, y), as {x y distance}, or {} if none lies within reach
proc spare_open_point {x y boxes reach {row_min 0.0}} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set x0 [spare_um [$box xMin]]
    set x1 [spare_um [$box xMax]]
    set y0 [spare_um [$box yMin]]
    set y1 [spare_um [$box yMax]]
    set ry [expr {($y0 + $y1) / 2.0}]
    if {$x1 - $x0 < $row_min} {
      continue
    }
    set rx [expr {min(max($x, $x0 + 3.0), $x1 - 3.0)}]
    if {$rx < $x0 || [spare_inside $rx $ry $boxes]} {
      continue
    }
    set d [expr {hypot($rx - $x, $ry - $y)}]
    if {$d <= $reach && ($best eq {} || $d < [lindex $best 2])} {
      set best [list $rx $ry $d]
    }
  }
  return $best
}

proc spare_insert {} {
  global spare_prefix spare_suffix spare_mix spare_tie spare_tie_fanout spare_columns spare_rows spare_reach spare_row_min
  global spare_halo
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set core_x0 [spare_um [$core xMin]]
  set core_y0 [spare_um [$core yMin]]
  set core_x1 [spare_um [$core xMax]]
  set core_y1 [spare_um [$core yMax]]
  set boxes [spare_blocked_boxes]

  # the line buffer row with its halo
  set line_macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set box [$inst getBBox]
      lappend line_macros [list [spare_um [$box xMin]] [spare_um [$box xMax]] [spare_um [$box yMin]]]
    }
  }
  if {[llength $line_macros] != 8} {
    error "spares: expected 8 line buffer macros, found [llength $line_macros]"
  }
  set line_macros [lsort -real -index 0 $line_macros]
  set line_row [list [expr {[lindex $line_macros 0 0] - $spare_halo}] [expr {[lindex $line_macros 0 2] - $spare_halo}] \
    [expr {[lindex $line_macros end 1] + $spare_halo}] [expr {$core_y1 + 1.0}]]

  # grid points
  set anchors {}
  set pitch_x [expr {($core_x1 - $core_x0) / $spare_columns}]
  set pitch_y [expr {($core_y1 - $core_y0) / $spare_rows}]
  for {set j 0} {$j < $spare_rows} {incr j} {
    for {set i 0} {$i < $spare_columns} {incr i} {
      set x [expr {$core_x0 + ($i + 0.5) * $pitch_x}]
      set y [expr {$core_y0 + ($j + 0.5) * $pitch_y}]
      if {[spare_inside $x $y [list $line_row]]} {
        puts [format "spares: grid point (%.1f, %.1f) falls on the line buffer row, served by the channel clusters" $x $y]
        continue
      }
      set point [spare_open_point $x $y $boxes $spare_reach $spare_row_min]
      if {$point eq {}} {
        error [format "spares: grid point (%.1f, %.1f) has no open row within %.1f um" $x $y $spare_reach]
      }
      if {[lindex $point 2] > 0.5} {
        puts [format "spares: grid point (%.1f, %.1f) moved %.1f um to an open row" $x $y [lindex $point 2]]
      }
      lappend anchors [list grid [lindex $point 0] [lindex $point 1]]
    }
  }
  puts [format "spares: grid pitch %.1f x %.1f um" $pitch_x $pitch_y]

  # the north end of each channel between the line buffer pairs, where the AXI read data registers lie far
  # from any open row: the channel's centre, 6 um below the core's top edge
  for {set k 0} {$k + 1 < [llength $line_macros]} {incr k} {
    set east [lindex $line_macros $k 1]
    set west [lindex $line_macros [expr {$k + 1}] 0]
    if {$west - $east > 4.0} {
      lappend anchors [list channel [expr {($east + $west) / 2.0}] [expr {$core_y1 - 6.0}]]
    }
  }

  # cells of one cluster, packed row by row around its anchor
  set row_height [spare_um [[[lindex [$block getRows] 0] getSite] getHeight]]
  set site_width [spare_um [[[lindex [$block getRows] 0] getSite] getWidth]]
  set count 0
  set clusters {}
  foreach anchor $anchors {
    lassign $anchor kind ax ay
    set name [format "c%02d" [llength $clusters]]
    set limit [expr {$kind eq "channel" ? 6.0 : 8.0}]
    set cells {}
    foreach {cell_kind master number} $spare_mix {
      for {set k 0} {$k < $number} {incr k} {
        lappend cells [list ${spare_prefix}${name}_${cell_kind}_$k ${master}${spare_suffix}]
      }
    }
    lappend clusters [list $name $kind $ax $ay [spare_cluster $name $cells $ax $ay $limit $row_height $site_width]]
    incr count [llength $cells]
  }

  # one pclk flop near the APB registers, at their mean place
  set apb_x 0.0
  set apb_y 0.0
  set apb_n 0
  foreach inst [$block getInsts] {
    if {[string match u_apb.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      set apb_x [expr {$apb_x + [spare_um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      set apb_y [expr {$apb_y + [spare_um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      incr apb_n
    }
  }
  if {$apb_n == 0} {
    error "spares: no APB register found for the pclk spare flop"
  }
  set apb [spare_open_point [expr {$apb_x / $apb_n}] [expr {$apb_y / $apb_n}] $boxes 20.0]
  set cells [list [list ${spare_prefix}apb_flop_0 SDFHx1${spare_suffix}]]
  lappend clusters [list apb pclk {*}[lrange $apb 0 1] [spare_cluster apb $cells {*}[lrange $apb 0 1] 6.0 $row_height $site_width pclk]]
  incr count

  foreach cluster $clusters {
    lassign $cluster name kind x y ties
    puts [format "spares: cluster %s (%s) at %.2f %.2f, %d tie cells" $name $kind $x $y $ties]
  }
  puts "spares: [expr {[llength $clusters] - 1}] clusters and the APB flop, $count spare cells besides the tie cells"
}

# create one cluster's cells, tie their inputs low, join the flops to the clock; returns the tie cell count
proc spare_cluster {name cells ax ay limit row_height site_width {clock clk}} {
  global spare_prefix spare_suffix spare_tie spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set clock_net [[$block findBTerm $clock] getNet]

  # inputs to tie: every input of a gate; data, scan-in and scan-enable of a flop
  set inputs {}
  set placed {}
  set marked {}
  foreach cell $cells {
    lassign $cell inst_name master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $inst_name]
    if {[$master isSequential]} {
      [$inst findITerm CLK] connect $clock_net
      foreach pin {D SI SE} {
        lappend inputs [$inst findITerm $pin]
      }
    } else {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          lappend inputs [$inst findITerm [$mterm getName]]
        }
      }
      lappend marked $inst
    }
    lappend placed $inst
  }
  set tie_master [$db findMaster ${spare_tie}${spare_suffix}]
  set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
  for {set t 0} {$t < $ties} {incr t} {
    set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${name}_tie_$t]
    set net [odb::dbNet_create $block ${spare_prefix}${name}_tie_${t}_lo]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$t * $spare_tie_fanout}] [expr {($t + 1) * $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend marked $tie
    $net setDoNotTouch 1
    lappend placed $tie
  }
  # marked once connected, since a marked cell's pins can no longer be connected
  foreach inst $marked {
    $inst setDoNotTouch 1
  }

  # rows of at most limit um, centred on the anchor, alternately above and below it
  set rows {}
  set current {}
  set width 0.0
  foreach inst $placed {
    set w [spare_um [[$inst getMaster] getWidth]]
    if {$width + $w > $limit && $current ne {}} {
      lappend rows [list $width $current]
      set current {}
      set width 0.0
    }
    lappend current $inst
    set width [expr {$width + $w}]
  }
  lappend rows [list $width $current]
  set base [expr {floor($ay / $row_height) * $row_height}]
  for {set r 0} {$r < [llength $rows]} {incr r} {
    lassign [lindex $rows $r] width insts
    set step [expr {($r + 1) / 2 * ($r % 2 ? 1 : -1)}]
    set y [expr {$base + $step * $row_height}]
    set x [expr {round(($ax - $width / 2.0) / $site_width) * $site_width}]
    foreach inst $insts {
      $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [spare_um [[$inst getMaster] getWidth]]}]
    }
  }
  return $ties
}

spare_insert
