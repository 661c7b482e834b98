set out $::env(OUT_DIR)
set top $::env(TOP)
set corner $::env(CORNER)
file mkdir $out
set problems {}

proc stop_on_problems {step} {
  if {![llength $::problems]} {
    return
  }
  foreach problem $::problems {
    puts "flat timing: $problem"
  }
  puts "flat timing: stopped at the $step with [llength $::problems] problem(s)"
  exit 1
}

# Reads the first lines of a SPEF for its design name.
proc spef_design {file} {
  set spef [open $file]
  set design ""
  for {set line 0} {$line < 40 && [gets $spef text] >= 0} {incr line} {
    if {[regexp {^\*DESIGN\s+"([^"]*)"} $text -> design]} {
      break
    }
  }
  close $spef
  return $design
}

# Net names of a SPEF, through its name map and without escapes.
proc spef_nets {file} {
  set spef [open $file]
  set text [read $spef]
  close $spef
  set map_end [string first "\n*D_NET" $text]
  set map {}
  foreach {line index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} [string range $text 0 $map_end]] {
    dict set map $index $name
  }
  set nets {}
  foreach {line name} [regexp -all -inline -line {^\*D_NET\s+(\S+)} $text] {
    if {[regexp {^\*(\d+)$} $name -> index] && [dict exists $map $index]} {
      set name [dict get $map $index]
    }
    dict set nets [string map {\\ {}} $name] 1
  }
  return $nets
}

# TOOL MESSAGES
# The layout tool's hook names the lines that are expected from the link and
# the SPEF reads. Without it every such line fails.
set accepted_link_lines {}
set accepted_spef_lines {}
set master_without_liberty {^$}
set summed_net {^$}
set hook $::env(HOOKS)/flat_messages.tcl
if {[file exists $hook]} {
  source $hook
}

proc accepted {line patterns} {
  if {[string trim $line] eq ""} {
    return 1
  }
  foreach pattern $patterns {
    if {[regexp $pattern $line]} {
      return 1
    }
  }
  return 0
}

# DESIGN
# The cell LEFs are read only so that filler and tap cells link. Partitions
# link from their routed netlists, never from their views.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
set link_messages ""
if {[catch {with_output_to_variable link_messages {link_design -hier $top}} error]} {
  puts $link_messages
  lappend problems "the link of $top stopped ($error)"
  stop_on_problems link
}
puts -nonewline $link_messages

# LINK CHECK
# A cell without Liberty is allowed only where its LEF class makes it
# physical, such as fillers and taps.
set physical_classes {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set physical_masters {}
foreach line [split $link_messages \n] {
  if {[accepted $line $accepted_link_lines]} {
    continue
  }
  if {[regexp $master_without_liberty $line -> master_name]} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master ne "NULL" && [$master getType] in $physical_classes} {
      lappend physical_masters $master_name
      continue
    }
  }
  lappend problems "link: $line"
}
set partitions [lsort [lmap cell [get_cells * -filter is_hierarchical==1] { get_full_name $cell }]]
set leaf_count [llength [get_cells -hierarchical * -filter is_hierarchical==0]]
puts "linked $top: $leaf_count leaf instances, partitions [join $partitions {, }], physical only [join $physical_masters {, }]"
stop_on_problems "link check"

