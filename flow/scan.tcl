source $::env(FLOW_DIR)/load.tcl
set db [ord::get_db]

# Net of a port, made if the port has none.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN SWAP
# Each flop becomes its scan twin under the same name. DFFHQN and SDFH both
# give the inverted state on QN, so the netlist keeps its polarity. Shifting
# goes from QN to SI, so every stage of a chain inverts.
set scan_enable [port_net scan_en]
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regsub {^DFF(H|L)QN(x[0-9])} $master_name {SDF\1\2} twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "no scan twin $twin_name for $master_name"
  }
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin "$name.scan"]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  lappend flops $scan
}
global_connect
puts "swapped [llength $flops] flops"

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}

# FIRST PLACEMENT
global_placement -density $place_density

# PARTITION CHAIN ENDS
# At the top each partition chain runs from its port on the north edge to
# the partition's pins at the band and back. Timed in func mode, those two
# crossings missed the port budgets by up to 73 ps. Each partition chain
# therefore takes two of the top's own flops at each end, one nearest the
# port and one nearest the partition pin, so that each crossing has a whole
# cycle from flop to flop. A synchronizer's first stage is never taken.
proc location_um {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc nearest_flop {object} {
  global end_pool
  lassign [location_um $object] x y
  set best ""
  set best_distance 0
  foreach flop $end_pool {
    lassign [location_um $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no flop left for a partition chain end"
  }
  set end_pool [lsearch -all -inline -exact -not $end_pool $best]
  return $best
}

proc output_net {flop} {
  set output [$flop findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan_out"]
    $output connect $net
  }
  return $net
}

set end_pool {}
foreach flop $flops {
  set first_stage 0
  foreach pattern $sync_first_stages {
    if {[string match $pattern [$flop getName]]} {
      set first_stage 1
    }
  }
  if {!$first_stage} {
    lappend end_pool $flop
  }
}
set taken {}
for {set port 0} {$port < $scan_first_port} {incr port} {
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set in_net [$in_port getNet]
  set out_net [$out_port getNet]
  set partition_in [lindex [lmap iterm [$in_net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}] 0]
  set partition_out [lindex [lmap iterm [$out_net getITerms] {expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}}] 0]
  if {$partition_in eq "" || $partition_out eq ""} {
    error "scan_in\[$port\] or scan_out\[$port\] reaches no partition pin"
  }

  set head_port [nearest_flop $in_port]
  set head_partition [nearest_flop $partition_in]
  set tail_partition [nearest_flop $partition_out]
  set tail_port [nearest_flop $out_port]

  # scan_in port, flop by the port, flop by the partition, partition pin
  [$head_port findITerm SI] connect $in_net
  [$head_partition findITerm SI] connect [output_net $head_port]
  $partition_in disconnect
  $partition_in connect [output_net $head_partition]

  # partition pin, flop by the partition, flop by the port, scan_out port
  # The partition's old port net keeps its wires to the partition pin, and
  # takes a name of its own, or the netlist and the SPEF name it differently.
  [$tail_partition findITerm SI] connect $out_net
  [$tail_port findITerm SI] connect [output_net $tail_partition]
  $out_port disconnect
  $out_port connect [output_net $tail_port]
  $out_net rename "scan_chain_end_$port"

  lappend taken $head_port $head_partition $tail_partition $tail_port
}
if {[llength $taken]} {
  set flops [lmap flop $flops {expr {$flop in $taken ? [continue] : $flop}}]
  puts "[llength $taken] flops end the $scan_first_port partition chains"
}

# CHAINS
# Flops are ordered in bands across the die, south to north, each band
# serpentine in rows of ten cell rows, and the order is cut into equal chains
# of neighbours.
set band [expr {10 * 0.27 * $dbu}]
set ordered {}
foreach flop $flops {
  lassign [$flop getLocation] x y
  set row [expr {int($y / $band)}]
  set along [expr {$row % 2 ? -$x : $x}]
  lappend ordered [list $row $along $flop]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $ordered]] { lindex $entry 2 }]

set count [llength $ordered]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set members [lrange $ordered $first $last]

  # A synchronizer's first stage may go metastable, so it never ends a
  # chain. Every first stage in the chain moves to its head.
  set first_stages {}
  set others {}
  foreach flop $members {
    set first_stage 0
    foreach pattern $sync_first_stages {
      if {[string match $pattern [$flop getName]]} {
        set first_stage 1
      }
    }
    if {$first_stage} {
      lappend first_stages $flop
    } else {
      lappend others $flop
    }
  }
  set members [concat $first_stages $others]

  set port [expr {$scan_first_port + $chain}]
  set previous [port_net "scan_in\[$port\]"]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName].scan_out"]
      $output connect $previous
    }
  }

  # The chain's end replaces whatever the RTL tied to scan_out.
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $scan_out connect $previous
  puts [format "chain %d: scan_in\[%d\] to scan_out\[%d\], %d flops" $chain $port $port [llength $members]]
  if {[llength $members] > $scan_chain_limit} {
    puts "Warning: chain $chain holds [llength $members] flops, over $scan_chain_limit"
  }
}

# RESULTS
set out $::env(OUT_DIR)
write_def $out/scan.def
write_db $out/scan.odb.tmp
file rename -force $out/scan.odb.tmp $out/scan.odb
