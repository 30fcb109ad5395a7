# Spare cells, sourced by placement after global placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)

# Keep-outs: each macro with its halo, and the channels between macros.
# Legalization keeps every cell out of the channels' partial blockages, and
# moved clusters that were put there 17 um south.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc keepout_at {x y margin} {
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin} {
      return $box
    }
  }
  return {}
}

# Cluster points at the centres of a grid over the core. A point that falls
# in a keep-out moves to its nearest side, a cluster width clear of it, and
# is dropped if another cluster already stands within half a pitch.
set core [$block getCoreArea]
lassign $::env(SPARE_PITCH) pitch_x pitch_y
set columns [expr {int(ceil(double([$core dx]) / $dbu / $pitch_x))}]
set rows [expr {int(ceil(double([$core dy]) / $dbu / $pitch_y))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set width [expr {round($::env(SPARE_CLUSTER_WIDTH) * $dbu)}]
set spacing [expr {min($step_x, $step_y) / 2}]

set points {}
set moved {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    if {[keepout_at $x $y $width] eq {}} {
      lappend points [list $x $y]
      continue
    }
    for {set tries 0} {$tries < 4} {incr tries} {
      set box [keepout_at $x $y $width]
      if {$box eq {}} {
        lappend moved [list $x $y]
        break
      }
      lassign $box x0 y0 x1 y1
      set best {}
      foreach candidate [list [list [expr {$x0 - $width}] $y] [list [expr {$x1 + $width}] $y] \
                             [list $x [expr {$y0 - $width}]] [list $x [expr {$y1 + $width}]]] {
        lassign $candidate cx cy
        if {$cx < [$core xMin] + $width || $cx > [$core xMax] - $width
            || $cy < [$core yMin] + $width || $cy > [$core yMax] - $width} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      if {$best eq {}} {
        break
      }
      lassign $best distance x y
    }
  }
}
foreach point $moved {
  lassign $point x y
  set near 0
  foreach other $points {
    if {hypot($x - [lindex $other 0], $y - [lindex $other 1]) < $spacing} {
      set near 1
      break
    }
  }
  if {!$near} {
    lappend points $point
  }
}

# Cells of a cluster, in lines of the cluster width centred on its point.
# Every input is tied low and every output is left open. The gates and the
# flops have a tie cell each, and the tie nets are dont_touch too, so that
# repair does not buffer them.
set tie_master [$db findMaster $::env(SPARE_TIE_CELL)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set mix {}
set line_length [expr {2 * [$tie_master getWidth]}]
foreach {cell copies} $::env(SPARE_MIX) {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "No spare cell $cell in the kit"
  }
  lappend mix $master $copies
  set line_length [expr {$line_length + $copies * [$master getWidth]}]
}
set lines [expr {int(ceil(double($line_length) / $width))}]

proc spare_name {cluster master index} {
  regsub {_ASAP7_75t_\w+$} [$master getName] {} kind
  return $::prefix${cluster}_${kind}_$index
}

set cluster 0
set gates 0
set flops 0
foreach point $points {
  lassign $point centre_x centre_y
  set cells {}
  set low {}
  foreach index {0 1} {
    set tie [odb::dbInst_create $block $tie_master [spare_name $cluster $tie_master $index]]
    set net [odb::dbNet_create $block ${prefix}${cluster}_low_$index]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend cells $tie
    lappend low $net
  }

  foreach {master copies} $mix {
    for {set index 0} {$index < $copies} {incr index} {
      set inst [odb::dbInst_create $block $master [spare_name $cluster $master $index]]
      set net [lindex $low [$master isSequential]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      # Flops stay free of dont_touch, on which the tree builder stops
      if {[$master isSequential]} {
        incr flops
      } else {
        $inst setDoNotTouch 1
        incr gates
      }
      lappend cells $inst
    }
  }
  foreach tie [lrange $cells 0 1] net $low {
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
  }

  set left [expr {$centre_x - $width / 2}]
  set x $left
  set y [expr {$centre_y - $lines * $row_height / 2}]
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$x + $cell_width > $left + $width} {
      set x $left
      set y [expr {$y + $row_height}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + $cell_width}]
  }
  incr cluster
}
puts [format "Spares: %d clusters on a %d x %d grid, %d gates and %d flops" $cluster $columns $rows $gates $flops]
