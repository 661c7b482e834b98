source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT_DIR)

# PORT BUFFERS
# At the top, ports wired straight to a partition pin keep no buffer, since
# the partition's own port buffer sits behind that pin and the partition
# fills the die edge there.
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R
set straight {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} {
      continue
    }
    foreach other [$buffer getITerms] {
      set far [$other getNet]
      if {$far eq "NULL" || $far eq $net || [$other isInputSignal]} {
        continue
      }
      foreach sink [$far getITerms] {
        if {[[[$sink getInst] getMaster] isBlock] && ![string match fake* [[[$sink getInst] getMaster] getName]]} {
          lappend straight $buffer
          break
        }
      }
    }
  }
}
if {[llength $straight]} {
  remove_buffers [lsort -unique $straight]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density

# REPAIR
estimate_parasitics -placement
repair_design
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
