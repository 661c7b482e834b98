source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl
source $::env(FLOW_DIR)/bus_slots.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre height in um of the lowest shape of an R0 instance's supply pin on
# one layer.
proc lowest_pin_row {inst net layer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lowest ""
  foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $layer} {
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {$lowest eq "" || $y < $lowest} {
          set lowest $y
        }
      }
    }
  }
  if {$lowest eq ""} {
    error "[$inst getName] has no $net pin on $layer"
  }
  return [expr {($lowest + [lindex [$inst getLocation] 1]) / $dbu}]
}

# STANDARD CELL GRID
# Partitions end on M6, whose straps are their supply pins. The top adds M7
# over everything and M8, which carries its supply pins.
if {$top_layer eq "M6"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M8
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
if {$top_layer ne "M6"} {
  # The static drop analysis feeds each partition's current into the middle
  # of each of its M6 supply pins, so tlb_banks (about 115 mW) draws its
  # whole current along its vertical centre line. The M7 straps are therefore
  # placed so that a VSS and VDD pair stands either side of that line, 0.14
  # um from it, and the M8 straps, the top's supply pins, repeat at the 5.4
  # um pitch of the partition's M6 pins, each pair on either side of one VSS
  # and VDD pin row, so that every pin's current meets a via stack within
  # about a micron. M8 straps stand 1 um apart, the kit's spacing for M8
  # edges longer than 1 um (M8.S.8), which the LEF's table does not hold.
  # With M7 at 10.8 um and M8 at 21.6 um fixed from the die origin, the drop
  # was 3.8% (the specification, Floorplan). M8 carries no signal at the top.
  set anchor [$block findInst $grid_anchor]
  if {$anchor eq "NULL" || [$anchor getOrient] ne "R0"} {
    error "the grid anchor $grid_anchor is missing or not in R0"
  }
  set box [$anchor getBBox]
  set middle [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set m7_offset [expr {fmod($middle - 0.416 + 10 * 10.8, 10.8)}]
  set rows [expr {([lowest_pin_row $anchor VSS M6] + [lowest_pin_row $anchor VDD M6]) / 2}]
  set m8_offset [expr {fmod($rows - 1.3 + 10 * 5.4, 5.4)}]
  puts "M7 straps from [format %.3f $m7_offset] um, M8 straps from [format %.3f $m8_offset] um"
  # Vias between M6 and M7 straps need a wider cut pitch than pdngen's own
  # to meet the V6 spacing rule of the kit.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.288 -pitch 10.8 -offset $m7_offset
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset $m8_offset
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
}

# MACRO GRIDS
# SRAM and regfile supply pins run on M4, so M5 straps cross them.
set memories {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match fake* $name] && $name ni $memories} {
    lappend memories $name
  }
}
# At the top, the regfiles (about 9 mW each, on 6 um) take their current at
# the middle of each M4 pin, so they get wide M5 straps and their own M6
# straps up to the M7 pair that passes over each of them. With the
# partitions' grid there, each regfile lost 26 mV.
if {[llength $memories]} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {0 0 0 0}
  if {$top_layer eq "M6"} {
    add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
  } else {
    add_pdn_stripe -grid memories -layer M5 -width 0.312 -spacing 0.12 -pitch 1.08 -offset 0.3
    add_pdn_stripe -grid memories -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.3
    add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
  }
  add_pdn_connect -grid memories -layers {M4 M5}
  add_pdn_connect -grid memories -layers {M5 M6}
}

# Partitions at the top take their supply on M6 pins under the M7 straps.
set partitions {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && ![string match fake* $name] && $name ni $partitions} {
    lappend partitions $name
  }
}
# The core straps stop a halo short of each partition, so that the top's
# wires can reach the partition pins at its edge. Straps ending at the edge
# covered the M6 pins between them (shorts and end-of-line faults at the east
# coalescers' edge).
if {[llength $partitions]} {
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -halo [lrepeat 4 $partition_halo]
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
}

# EDGE PINS
# The ports on the north and south edges of the centre column stand on every
# other track of their layer, so that the straps of that layer, kept clear of
# them, ended short of the edge row: the M5 straps stopped 0.5 um below the
# north edge, the top row's VDD rail had no via for 100 um, and the drop
# reached 2.2% at clkbuf_0_clk there. Their places are cleared while the grid
# is built, and they are placed again between the straps below.
set edge_ports {}
if {[info exists bus_window]} {
  lappend edge_ports {*}[ports_matching ldret_in*] {*}[ports_matching ldret_out*]
  foreach pattern $north_ports {
    lappend edge_ports {*}[ports_matching $pattern]
  }
}
foreach name $edge_ports {
  foreach bpin [[$block findBTerm $name] getBPins] {
    odb::dbBPin_destroy $bpin
  }
}

pdngen

# LOAD-RETURN BUS PINS
# The ldret bus runs on the middle M7 tracks of the centre column from the
# north edge to the south edge, between the M7 straps, which cover that
# column at their full pitch as everywhere else. tlb_banks and the regfiles
# below the bus take their supply through those straps. With the straps kept
# out of a 72 um window, the top's static drop reached 25% at the middle of
# tlb_banks. The bus pins are therefore placed once the straps stand, on
# every other track of those that keep clear of them, so that each bus wire
# runs straight along its track.
if {[info exists bus_window]} {
  set tlb [$block findInst u_tlb]
  set box [$tlb getBBox]
  set middle [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set from [expr {$middle - $bus_window / 2}]
  set to [expr {$middle + $bus_window / 2}]
  place_in_order north [ports_matching ldret_in*] [strap_free_slots north $from $to $bus_layer $bus_clearance]
  place_in_order south [ports_matching ldret_out*] [strap_free_slots south $from $to $bus_layer $bus_clearance]
  # The other north ports, in the floorplan's order, on the M5 tracks clear
  # of the M5 straps.
  set north {}
  foreach pattern $north_ports {
    lappend north {*}[ports_matching $pattern]
  }
  set from [expr {$middle - $north_span / 2}]
  set to [expr {$middle + $north_span / 2}]
  place_in_order north $north [strap_free_slots north $from $to [lindex $north_layers 0] $bus_clearance]
}
foreach name $edge_ports {
  if {[llength [[$block findBTerm $name] getBPins]] == 0} {
    error "port $name has no place after the power grid"
  }
}

# RESULTS
set out $::env(OUT_DIR)
write_def $out/pdn.def
write_db $out/pdn.odb.tmp
file rename -force $out/pdn.odb.tmp $out/pdn.odb
