source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/pins.tcl
set out $::env(OUT_DIR)

# PORT BUFFERS
# At the top, a quadrant port lies on the coalescer pin that it feeds, on the
# same layer at the die edge, so its net cannot reach a buffer. Those ports
# keep no buffer here, and the coalescer's own port buffer sits behind the
# pin. Every other port keeps its buffer.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set abutted {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} {
    continue
  }
  set port_box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    foreach other [$buffer getITerms] {
      set far [$other getNet]
      if {$far eq "NULL" || $far eq $net || [$other isInputSignal] == [$iterm isInputSignal]} {
        continue
      }
      foreach sink [$far getITerms] {
        set master [[$sink getInst] getMaster]
        if {![$master isBlock] || [string match fake* [$master getName]]} {
          continue
        }
        set pin_box [$sink getBBox]
        if {[$pin_box xMin] <= [$port_box xMax] && [$pin_box xMax] >= [$port_box xMin] &&
            [$pin_box yMin] <= [$port_box yMax] && [$pin_box yMax] >= [$port_box yMin]} {
          lappend abutted [$buffer getName]
        }
      }
    }
  }
}
set abutted [lsort -unique $abutted]
puts "[llength $abutted] port buffers dropped at ports that abut a partition pin"
if {[llength $abutted]} {
  remove_buffers {*}$abutted
}

# The same nets stay untouched by every later repair. A hold buffer on one
# went into the band, and its wire had to cross the coalescer, where only M7
# is free.
set untouched 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set port_box [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin_box [$iterm getBBox]
    if {[$master isBlock] && ![string match fake* [$master getName]] &&
        [$pin_box xMin] <= [$port_box xMax] && [$pin_box xMax] >= [$port_box xMin] &&
        [$pin_box yMin] <= [$port_box yMax] && [$pin_box yMax] >= [$port_box yMin]} {
      $net setDoNotTouch 1
      incr untouched
      break
    }
  }
}
puts "$untouched port nets abut a partition pin and are kept from repair"

# Timing-driven placement and the repairs after it took out the buffers of
# two AXI address inputs at the top, which left those ports meeting logic
# directly. A level that sets keep_port_buffers asks every later step to keep
# them.
if {[info exists keep_port_buffers]} {
  source $::env(HOOKS)/place_ports.tcl
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# LOAD-RETURN OUTPUT BUFFERS
# The ldret_out pins lie on M7 at the south edge over tlb_banks, where no
# layer runs across. Each port buffer is therefore moved just north of
# tlb_banks above its own pin, so that its wire runs straight down the bus
# tracks. Left to the placer, the buffers sat beside tlb_banks and 20 wires
# had no way to their pins. Bit by bit they go to one of four row pairs in
# turn: in one row, the 544 buffers made that row's rails the worst spot of
# the top's static drop (1.3% at the row of output2098).
if {[info exists bus_window]} {
  set tlb_box [[$block findInst u_tlb] getBBox]
  set bus_y [expr {[$tlb_box yMax] + round(($macro_halo + 1) * $dbu)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set index 0
  foreach name [ports_matching ldret_out*] {
    set y [expr {$bus_y + ($index % 4) * 2 * $row_height}]
    incr index
    set bterm [$block findBTerm $name]
    set pin_box [$bterm getBBox]
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set buffer [$iterm getInst]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$buffer getMaster] getWidth] / 2}]
        $buffer setLocation $x $y
      }
    }
  }
  detailed_placement
}

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10
set hook $::env(HOOKS)/place_repair.tcl
if {[file exists $hook]} {
  source $hook
}

# DETAILED PLACEMENT
detailed_placement

# TIMING REPAIR
# Placed paths that miss by wire and drive alone are sized and buffered now,
# so that the placed slack shows what the logic needs.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $out/check_placement.txt

# REPORTS
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/timing.txt
report_tns -digits 1 >> $out/timing.txt
report_worst_slack -min -digits 1 >> $out/timing.txt
report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $out/timing.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/paths.txt
report_design_area > $out/area.txt
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set report [open $out/cells.txt w]
puts $report [format "%-10s %8s %6s" flavour cells share]
dict for {flavour count} $flavours {
  puts $report [format "%-10s %8d %5.1f%%" ${flavour}VT $count [expr {100.0 * $count / max($cells, 1)}]]
}
puts $report [format "%-10s %8d" all $cells]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# RESULTS
write_def $out/placed.def
write_db $out/placed.odb.tmp
file rename -force $out/placed.odb.tmp $out/placed.odb
