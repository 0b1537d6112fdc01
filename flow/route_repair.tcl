# ============================================================================
# route_repair.tcl : repair on extracted parasitics of the routed block
# ============================================================================
# Design repair before routing works on estimated wires, and the extracted
# ones of the slow corner are heavier: long nets then break the slew limit
# of the constraints. This stage extracts the routed block with the slow
# corner's rules, repairs slew, capacitance and setup there, and routes the
# changed nets again. Hold is repaired at the fast corner before routing
# and is read again in the finishing stage, with each corner's own rules.

source flow/common.tcl
source flow/corners.tcl
load_stage 6_3_route_detail
read_corner_views
read_constraints_after_tree
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 \
  -left $place_pad_conb_sites -right $place_pad_conb_sites
flow_hook route_repair_read
set stage_start [clock seconds]

# One round: extract, repair, route the changed nets. The flow's hooks
# may give a proc of the same name that takes its place.
if {[info procs repair_routed] eq ""} {
  proc repair_routed {} {
    global rcx_slow route_repair_slew_margin repair_setup_margin_ns route_signal_layers
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }

    extract_parasitics -ext_model_file $rcx_slow
    global_route -start_incremental
    repair_design -slew_margin $route_repair_slew_margin -cap_margin $route_repair_slew_margin
    repair_timing -setup -setup_margin $repair_setup_margin_ns
    legalize

    # Nets of new, resized, moved and removed cells lose their wires
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[dict exists $before $name]} {
        lassign [dict get $before $name] master location
        dict unset before $name
        if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
          lappend changed [$iterm getNet]
        }
      }
    }
    dict for {name entry} $before {
      foreach net_name [lindex $entry 2] {
        set net [$block findNet $net_name]
        if {$net ne "NULL"} {
          lappend changed $net
        }
      }
    }
    foreach net [lsort -unique $changed] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    lassign [split $route_signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    puts "route_repair: [llength [lsort -unique $changed]] nets routed again"
  }
}

set_thread_count $route_detail_threads
repair_routed
set_thread_count $thread_count

# Checks on the repaired wiring
set violations [check_antennas -report_file $report_dir/route_repair_antenna.rpt]
puts "route_repair: $violations antenna violations"
check_placement -verbose
check_supplies
extract_parasitics -ext_model_file $rcx_slow
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/6_4_route_repair_electrical.rpt
report_worst_slack -max -digits 3

puts "route_repair: [expr {[clock seconds] - $stage_start}] s"
flow_hook route_repair_done
save_stage 6_4_route_repair
