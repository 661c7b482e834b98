# Free pin places along one die edge on one layer, as edge_slots gives them,
# but on every other track of those that keep 'clearance' microns from each
# supply wire on the layer, so that a wire on the track runs clear of the
# straps from edge to edge.
proc strap_free_slots {side from to layer clearance} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [$tech findLayer $layer]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $tech_layer} {
          continue
        }
        if {$side in {west east}} {
          lappend straps [list [$wire yMin] [$wire yMax]]
        } else {
          lappend straps [list [$wire xMin] [$wire xMax]]
        }
      }
    }
  }
  set keep [expr {round($clearance * $dbu)}]
  set grid [$block findTrackGrid $tech_layer]
  if {$side in {west east}} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set slots {}
  set index 0
  foreach track $tracks {
    set position [expr {double($track) / $dbu}]
    if {$position < $from || $position > $to} {
      continue
    }
    set free 1
    foreach strap $straps {
      lassign $strap low high
      if {$track > $low - $keep && $track < $high + $keep} {
        set free 0
        break
      }
    }
    if {$free && [incr index] % 2 == 0} {
      lappend slots [list $layer $position]
    }
  }
  return $slots
}
