# ============================================================================
# antenna_check.tcl : antenna check of a routed DEF
# ============================================================================
# Run in openroad from the project's root. ANTENNA_DEF names the layout and
# ANTENNA_REPORT the report to write. The layout tool's own check passes
# nets that this one, which sign-off uses, fails.

# The 90 MHz grade names its own settings file, which sources this one.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

foreach name {ANTENNA_DEF ANTENNA_REPORT} {
  if {![info exists ::env($name)]} {
    puts "antenna_check: $name is not set"
    exit 2
  }
}
if {![file exists $::env(ANTENNA_DEF)]} {
  puts "antenna_check: $::env(ANTENNA_DEF) not found"
  exit 2
}

read_lef $tech_lef
read_lef $cell_lef
foreach master [list $bank_master $metric_master] {
  read_lef $view_dir/$master.lef
}
read_def $::env(ANTENNA_DEF)

set violations [check_antennas -report_file $::env(ANTENNA_REPORT)]
puts "antenna_check: $violations nets in violation"
exit 0
