# ============================================================================
# handoff_sdc.tcl : stand-alone SDC of one mode and corner
# ============================================================================

# The 90 MHz grade names its own settings file, which sources this one.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "handoff_sdc: $name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file exists $path]} {
    error "handoff_sdc: $path not found"
  }
  return $path
}

set layout_dir [setting HANDOFF_LAYOUT]
set mode       [setting HANDOFF_MODE]
set mode_sdc   [setting HANDOFF_MODE_SDC]
set corner     [setting HANDOFF_CORNER]
set sdc_dir    [setting HANDOFF_SDC_DIR]

# ============================================================================
# Views and layout of the corner alone
# ============================================================================
# One corner per session, because a session with several corners loaded
# mixes their clock latencies. The SRAM views are those that sign-off reads.
array set condition $handoff_corners
if {![info exists condition($corner)]} {
  error "handoff_sdc: no corner $corner"
}
set cell_lib [dict get [list slow $slow_lib typical $typical_lib fast $fast_lib] $corner]
set spef     $layout_dir/6_final_$corner.spef

read_liberty [need_file $cell_lib]
foreach master [list $bank_master $metric_master] {
  read_liberty [need_file $view_dir/${master}_$condition($corner).lib]
}
read_db [need_file $layout_dir/6_final.odb]
read_spef [need_file $spef]

# ============================================================================
# Constraints as sign-off reads them
# ============================================================================
# The SDC picks its reference pins on the extracted wires. The SPEF is read
# again afterwards, since a load set after it is not timed until then.
set ::clock_tree_built 1
need_file $mode_sdc
sta::redirect_string_begin
set failed [catch {read_sdc $mode_sdc} message]
set sdc_log [sta::redirect_string_end]
if {$failed} {
  error "handoff_sdc: $mode_sdc: $message"
}
set problems {}
foreach line [split $sdc_log \n] {
  if {[regexp -nocase {warning|error} $line] && ![regexp {generated clock axi_aclk} $line]} {
    lappend problems $line
  }
}
if {[llength $problems] > 0} {
  puts [join $problems \n]
  error "handoff_sdc: [llength $problems] warnings while reading $mode_sdc"
}
set_propagated_clock [all_clocks]
read_spef $spef

set file_name acq_${mode}_$condition($corner).sdc
set raw_sdc   $sdc_dir/$file_name.raw
file mkdir $sdc_dir
write_sdc -digits 6 $raw_sdc

# ============================================================================
# Reference pins to numbers
# ============================================================================
# An input delay adds the reference pin's late arrival to -max and its
# early arrival to -min. An output delay subtracts the early arrival from
# -max and the late one from -min. That is how the timer treats a
# reference pin, as port paths timed in both forms show.
set input [open $raw_sdc]
set lines [split [read $input] \n]
close $input
file delete $raw_sdc

set arrivals [dict create]
set body {}
set header_done 0
set resolved 0
foreach line $lines {
  # Drop the writer's own header, which names the tool
  if {!$header_done} {
    if {[string match "current_design *" $line]} {
      set header_done 1
    } else {
      continue
    }
  }
  if {[string first -reference_pin $line] < 0} {
    lappend body $line
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (-?[0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> command value before pin_name after]} {
    error "handoff_sdc: cannot read the reference pin in: $line"
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $before -> clock_name]} {
    error "handoff_sdc: no clock in: $line"
  }
  if {![dict exists $arrivals $pin_name]} {
    set pin [get_pins $pin_name]
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin] != 1 || [llength $pin_clocks] != 1 || [get_full_name $pin_clocks] ne $clock_name} {
      error "handoff_sdc: $pin_name is not a clock pin of $clock_name alone"
    }
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "handoff_sdc: $pin_name has no $clock_name arrival"
    }
    dict set arrivals $pin_name [list $clock_name $early $late]
  }
  lassign [dict get $arrivals $pin_name] clock_name early late

  # A delay for both sides becomes one line for each
  set sides {}
  foreach side {-min -max} {
    if {[regexp " $side\\M" " $before"]} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 2} {
    error "handoff_sdc: both -min and -max in: $line"
  }
  set split [expr {[llength $sides] == 0}]
  if {$split} {
    set sides {-min -max}
  }
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set shift [expr {$side eq "-max" ? $late : $early}]
    } else {
      set shift [expr {$side eq "-max" ? -$early : -$late}]
    }
    set options [expr {$split ? "$before $side" : $before}]
    lappend body [format "%s %.6f %s %s" $command [expr {$value + $shift}] $options $after]
    incr resolved
  }
}
if {!$header_done} {
  error "handoff_sdc: no current_design line in the written SDC"
}
if {$resolved == 0} {
  error "handoff_sdc: no reference pin found in the written SDC of $mode_sdc"
}

# ============================================================================
# Stand-alone file
# ============================================================================
set output [open $sdc_dir/$file_name w]
puts $output "# [string repeat = 76]"
puts $output "# $file_name : generated by scripts/handoff_sdc.tcl"
puts $output "# [string repeat = 76]"
puts $output "# Written from $mode_sdc on the layout in $layout_dir, with the"
puts $output "# $corner corner ($condition($corner)) loaded alone and its extracted wires."
puts $output "#"
puts $output "# The source constraints count each port delay from a reference pin, the"
puts $output "# register clock pin nearest the mean arrival of its clock. Here each delay"
puts $output "# holds that pin's arrival instead, propagated through the extracted clock"
puts $output "# tree with the derates that this file sets:"
puts $output "#"
puts $output [format "#   %-10s %-12s %-12s %s" clock "early (ns)" "late (ns)" "reference pin"]
dict for {pin_name entry} $arrivals {
  lassign $entry clock_name early late
  puts $output [format "#   %-10s %-12.6f %-12.6f %s" $clock_name $early $late $pin_name]
}
puts $output "#"
puts $output "# An input's -max delay adds the late arrival and its -min delay the early"
puts $output "# one. An output's -max delay subtracts the early arrival and its -min delay"
puts $output "# the late one. Input paths then time exactly as with the reference pin."
puts $output "# On an output path the timer also credits the clock reconvergence"
puts $output "# pessimism between the launching register and the reference pin, which a"
puts $output "# number cannot carry. Output paths here are pessimistic by that credit, as"
puts $output "# they are for a register outside the block, which shares none of its tree."
puts $output ""
puts $output [join $body \n]
close $output

puts "handoff_sdc: $sdc_dir/$file_name, $resolved port delays from [dict size $arrivals] reference pins"
dict for {pin_name entry} $arrivals {
  puts "handoff_sdc: $pin_name [join $entry { }]"
}
