# The stream counters' register array in rows and columns (a trial script,
# not part of the flow; runs/newmarket_agg_route_7.rst)
#
# Each counter pair (lane, stream) has its own clock gate and 64 registers
# (words_count and frames_count), and each bit's registers share one write
# net and one read multiplexer. Left to global placement, the registers
# gather by bit, so each pair's gated clock spans the whole array. The
# trial puts pair r in placement rows 3r (words) and 3r+1 (frames) and bit
# b in column b, so that a pair's clock runs along its rows and a bit's
# write net down its column. array_place fixes the registers (FIRM) before
# global placement; array_release frees them after it. The trial clone
# sourced array_place from a PRE_GLOBAL_PLACE_TCL hook and array_release
# at the end of the top's post-placement hook; lattice_gp.tcl runs the
# same on a placement database alone.
#
# Settings (environment, optional): ARRAY_X0_UM, ARRAY_Y0_UM (lower left,
# 272.0 and 121.0), ARRAY_COLUMN_SITES (column pitch, 46 sites),
# ARRAY_ROWS_PER_PAIR (3), ARRAY_CONTEXTS (streams per lane, 22).

proc array_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc array_place {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {round([array_setting ARRAY_X0_UM 272.0] * $dbu)}]
  set y0 [expr {round([array_setting ARRAY_Y0_UM 121.0] * $dbu)}]
  set pitch_sites [array_setting ARRAY_COLUMN_SITES 46]
  set rows_per_pair [array_setting ARRAY_ROWS_PER_PAIR 3]
  set contexts [array_setting ARRAY_CONTEXTS 22]

  # Placement rows by their origin's y, and the fixed cells in each
  set rows_at [dict create]
  foreach row [$block getRows] {
    set origin [$row getOrigin]
    dict lappend rows_at [lindex $origin 1] $row
  }
  set ys [lsort -integer [dict keys $rows_at]]
  set busy [dict create]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set x_end [expr {$x0 + 33 * $pitch_sites * $site_width}]
  set y_end [expr {$y0 + (4 * $contexts * $rows_per_pair + 2) * 270}]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x_end || [$box yMax] <= $y0 || [$box yMin] >= $y_end} {
      continue
    }
    foreach y $ys {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend busy $y [list [$box xMin] [$box xMax]]
      }
    }
  }

  # First placement row at or above y0
  set first -1
  for {set i 0} {$i < [llength $ys]} {incr i} {
    if {[lindex $ys $i] >= $y0} {
      set first $i
      break
    }
  }
  if {$first < 0} {
    error "array: no placement row at or above $y0"
  }

  set placed 0
  for {set lane 0} {$lane < 4} {incr lane} {
    for {set stream 0} {$stream < $contexts} {incr stream} {
      set pair [expr {$lane * $contexts + $stream}]
      foreach kind {words frames} offset {0 1} {
        set index [expr {$first + $rows_per_pair * $pair + $offset}]
        if {$index >= [llength $ys]} {
          error "array: pair $pair runs off the top row"
        }
        set y [lindex $ys $index]
        set row ""
        foreach candidate [dict get $rows_at $y] {
          set rbox [$candidate getBBox]
          if {$x0 >= [$rbox xMin] && $x0 < [$rbox xMax]} {
            set row $candidate
          }
        }
        if {$row eq ""} {
          error "array: no placement row at y $y covers x $x0"
        }
        set rbox [$row getBBox]
        set site_w [[$row getSite] getWidth]
        set row_x [lindex [$row getOrigin] 0]
        set orient [$row getOrient]
        set taken [expr {[dict exists $busy $y] ? [dict get $busy $y] : {}}]
        for {set bit 0} {$bit < 32} {incr bit} {
          set name "u_counters.g_lane\\\[$lane\\\].g_stream\\\[$stream\\\].${kind}_count\\\[$bit\\\]\$_DFF_P_"
          set inst [$block findInst $name]
          if {$inst eq "NULL" || $inst eq ""} {
            error "array: no register $name"
          }
          set width [[$inst getMaster] getWidth]
          set x [expr {$x0 + $bit * $pitch_sites * $site_w}]
          set x [expr {$row_x + (($x - $row_x + $site_w - 1) / $site_w) * $site_w}]
          # Step right past a tap or a fixed cell
          set moved 1
          while {$moved} {
            set moved 0
            foreach span $taken {
              lassign $span a b
              if {$x < $b && $x + $width > $a} {
                set x [expr {$row_x + (($b - $row_x + $site_w - 1) / $site_w) * $site_w}]
                set moved 1
              }
            }
          }
          if {$x + $width > [$rbox xMax]} {
            error "array: $name runs off its row"
          }
          $inst setOrient $orient
          $inst setLocation $x $y
          $inst setPlacementStatus FIRM
          lappend taken [list $x [expr {$x + $width}]]
          incr placed
        }
      }
    }
  }
  puts "array: $placed registers in [expr {4 * $contexts}] pairs of rows and 32 columns from ([expr {$x0 / double($dbu)}], [expr {[lindex $ys $first] / double($dbu)}])"
}

# After global placement the registers move again like any other cell
proc array_release {} {
  set block [ord::get_db_block]
  set freed 0
  foreach inst [$block getInsts] {
    if {[string match {u_counters.g_lane*_count*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
      incr freed
    }
  }
  puts "array: $freed registers released"
}
