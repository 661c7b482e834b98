source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/timing.tcl
set out $::env(OUT_DIR)

# Clock nets of the tree below a net, through buffers and inverters, as
# {net inversions}.
proc tree_nets {root} {
  set found [list [list $root 0]]
  for {set index 0} {$index < [llength $found]} {incr index} {
    lassign [lindex $found $index] net inversions
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
        continue
      }
      set step [expr {[string match *INV* $master] ? 1 : 0}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [list [$output getNet] [expr {$inversions + $step}]]
        }
      }
    }
  }
  return $found
}

# Driver location of a net, in DBU.
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [$net getBTerms] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# MEMORY CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well before the registers, so their clock pins are taken off the net now
# and hung on the register tree once it stands.
set memory_pins {}
foreach inst [$block getInsts] {
  if {![string match fake* [[$inst getMaster] getName]]} {
    continue
  }
  foreach name $memory_clock_pins {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend memory_pins [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "[llength $memory_pins] memory clock pins taken off the tree"

# TREE ROOT
# At the top the tree starts from a buffer in the band, which the partition
# clock pins and the top's registers surround, rather than from the north
# edge port.
if {[info exists root_in_band]} {
  set clock_net [[$block findBTerm clk] getNet]
  set die [$block getDieArea]
  set root_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
  set root_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
  insert_buffer -net [$clock_net getName] -buffer_cell $root_buffer \
    -location [list $root_x $root_y] -buffer_name clock_root -net_name clock_root]
  puts [format "tree root at %.1f %.1f um" $root_x $root_y]
}

# CLOCK TREE
# Clock wires are estimated on M5, where the tree's trunks run. The
# platform's mean value is nearly three times M5's resistance.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers -max_skew $max_skew

# Each memory clock pin gets a buffer of its own beside it, fed from the
# same net as the nearest leaf buffer of the tree that its old net fed, and
# of the same cell. A plain extra load on a leaf net clocked the SRAMs about
# 75 ps after the registers.
set index 0
foreach pair $memory_pins {
  lassign $pair iterm old
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance ""
  foreach entry [tree_nets $old] {
    lassign $entry net inversions
    if {$inversions % 2} {
      continue
    }
    set leaf 0
    foreach sink [$net getITerms] {
      if {[regexp {^(SDF|DFF)} [[[$sink getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {!$leaf || $driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    $iterm connect $old
    puts "Warning: [[$iterm getInst] getName] stays on its own clock net"
    continue
  }
  set feed [[lindex [lmap pin [$best getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] "clock_memory_$index"]
  set net [odb::dbNet_create $block "clock_memory_net_$index"]
  $net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $feed
    } elseif {[$pin isOutputSignal]} {
      $pin connect $net
    }
  }
  $iterm connect $net
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [[$best getMaster] getWidth])}] \
                      [expr {min(max($y, [$core yMin]), [$core yMax] - [[$best getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/scan_enable.tcl
estimate_parasitics -placement

# INSERTION DELAY
# A partition's registers are brought to the common insertion delay by
# buffers at the root, so that the top sees the same latency at every
# partition clock pin.
proc mean_latency {} {
  estimate_parasitics -placement
  return [mean_clock_arrival clk slow]
}
if {[info exists insertion_delay]} {
  set latency [mean_latency]
  set built $latency
  set added 0
  set clock_net [[$block findBTerm clk] getNet]
  set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set near_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set near_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  # A buffer adds a whole stage, so the loop stops within half a stage of the
  # target, taken as 30 ps until one has been measured.
  set step 30.0
  while {$latency < $insertion_delay - $step / 2 && $added < 40} {
    set count [expr {max(1, int(round(($insertion_delay - $latency) / $step)))}]
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [$clock_net getName] -buffer_cell $delay_buffer -location [list $near_x $near_y] \
        -buffer_name clock_delay -net_name clock_delay
      incr added
    }
    set before $latency
    set latency [mean_latency]
    set step [expr {max(($latency - $before) / $count, 5.0)}]
  }
  puts [format "insertion delay %.1f ps as built, %.1f ps with %d delay buffers, target %.1f ps" \
    $built $latency $added $insertion_delay]
  read_sdc $::env(SDC)
  source $::env(FLOW_DIR)/scan_enable.tcl
}

# REPAIR
estimate_parasitics -placement
repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $out/check_placement.txt

# REPORTS
estimate_parasitics -placement
timing_table $out/timing.txt
report_clock_skew -digits 1 > $out/skew.txt
report_checks -path_delay max -group_path_count 5 -corner slow -digits 1 > $out/paths.txt
report_checks -path_delay min -group_path_count 5 -corner fast -digits 1 >> $out/paths.txt
report_design_area > $out/area.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# RESULTS
write_def $out/cts.def
write_db $out/cts.odb.tmp
file rename -force $out/cts.odb.tmp $out/cts.odb