# PARTITION PARASITICS
# Where the top ties several pins of a partition to one net, the partition's
# port nets all land on that top net and their entries are summed. That is
# accepted only when the named net does reach two or more pins of the
# instance.
set summed 0
set mapped {}
foreach {instance spef} $::env(SPEFS) {
  lappend mapped $instance
  if {![file readable $spef]} {
    lappend problems "no SPEF $spef for $instance"
    continue
  }
  set cell [get_cells -quiet $instance]
  if {[llength $cell] != 1} {
    lappend problems "SPEF path $instance matches no instance of $top"
    continue
  }
  # The hierarchical link names the second and later copies of a module
  # after their instance (coalescer_u_coal1).
  set design [spef_design $spef]
  set module [get_property $cell ref_name]
  if {$module ne $design && $module ne "${design}_$instance"} {
    lappend problems "$spef describes $design, but $instance is a $module"
    continue
  }
  set messages ""
  if {[catch {with_output_to_variable messages {read_spef -path $instance $spef}} error]} {
    lappend problems "read_spef -path $instance $spef stopped ($error): [string trim $messages]"
    continue
  }
  set pins_on_net {}
  foreach pin [get_pins $instance/*] {
    foreach net [get_nets -quiet -of_objects $pin] {
      dict incr pins_on_net [get_full_name $net]
    }
  }
  foreach line [split $messages \n] {
    if {[accepted $line $accepted_spef_lines]} {
      continue
    }
    if {[regexp $summed_net $line -> net]
        && [dict exists $pins_on_net $net] && [dict get $pins_on_net $net] >= 2} {
      incr summed
      continue
    }
    lappend problems "read_spef -path $instance: $line"
  }
}
foreach partition $partitions {
  if {$partition ni $mapped} {
    lappend problems "no SPEF names the partition $partition"
  }
}
stop_on_problems "partition parasitics"

# TOP PARASITICS
set messages ""
if {[catch {with_output_to_variable messages {read_spef $::env(TOP_SPEF)}} error]} {
  lappend problems "read_spef $::env(TOP_SPEF) stopped ($error): [string trim $messages]"
}
foreach line [split $messages \n] {
  if {![accepted $line $accepted_spef_lines]} {
    lappend problems "read_spef $::env(TOP_SPEF): $line"
  }
}
stop_on_problems "top parasitics"

# BOUNDARY NETS
# A net that crosses into a partition has a piece in the top's SPEF and one
# in the partition's, and its driver counts as annotated once either piece
# is read. Both pieces are therefore looked up by name.
set top_nets [spef_nets $::env(TOP_SPEF)]
set partition_nets {}
set boundary 0
foreach {instance spef} $::env(SPEFS) {
  if {![dict exists $partition_nets $spef]} {
    dict set partition_nets $spef [spef_nets $spef]
  }
  foreach pin [get_pins $instance/*] {
    set port [string range [get_full_name $pin] [string length $instance/] end]
    set outer [get_nets -quiet -of_objects $pin]
    if {[llength $outer] && [llength [get_pins -of_objects $outer]] + [llength [get_ports -quiet -of_objects $outer]] >= 2} {
      incr boundary
      if {![dict exists $top_nets [string map {\\ {}} [get_full_name $outer]]]} {
        lappend problems "[get_full_name $outer] reaches [get_full_name $pin] but is not in the top's SPEF"
      }
    }
    if {[llength [get_nets -quiet [list $instance/$port]]] && ![dict exists $partition_nets $spef $port]} {
      lappend problems "$spef has no net for the port behind [get_full_name $pin]"
    }
  }
}
stop_on_problems "boundary nets"

# ANNOTATION CHECK
# A driver left without parasitics fails unless it drives nothing at all
# (an unused macro output or a spare full-adder carry).
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set listed {}
set expected {}
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section whole
    dict set expected whole $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set expected partial $count
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> pin_name]} {
    dict lappend listed $section $pin_name
  } else {
    lappend problems "annotation report: unparsed line '$line'"
  }
}
set dangling 0
foreach section {whole partial} {
  set names [expr {[dict exists $listed $section] ? [dict get $listed $section] : {}}]
  if {![dict exists $expected $section] || [dict get $expected $section] != [llength $names]} {
    lappend problems "annotation report: the $section count does not match its list"
  }
  foreach pin_name $names {
    if {$section eq "partial"} {
      lappend problems "$pin_name drives a net that is partly annotated"
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $pin_name]]
    if {![llength $net] || ![llength [sta::net_load_pins $net]]} {
      incr dangling
    } else {
      lappend problems "$pin_name drives [get_full_name $net], which has loads and no parasitics"
    }
  }
}
puts "parasitics: [llength $mapped] partition SPEFs and the top's, $boundary boundary nets, $summed summed partition nets, $dangling drivers without loads"
stop_on_problems "annotation check"

# CONSTRAINTS
# Port budgets count from the mean register arrival of the propagated tree.
# Each memory's derate stands in the SDC of the level that holds it, so the
# lib-cell derates of the partitions are taken from their SDCs too.
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach sdc $::env(PARTITION_SDCS) {
  set file [open $sdc]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*set_timing_derate\s.*\[get_lib_cells\s} $line]} {
      puts "from $sdc: $line"
      uplevel #0 $line
    }
  }
  close $file
}
set_propagated_clock [all_clocks]

# SLACK
set scene [lindex [sta::scenes] 0]
set figures {}
foreach {check side} {setup max hold min} {
  dict set figures ${check}_wns [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
  dict set figures ${check}_tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
  set path [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    lappend problems "no $check path found"
    continue
  }
  dict set figures ${check}_start [get_full_name [get_property $path startpoint]]
  dict set figures ${check}_end [get_full_name [get_property $path endpoint]]
}
stop_on_problems "slack"
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $out/paths.txt

# COALESCER PORTS
# The slack at an instance pin is that of the worst path through it. Ports
# that no timed path crosses (held by case analysis, or unused) read none.
set ports [open $out/ports.tsv.tmp w]
puts $ports "instance\tport\tdirection\tsetup_ps\thold_ps"
foreach instance $::env(PORT_INSTANCES) {
  if {$instance ni $partitions} {
    lappend problems "$instance is no partition of $top"
    continue
  }
  foreach pin [get_pins $instance/*] {
    set row [list $instance [string range [get_full_name $pin] [string length $instance/] end] [get_property $pin direction]]
    foreach side {max min} {
      set slack [get_property $pin slack_$side]
      lappend row [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? [format %.1f $slack] : "none"}]
    }
    puts $ports [join $row \t]
  }
}
close $ports
stop_on_problems "coalescer ports"
file rename -force $out/ports.tsv.tmp $out/ports.tsv

# SUMMARY
set summary [open $out/summary.txt w]
puts $summary "corner $corner"
puts $summary "leaf_instances $leaf_count"
puts $summary "summed_nets $summed"
puts $summary "drivers_without_loads $dangling"
dict for {key value} $figures {
  puts $summary "$key [expr {[string is double -strict $value] ? [format %.1f $value] : $value}]"
}
close $summary
puts [format "flat timing at %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
  [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] [dict get $figures hold_tns]]
puts "worst setup path: [dict get $figures setup_start] to [dict get $figures setup_end]"
puts "worst hold path: [dict get $figures hold_start] to [dict get $figures hold_end]"

# VERDICT
# Negative slack fails unless the open items list it under flat_timing.
if {![file readable $::env(PENDING)]} {
  puts "flat timing: no list of open items at $::env(PENDING)"
  exit 1
}
set file [open $::env(PENDING)]
set pending ""
foreach line [split [read $file] \n] {
  if {[lindex [split [string trim $line]] 0] eq "flat_timing"} {
    set pending [string trim $line]
  }
}
close $file
if {[dict get $figures setup_wns] < 0 || [dict get $figures hold_wns] < 0} {
  if {$pending eq ""} {
    puts "flat timing: negative slack at $corner, and $::env(PENDING) has no row flat_timing"
    exit 1
  }
  puts "flat timing: negative slack at $corner, pending: $pending"
}
