source $::env(FLOW_DIR)/load.tcl

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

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
  # Vias between M6 and M7 straps need a wider cut pitch than pdngen's own
  # to meet the V6 spacing rule of the kit.
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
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
if {[llength $memories]} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $memories -halo {0 0 0 0}
  add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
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

# The middle M7 tracks of the centre column carry the ldret bus from the
# north edge to the south edge, so an obstruction keeps the straps out of
# them while the grid is built. Straps there had the bus wires step round
# their ends at the band's south edge. The top-level cells under the window
# take their supply from the M6 straps, fed by the M7 straps either side.
set window {}
if {[info exists bus_window]} {
  set tlb [$block findInst u_tlb]
  set box [$tlb getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set half [expr {round($bus_window * $dbu / 2)}]
  set die [$block getDieArea]
  set window [odb::dbObstruction_create $block [$tech findLayer M7] \
    [expr {$middle - $half}] [$die yMin] [expr {$middle + $half}] [$die yMax]]
}

pdngen

if {$window ne ""} {
  odb::dbObstruction_destroy $window
}

# RESULTS
set out $::env(OUT_DIR)
write_def $out/pdn.def
write_db $out/pdn.odb.tmp
file rename -force $out/pdn.odb.tmp $out/pdn.odb
