# ============================================================================
# budget_paths.tcl : slow-corner endpoints of run R for the 90 MHz budgets
# ============================================================================
# Run in openroad from the project's root. budget_paths.py classifies the
# rows that this script writes.

source flow/settings.tcl

proc fail {message} {
  puts "budget_paths: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
set def       [setting BUDGET_DEF build/flow/6_final.def]
set spef      [setting BUDGET_SPEF build/flow/6_final_slow.spef]
set sdc       [setting BUDGET_SDC constraints/func.sdc]
set views     [setting BUDGET_VIEWS $view_dir]
set output    [setting BUDGET_OUT build/budget/paths.tsv]
set slack_max [setting BUDGET_SLACK_MAX 5.0]

# The sign-off's macro views, which keep the 0.04 ns address slew limit
set macro_libs {}
set macro_lefs {}
foreach master [list $bank_master $metric_master] {
  lappend macro_libs $views/${master}_ss_100C_1v60.lib
  lappend macro_lefs $views/$master.lef
}
foreach file [concat [list $def $spef $sdc $slow_lib $tech_lef $cell_lef] $macro_libs $macro_lefs] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# ----------------------------------------------------------------------------
# Layout and timing at the slow corner
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $slow_lib
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $def
if {[catch {read_spef $spef} message]} {
  fail "SPEF $spef not read: $message"
}

# Every net with a load must have extracted wires, so that a SPEF of
# another layout fails here instead of giving an optimistic table. Open
# outputs (carry-outs, port 1 of the macros, spare gates) have none.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "no parasitic annotation summary: $annotation"
}
set bare {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  # Every input port drives its port buffer
  if {[get_ports -quiet $name] ne ""} {
    lappend bare $name
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    fail "unannotated driver $name not found in the design"
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $ports] > 0} {
    lappend bare $name
  }
}
if {[llength $bare] > 0} {
  fail "[llength $bare] loaded nets without extracted wires in $spef, such as [lindex $bare 0]"
}

# The port budgets count from the mean arrival of the propagated clocks.
# Any warning but the untraced source latency of axi_aclk, which the SDC
# covers by uncertainty, stops the report.
set ::clock_tree_built 1
tee -variable sdc_log -quiet [list read_sdc $sdc]
set_propagated_clock [all_clocks]
foreach line [split $sdc_log \n] {
  if {[regexp {Warning|WARNING|Error|ERROR} $line] && ![regexp {generated clock axi_aclk} $line]} {
    puts $sdc_log
    fail "warnings while reading $sdc"
  }
}
foreach clock {core_clk axi_aclk ddc_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "$sdc defines no clock $clock"
  }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Each query keeps the worst path of each endpoint among its own starts, so
# that an endpoint reached from registers and from ports, or from two
# clocks, gives one row for each. Registers are split by their launching
# edge, which separates the macros' falling-edge reads. Paths inside
# core_clk, which end at most of the design's endpoints, are cut at the
# slack limit. Every other query takes all its paths, so that each relation
# gets its worst slack.
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk axi_aclk ddc_clk}} {
    lappend inputs $port
  }
}
# Above every window of the functional mode
set slack_all 30.0
set core_pins [all_registers -clock core_clk -clock_pins]
set queries [list \
  [list core_clk_rise $slack_max -rise_from $core_pins -to [get_clocks core_clk]] \
  [list core_clk_rise_out $slack_all -rise_from $core_pins -to [all_outputs]] \
  [list core_clk_rise_cross $slack_all -rise_from $core_pins -to [get_clocks {axi_aclk ddc_clk}]] \
  [list core_clk_fall $slack_all -fall_from $core_pins]]
foreach clock {axi_aclk ddc_clk} {
  set clock_pins [all_registers -clock $clock -clock_pins]
  lappend queries [list ${clock}_rise $slack_all -rise_from $clock_pins]
  lappend queries [list ${clock}_fall $slack_all -fall_from $clock_pins]
}
lappend queries [list ports $slack_all -from $inputs]

proc pin_kind {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return port
  }
  set master [get_property [$pin instance] ref_name]
  if {[string match sky130_sram_* $master]} {
    return sram
  }
  return register
}

proc path_kind {path_end} {
  if {[$path_end is_path_delay]} {
    return path_delay
  }
  if {[$path_end is_output_delay]} {
    return output
  }
  if {[$path_end is_gated_clock]} {
    return gating
  }
  return [$path_end check_role]
}

# The tag names the launching clock and its edge, as "core_clk v"
proc launch_edge {path_end} {
  set tag [[$path_end path] tag]
  if {[regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v]) } $tag -> clock edge]} {
    return [list $clock [expr {$edge eq "^" ? "rise" : "fall"}]]
  }
  return [list - -]
}

proc capture_edge {path_end} {
  set clock [$path_end target_clk]
  if {$clock eq "NULL"} {
    return [list - -]
  }
  set edge [[$path_end target_clk_edge] transition]
  return [list [get_name $clock] [expr {$edge eq "^" ? "rise" : "fall"}]]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
file mkdir [file dirname $output]
set file [open $output w]
puts $file "# budget_paths def $def"
puts $file "# budget_paths spef $spef"
puts $file "# budget_paths sdc $sdc"
foreach query $queries {
  puts $file "# budget_paths cut [lindex $query 0] [lindex $query 1]"
}
foreach clock {core_clk axi_aclk ddc_clk} {
  puts $file "# budget_paths period $clock [get_property [get_clocks $clock] period]"
}
puts $file [join {query endpoint end_kind end_clock end_edge check startpoint start_kind start_clock start_edge slack_ns} \t]

set total 0
foreach query $queries {
  lassign $query label cut
  set arguments [lrange $query 2 end]
  if {[llength [lindex $arguments 1]] == 0} {
    puts "budget_paths: $label has no starts"
    continue
  }
  set path_ends [find_timing_paths -path_delay max {*}$arguments \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max $cut]
  set count 0
  foreach path_end $path_ends {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    lassign [launch_edge $path_end] start_clock start_edge
    lassign [capture_edge $path_end] end_clock end_edge
    set slack [get_property $path_end slack]
    puts $file [join [list $label [get_full_name $end] [pin_kind $end] $end_clock $end_edge \
      [path_kind $path_end] [get_full_name $start] [pin_kind $start] $start_clock $start_edge \
      [format %.4f $slack]] \t]
    incr count
  }
  puts "budget_paths: $label $count endpoints below $cut ns"
  incr total $count
}
close $file

set worst [sta::worst_slack -max]
puts [format "budget_paths: worst slack %.3f ns, %d rows written to %s" $worst $total $output]
if {$total == 0} {
  fail "no endpoint found, which run R cannot give"
}
exit 0
