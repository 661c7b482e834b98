source $::env(FLOW_DIR)/load.tcl
set corner $::env(CORNER)
set report_file $::env(REPORT)

# PARASITICS
# One corner is loaded, as at sign-off. A layout that is not routed yet has
# no SPEF and is timed on placement estimates.
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires extracted
} else {
  set_wire_rc -clock -layer M5     ;# as the clock tree stage estimates them
  estimate_parasitics -placement
  set wires estimated
}

# ARRIVALS
# Early and late arrival and slew at each partition clock pin. The middle
# of the two arrivals is the measure that the mean over the top's own
# registers takes, and the slews index the partitions' views.
set report [open $report_file.tmp w]
puts $report "corner $corner"
puts $report "wires $wires"
puts $report [format "registers %.1f" [mean_clock_arrival clk]]
set found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $::env(PARTITIONS)} {
    lappend found [list [$inst getName] $master]
  }
}
foreach pair [lsort -index 0 $found] {
  lassign $pair name master
  set pin [get_pins $name/clk]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set early_slew [get_property $pin slew_min_rise]
  set late_slew [get_property $pin slew_max_rise]
  puts $report [format "pin %s %s %.1f %.1f %.1f %.1f" $name $master $early $late $early_slew $late_slew]
}
close $report
file rename -force $report_file.tmp $report_file
