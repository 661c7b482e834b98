# Setup and hold at each corner in ps, with the mean register clock latency
# once the tree stands, as a table written to the file.
proc timing_table {file} {
  set report [open $file w]
  puts $report [format "%-6s %10s %12s %10s %12s %10s" corner setup_wns setup_tns hold_wns hold_tns latency]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set latency [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? [mean_clock_arrival clk $corner] : 0.0}]
    puts $report [format "%-6s %10.1f %12.1f %10.1f %12.1f %10.1f" $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}] \
      $latency]
  }
  close $report
}
