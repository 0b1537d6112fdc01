# ============================================================================
# synth.tcl : gatesyn synthesis of acq at the slow corner
# ============================================================================
# Words: OUT_DIR LANES KIND SOURCES.. where LANES "-" keeps the value that
# acq.sv sets, and KIND "units" keeps the units apart for the cell count.
lassign $argv out_dir lanes kind
set sources [lrange $argv 3 end]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The standard cells come first, since the first library sets the units.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/views/sky130_sram_2kbyte_1rw1r_32x512_8_ss_100C_1v60_flow.lib
read_liberty build/views/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60_flow.lib

read_lef -tech $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Cells that the platform keeps out of the flow: probe cells with metal on
# every layer, and the low-power cells of other supply domains.
set_dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO} -per_port

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Every register of the RTL keeps its own flop, with the polarity of the
# source, so that the netlist can be compared register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$kind eq "units"} {
  set_keep_hierarchy -in_place {
    sample_cdc capture_ctrl capture_ram replay_bus grid_lane
    search_ctrl metric_ram track_loop axi_regs
  }
}

# Defines of the design file, which make passes as RTL_DEFINES
set define_options {}
if {[info exists ::env(RTL_DEFINES)]} {
  foreach name $::env(RTL_DEFINES) {
    lappend define_options -define $name
  }
}

if {$lanes eq "-"} {
  read_rtl -top acq {*}$define_options {*}$sources
} else {
  read_rtl -top acq -parameter LANES=$lanes {*}$define_options {*}$sources
}

# SYNTH_SDC names the constraints of another grade (default: 75 MHz).
set synth_sdc constraints/func.sdc
if {[info exists ::env(SYNTH_SDC)] && $::env(SYNTH_SDC) ne ""} {
  set synth_sdc $::env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $synth_sdc

# The clock gates are instantiated by hand, one for each lane and column.
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *]
if {![llength $gates]} {
  error "synth.tcl: no instantiated clock gate found"
}
set_dont_touch $gates

# ----------------------------------------------------------------------------
# Cell count by unit
# ----------------------------------------------------------------------------
# Cells of the flat netlist written with paths, counted by the instance of
# the unit that holds them; the rest is the top level's own.
proc count_units {netlist report} {
  set units {
    u_sample_cdc    sample_cdc
    u_capture_ctrl  capture_ctrl
    g_bank          capture_ram
    u_replay_bus    replay_bus
    g_lane          grid_lane
    u_search_ctrl   search_ctrl
    u_metric        metric_ram
    u_track_loop    track_loop
    u_axi_regs      axi_regs
  }
  set counts [dict create]
  set instances [dict create]
  dict for {prefix unit} $units {
    dict set counts $unit 0
    dict set instances $unit {}
  }
  dict set counts top 0
  set total 0

  set in [open $netlist]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*(sky130_\w+)\s+\\?(\S+)\s*\(} $line -> cell name]} {
      continue
    }
    incr total
    set unit top
    dict for {prefix candidate} $units {
      if {[string match "$prefix*" $name]} {
        set unit $candidate
        set top_instance [lindex [split $name ./] 0]
        if {$prefix eq "g_bank"} {
          set top_instance [join [lrange [split $name .] 0 1] .]
        }
        if {$top_instance ni [dict get $instances $unit]} {
          dict lappend instances $unit $top_instance
        }
        break
      }
    }
    dict incr counts $unit
  }
  close $in

  set out [open $report w]
  puts $out [format "%-14s %9s %6s" unit cells copies]
  dict for {unit count} $counts {
    set copies [expr {$unit eq "top" ? 1 : [llength [dict get $instances $unit]]}]
    puts $out [format "%-14s %9d %6d" $unit $count $copies]
  }
  puts $out [format "%-14s %9d" total $total]
  close $out
}

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------
if {$kind eq "units"} {
  synthesize
  report_results > $out_dir/results.txt
  write_netlist -flat -paths $out_dir/acq_units.v
  count_units $out_dir/acq_units.v $out_dir/cells_by_unit.txt
  exit 0
}

synthesize -stages $out_dir/stages
report_results > $out_dir/results.txt
report_checks -path_count 20 -digits 3 > $out_dir/paths.txt
report_wns -digits 3 > $out_dir/wns.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/acq.v
