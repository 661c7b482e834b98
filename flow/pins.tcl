# Free pin places along one die edge, from 'from' to 'to' microns along it,
# on every other track of each layer, as {layer position} sorted by position.
proc edge_slots {side from to layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set slots {}
  foreach name $layers {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    if {$side in {west east}} {
      set tracks [$grid getGridY]
    } else {
      set tracks [$grid getGridX]
    }
    set index 0
    foreach track $tracks {
      set position [expr {double($track) / $dbu}]
      if {$position >= $from && $position <= $to && [incr index] % 2 == 0} {
        lappend slots [list $name $position]
      }
    }
  }
  return [lsort -real -index 1 $slots]
}

# Places the ports in their order, spread evenly over the slots.
proc place_in_order {side ports slots} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  set room [llength $slots]
  if {$count > $room} {
    error "$count ports need more than the $room free tracks on the $side edge"
  }
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {$index * $room / $count}]] layer position
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Port names of the design that match the pattern, bits in index order.
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      regexp {\[(\d+)\]$} $name -> bit
      if {![info exists bit]} {
        set bit 0
      }
      lappend names [list $name $bit]
      unset bit
    }
  }
  return [lmap pair [lsort -integer -index 1 [lsort -index 0 $names]] { lindex $pair 0 }]
}

# The single bit of a bus port, or the port of that name.
proc port_bit {name bit} {
  set block [ord::get_db_block]
  if {[$block findBTerm "$name\[$bit\]"] ne "NULL"} {
    return "$name\[$bit\]"
  }
  return $name
}
