# SETTINGS FROM MAKE
set top $::env(TOP)
set out $::env(OUT_DIR)
file mkdir $out

# LIBRARIES
# Standard cells come first, because the first library sets the time unit
# (ps). The macro views are in ns.
read_liberty -dont_use $::env(DONT_USE) {*}$::env(LIB_FILES)
if {[info exists ::env(MACRO_LIB_FILES)] && $::env(MACRO_LIB_FILES) ne ""} {
  read_liberty {*}$::env(MACRO_LIB_FILES)
}

# DESIGN
# rtl/clock_gate.sv is left to the simulator. Synthesis reads the wrapper
# from flow/clock_gate.v, which places the kit's integrated clock gate.
set boxes {}
foreach module $::env(BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)

# REGISTERS
# Every register keeps its name and its polarity, so that the scan swap and
# the equivalence check find each one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $::env(THREADS)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC)

synthesize

# RESULTS
write_netlist $out/netlist.v.tmp
file rename -force $out/netlist.v.tmp $out/netlist.v
report_results > $out/results.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt

# CELL COUNTS
set netlist [open $out/netlist.v]
set text [read $netlist]
close $netlist
array set count {all 0 logic 0 macro 0 flop 0 R 0 L 0 SL 0}
foreach {line master} [regexp -all -inline -line {^\s*(\w+)\s+\\?\S+\s*\($} $text] {
  incr count(all)
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    incr count(logic)
    incr count($flavour)
    if {[regexp {^(DFF|SDF)} $master]} {
      incr count(flop)
    }
  } else {
    incr count(macro)
  }
}
set table [open $out/cells.txt w]
puts $table [format "%-28s %8s" "kind" "cells"]
puts $table [format "%-28s %8d" "all cells" $count(all)]
puts $table [format "%-28s %8d" "logic cells" $count(logic)]
puts $table [format "%-28s %8d" "flip-flops" $count(flop)]
puts $table [format "%-28s %8d" "macros and blocks" $count(macro)]
puts $table [format "%-28s %8d" "RVT" $count(R)]
puts $table [format "%-28s %8d" "LVT" $count(L)]
puts $table [format "%-28s %8d" "SLVT" $count(SL)]
set share [expr {$count(logic) ? 100.0 * $count(SL) / $count(logic) : 0.0}]
puts $table [format "%-28s %8.1f" "SLVT share of logic (%)" $share]
close $table
