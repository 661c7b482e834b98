set lanes [llength [ports_matching req_lane_valid*]]
set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
set edge_margin 1.0

# QUADRANT PINS
# Along the outer edge in lane order, north to south, with each lane's
# request, hit response and fill mask together.
set quadrant [concat req_valid req_ready [ports_matching req_vmid*] [ports_matching req_tag*]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend quadrant [port_bit req_lane_valid $lane]
  for {set bit [expr {32 * $lane}]} {$bit < 32 * ($lane + 1)} {incr bit} {
    lappend quadrant "req_vpn\[$bit\]"
  }
  lappend quadrant [port_bit rsp_lane_mask $lane]
  for {set bit [expr {28 * $lane}]} {$bit < 28 * ($lane + 1)} {incr bit} {
    lappend quadrant "rsp_ppn\[$bit\]"
  }
  lappend quadrant [port_bit rsp_fault $lane] [port_bit fill_lane_mask $lane]
}
lappend quadrant rsp_valid {*}[ports_matching rsp_tag*] fill_valid {*}[ports_matching fill_tag*] \
  {*}[ports_matching fill_ppn*] fill_fault
set slots [edge_slots $quadrant_side $edge_margin [expr {$die_top - $edge_margin}] $quadrant_layers]
place_in_order $quadrant_side [lreverse $quadrant] $slots

# BAND-SIDE PINS
# On the inner edge near the south-east corner, the one nearest the die
# centre for u_coal0. Bank slots and results go bank by bank, with the clock
# and the controls in the middle.
proc bank_ports {bank names} {
  set ports {}
  foreach name $names {
    set bits [ports_matching $name*]
    set per_bank [expr {[llength $bits] / 4}]
    lappend ports {*}[lrange $bits [expr {$per_bank * $bank}] [expr {$per_bank * ($bank + 1) - 1}]]
  }
  return $ports
}
set bank_names {lk_valid lk_retry lk_resv lk_vpn lk_vmid lk_mask lk_tag lk_grant res_valid res_kind res_fault res_ppn}
set band {}
foreach bank {0 1} {
  lappend band {*}[bank_ports $bank $bank_names]
}
lappend band clk rst_n scan_en {*}[ports_matching scan_in*] {*}[ports_matching scan_out*]
foreach bank {2 3} {
  lappend band {*}[bank_ports $bank $bank_names]
}
lappend band pf_valid {*}[ports_matching pf_tag*] {*}[ports_matching pf_mask*] {*}[ports_matching pf_ppn*] \
  pf_fault pf_wake parked
set slots [edge_slots $band_side $edge_margin $band_window $band_layers]
place_in_order $band_side $band $slots

foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no place"
  }
}
