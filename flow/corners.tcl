# ============================================================================
# corners.tcl : slow and fast corners for the stages after placement
# ============================================================================

proc read_corner_views {} {
  global slow_lib fast_lib view_dir bank_master metric_master view_slow_suffix view_fast_suffix
  define_corners slow fast
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast $fast_lib
  foreach master [list $bank_master $metric_master] {
    foreach {corner suffix} [list slow $view_slow_suffix fast $view_fast_suffix] {
      set view $view_dir/$master$suffix.lib
      if {![file exists $view]} {
        error "corners: $view not found, run make views"
      }
      read_liberty -corner $corner $view
    }
  }
}

# Slack at both corners, for the stage logs and the run table
proc report_corners {stage} {
  global report_dir
  set setup [sta::worst_slack -max]
  set tns   [sta::total_negative_slack -max]
  set hold  [sta::worst_slack -min]
  puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns" $stage $setup $tns $hold]
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 3
  report_checks -path_delay max -corner slow -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $report_dir/${stage}_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 10 -format full_clock_expanded \
    -digits 3 > $report_dir/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
  report_design_area
  set cells 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "%s: %d standard cells, %.0f um2, fill and taps excluded" $stage $cells $area]
}

# The generated axi_aclk has no path from core_clk inside the block, so a
# read with propagated clocks warns that its source latency is not traced.
# That warning alone is let pass, since the SDC carries the outside
# latency as uncertainty. Any other warning stops the stage.
proc read_constraints_after_tree {} {
  global timing_sdc
  set ::clock_tree_built 1
  tee -variable sdc_log -quiet [list read_sdc $timing_sdc]
  set_propagated_clock [all_clocks]
  free_test_ports
  set problems {}
  foreach line [split $sdc_log \n] {
    if {[regexp {Warning|WARNING|Error|ERROR} $line] && ![regexp {generated clock axi_aclk} $line]} {
      lappend problems $line
    }
  }
  if {[llength $problems] > 0} {
    puts [join $problems \n]
    error "constraints: [llength $problems] warnings while reading $timing_sdc after the tree"
  }
}
