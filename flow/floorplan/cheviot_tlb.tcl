set die_box [$block getDieArea]
set die_width [expr {double([$die_box xMax]) / $dbu}]
set die_height [expr {double([$die_box yMax]) / $dbu}]

# PARTITIONS
# Coalescers fill the four corners against the west and east edges, flipped
# so that each one's band-side corner faces the die centre. tlb_banks sits in
# the centre column, just north of a strip of top-level rows on the south
# edge. Over tlb_banks only M7 is free, so without the strip an ldret_out wire
# that reaches the bank's north edge one gcell off its pin's column has no
# layer on which to step across (GRT-0116 in the bottom gcell row).
foreach {name orientation} $partition_orientations {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no partition instance $name"
  }
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set x [expr {$orientation in {R0 MX} ? 0 : $die_width - $width}]
  set y [expr {$orientation in {R0 MY} ? floor(($die_height - $height) / 0.192) * 0.192 : 0}]
  if {[$master getName] eq "tlb_banks"} {
    set x [expr {($die_width - $width) / 2}]
    set y $bus_strip
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set centre_x [expr {$die_width / 2}]
set tlb_top [expr {double([[[$block findInst u_tlb] getBBox] yMax]) / $dbu}]

# REGFILES
# Both stand in the middle of the north region, between the band and the
# north edge, one halo either side of the centre line, with their pins facing
# out to the PMT logic on either side.
set regfiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    lappend regfiles $inst
  }
}
set regfiles [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $regfiles]
set north_bottom [expr {($die_height + $band_height) / 2}]
set regfile_y [expr {($north_bottom + $die_height) / 2}]
set index 0
foreach inst $regfiles {
  set master [$inst getMaster]
  set width [expr {double([$master getWidth]) / $dbu}]
  set x [expr {$index == 0 ? $centre_x - $width - $macro_halo : $centre_x + $macro_halo}]
  place_macro -macro_name [$inst getName] -location [list $x $regfile_y] \
    -orientation [lindex $regfile_orientations $index]
  $inst setPlacementStatus FIRM
  incr index
}

# QUADRANT PORTS
# Each lies on the die edge level with the coalescer pin that it feeds, on
# the same layer, since the coalescer touches that edge.
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(q[0-3])_} $name -> quadrant]} {
    continue
  }
  set side [dict get $quadrant_sides $quadrant]
  set net [$bterm getNet]
  set pin ""
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "coalescer"} {
        set pin $iterm
        break
      }
    }
  }
  if {$pin eq ""} {
    error "port $name reaches no coalescer pin"
  }
  set box [$pin getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set shape [lindex [[lindex [[$pin getMTerm] getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  set x [expr {$side eq "west" ? 0 : $die_width}]
  place_pin -pin_name $name -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
}

# LOAD-RETURN BUS
# ldret_in enters on the north edge and ldret_out leaves on the south edge,
# both on the middle M7 tracks of the centre column, which the bus keeps all
# the way over tlb_banks. These are first places: the power grid stage moves
# each pin onto a track clear of the M7 straps.
set bus_from [expr {$centre_x - $bus_window / 2}]
set bus_to [expr {$centre_x + $bus_window / 2}]
place_in_order north [ports_matching ldret_in*] [edge_slots north $bus_from $bus_to $bus_layer]
place_in_order south [ports_matching ldret_out*] [edge_slots south $bus_from $bus_to $bus_layer]

# NORTH PORTS
# The L2 link, AXI, clock, reset, phase and scan ports share M5 over the
# centre column, west to east. These too are first places, which the power
# grid stage moves clear of the M5 straps.
set north {}
foreach pattern $north_ports {
  lappend north {*}[ports_matching $pattern]
}
set centre_from [expr {$centre_x - $north_span / 2}]
set centre_to [expr {$centre_x + $north_span / 2}]
place_in_order north $north [edge_slots north $centre_from $centre_to $north_layers]

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}
