# ============================================================================
# place_detail.tcl : design repair, legal placement and timing
# ============================================================================

source flow/common.tcl
load_stage 4_scan
read_timing_views
read_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
flow_hook place_detail_read

# Repair
# conb_1 beside some cells breaks npc.2, so it keeps a site free each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $place_pad_conb_sites -right $place_pad_conb_sites
buffer_all_ports
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
global_connect

# Legal placement
legalize

# ============================================================================
# North port loads
# ============================================================================
# The sample pins stand in the gap between bank_a[3] and the metric macro,
# whose rows the global placer keeps clear, so their first loads land in
# the band about 470 um below them, and the port's wire alone reaches the
# slew limit. With place_port_pull_pins set, each such pin's single load is
# moved place_port_drop_um under its pin and legalized onto the gap's rows,
# where it stays, fixed in place and size, since every later legalization
# holds those rows closed.
if {[llength $place_port_pull_pins]} {
  set block [ord::get_db_block]
  set drop [expr {round($place_port_drop_um * [$block getDbUnitsPerMicron])}]
  set pulled {}
  set moved {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set hit 0
    foreach pattern $place_port_pull_pins {
      if {[string match $pattern [$bterm getName]]} {
        set hit 1
      }
    }
    if {!$hit} continue
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} {
      error "place: port [$bterm getName] has [llength $loads] loads, not one buffer"
    }
    set box [$bterm getBBox]
    set inst [lindex $loads 0]
    $inst setLocation [$box xMin] [expr {[$box yMin] - $drop}]
    lappend pulled [list $inst [$box yMin]]
    lappend moved $inst
  }
  # Every other cell is held while the loads are legalized, so that the
  # tie cells keep the places that the stage's own legalization gave them.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  set far 0
  foreach entry $pulled {
    lassign $entry inst pin_y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    if {[lindex [$inst getLocation] 1] < $pin_y - 4 * $drop} {
      incr far
    }
  }
  puts "place: [llength $pulled] north port loads moved under their pins, $far more than [expr {4 * $place_port_drop_um}] um away"
}

check_placement -verbose
check_supplies

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report_dir/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $report_dir/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
flow_hook place_detail_done
save_stage 5_place
