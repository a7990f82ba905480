# Split every global-route guide longer than a limit into pieces of at most that length
#
# Below about a hundred violations the detailed router turns to its guides-tiles passes,
# which give each violation a worker as large as the guide of its net that meets it
# (OpenROAD's FlexDR::guideTilesFlow, read in its public source). The trunk's M6 guides
# along the bank row are 80 um long, and run top_28's first such pass ran on one thread
# for over an hour. The router merges touching guides of a layer by their gcell intervals
# before it routes (its guide processor, also read in its public source), so shorter pieces
# should change the workers of those passes and not the region that a net routes in. Not
# yet run in a detailed route.

proc split_guides {limit_um} {
  set block [ord::get_db_block]
  set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
  # cut only on the global router's grid lines, where its guides begin and end
  set grid [$block getGCellGrid]
  set lines_x [lsort -integer -unique [$grid getGridX]]
  set lines_y [lsort -integer -unique [$grid getGridY]]
  set split 0
  set pieces 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set low [expr {$horizontal ? $x0 : $y0}]
      set high [expr {$horizontal ? $x1 : $y1}]
      if {$high - $low <= $limit} {
        continue
      }
      # the cuts: from each cut, the farthest grid line within the limit, or the next one
      set cuts [list $low]
      set lines [expr {$horizontal ? $lines_x : $lines_y}]
      while {$high - [lindex $cuts end] > $limit} {
        set from [lindex $cuts end]
        set best ""
        foreach line $lines {
          if {$line <= $from} {
            continue
          }
          if {$line >= $high} {
            break
          }
          if {$best eq "" || $line - $from <= $limit} {
            set best $line
          }
          if {$line - $from > $limit} {
            break
          }
        }
        if {$best eq ""} {
          break
        }
        lappend cuts $best
      }
      lappend cuts $high
      if {[llength $cuts] < 3} {
        continue
      }
      set layer [$guide getLayer]
      set via_layer [$guide getViaLayer]
      set congested [$guide isCongested]
      odb::dbGuide_destroy $guide
      foreach from [lrange $cuts 0 end-1] to [lrange $cuts 1 end] {
        # pieces meet edge to edge, so that the router joins them again
        if {$horizontal} {
          set piece [odb::new_Rect $from $y0 $to $y1]
        } else {
          set piece [odb::new_Rect $x0 $from $x1 $to]
        }
        odb::dbGuide_create $net $layer $via_layer $piece $congested
        incr pieces
      }
      incr split
    }
  }
  puts "split guides: $split guides over $limit_um um split into $pieces pieces on the router's grid"
}
