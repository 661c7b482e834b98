set core_box [$block getCoreArea]
set core_left [expr {double([$core_box xMin]) / $dbu}]
set core_right [expr {double([$core_box xMax]) / $dbu}]
set core_bottom [expr {double([$core_box yMin]) / $dbu}]
set die_box [$block getDieArea]
set die_right [expr {double([$die_box xMax]) / $dbu}]

# SRAM COLUMNS
# Bank b is column b from west to east, ways 0 to 3 from the south edge up.
# Columns 0 and 1 face the strip between them, as do columns 2 and 3, and
# the backs of columns 1 and 2 meet across two halos.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    if {![regexp {\[(\d+)\\?\].*?\[(\d+)\\?\]} [$inst getName] -> bank way]} {
      error "no bank and way in the name [$inst getName]"
    }
    lappend srams [list $bank $way $inst]
  }
}
if {[llength $srams] != 16} {
  error "expected 16 SRAMs, found [llength $srams]"
}
set master [[lindex $srams 0 2] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set back_gap [expr {2 * $macro_halo}]
set strip [expr {($core_right - $core_left - 4 * $sram_width - $back_gap) / 2}]
if {$strip < $bank_strip} {
  error [format "the logic strips would be %.2f um wide, under %.2f" $strip $bank_strip]
}
set column_x [list $core_left \
                   [expr {$core_left + $sram_width + $strip}] \
                   [expr {$core_left + 2 * $sram_width + $strip + $back_gap}] \
                   [expr {$core_left + 3 * $sram_width + 2 * $strip + $back_gap}]]
foreach sram $srams {
  lassign $sram bank way inst
  set x [lindex $column_x $bank]
  set y [expr {$core_bottom + $way * ($sram_height + $way_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $bank_orientations $bank]
}

# PINS
# All on the north edge facing the band, bank by bank from west to east, each
# above its own column, with the clock and the controls in the middle.
proc bank_ports {bank names} {
  set ports {}
  foreach name $names {
    set bits [ports_matching $name*]
    set per_bank [expr {[llength $bits] / 4}]
    lappend ports {*}[lrange $bits [expr {$per_bank * $bank}] [expr {$per_bank * ($bank + 1) - 1}]]
  }
  return $ports
}
set bank_names {op_valid op_kind op_vpn op_vmid op_data res_valid res_hit res_fault res_ppn}
set ports {}
foreach bank {0 1} {
  lappend ports {*}[bank_ports $bank $bank_names]
}
lappend ports clk rst_n inv_all scan_en {*}[ports_matching scan_in*] {*}[ports_matching scan_out*]
foreach bank {2 3} {
  lappend ports {*}[bank_ports $bank $bank_names]
}
set slots [edge_slots $port_side 1.0 [expr {$die_right - 1.0}] $port_layers]
place_in_order $port_side $ports $slots

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}
