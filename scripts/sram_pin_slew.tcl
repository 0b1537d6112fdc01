# ============================================================================
# sram_pin_slew.tcl : routed slew and load at the SRAM inputs
# ============================================================================
# Run in openroad from the project's root, one corner a session, with
# SLEW_CORNER set to slow, typical or fast.

# The 90 MHz grade names its own settings file, which sources this one.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

proc fail {message} {
  puts "sram_pin_slew: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

# ----------------------------------------------------------------------------
# Corner and files
# ----------------------------------------------------------------------------
set corner [setting SLEW_CORNER ""]
set cell_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
if {![dict exists $cell_libs $corner]} {
  fail "unknown corner $corner, expected one of [dict keys $cell_libs]"
}
set corner_name [dict get $handoff_corners $corner]

set def       [setting SLEW_DEF build/flow/6_final.def]
set spef      [setting SLEW_SPEF build/flow/6_final_$corner.spef]
set sdc       [setting SLEW_SDC constraints/func.sdc]
set views     [setting SLEW_VIEWS $view_dir]
set report    [setting SLEW_REPORT build/sram_slew/$corner.rpt]

set macro_libs {}
foreach master [list $bank_master $metric_master] {
  lappend macro_libs $views/${master}_$corner_name.lib
}
foreach file [concat [list $def $spef $sdc [dict get $cell_libs $corner]] $macro_libs] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

# ----------------------------------------------------------------------------
# Layout and timing at the corner
# ----------------------------------------------------------------------------
read_lef $tech_lef
read_lef $cell_lef
foreach master [list $bank_master $metric_master] {
  read_lef $views/$master.lef
}
read_liberty [dict get $cell_libs $corner]
foreach lib $macro_libs {
  read_liberty $lib
}
read_def $def

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# ----------------------------------------------------------------------------
# Expected macros and pins
# ----------------------------------------------------------------------------
# The address and mask pins carry the views' 0.04 ns limit. The other inputs
# share their timing tables, and clk0 gives those tables' clock slew.
set expected_pins [dict create \
  $bank_master   {addr0 9 wmask0 4 addr1 9 din0 32 csb0 1 web0 1 clk0 1} \
  $metric_master {addr0 8 wmask0 4 addr1 8 din0 32 csb0 1 web0 1 clk0 1}]
set expected_macros [dict create $bank_master 8 $metric_master 1]

set scene [sta::cmd_scene]
set macros [get_cells * -filter "ref_name =~ sky130_sram_*"]
set found [dict create]
foreach master [dict keys $expected_macros] {
  dict set found $master 0
}

# ----------------------------------------------------------------------------
# Slew and load at every pin
# ----------------------------------------------------------------------------
set rows {}
set slacks {}
set all_read_pins {}
foreach macro $macros {
  set master [get_property $macro ref_name]
  if {![dict exists $expected_macros $master]} {
    fail "[get_full_name $macro] is an unexpected macro $master"
  }
  dict incr found $master

  # Bus names hold brackets, so pins are matched by their port name
  set macro_pins [get_pins -of_objects $macro]
  dict for {group count} [dict get $expected_pins $master] {
    set bits 0
    foreach pin $macro_pins {
      regexp {^[^\[]+} [get_property $pin lib_pin_name] port
      if {$port ne $group} {
        continue
      }
      incr bits
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]

      set net [$pin net]
      if {$net eq "NULL"} {
        fail "[get_full_name $pin] is unconnected"
      }
      set load [sta::capacitance_sta_ui [$net capacitance $scene max]]
      set wire [sta::capacitance_sta_ui [$net wire_capacitance $scene max]]
      if {$wire <= 0.0} {
        fail "[get_full_name $net] at [get_full_name $pin] has no extracted wire"
      }

      set driver_cell "-"
      set input_slew  "-"
      foreach net_pin [get_pins -of_objects $net] {
        if {[get_property $net_pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $net_pin]
        set driver_cell [get_property $cell ref_name]
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          set input_pin_slew [expr {max([get_property $input slew_max_rise], [get_property $input slew_max_fall])}]
          if {$input_slew eq "-" || $input_pin_slew > $input_slew} {
            set input_slew $input_pin_slew
          }
        }
      }
      if {$driver_cell eq "-"} {
        fail "[get_full_name $pin] has no driver"
      }
      lappend rows [list [get_full_name $pin] $group $slew $load $wire $driver_cell $input_slew]
    }
    if {$bits != $count} {
      fail "[get_full_name $macro] has $bits $group pins, expected $count"
    }
  }

  # Worst slack through the read data and into the switching inputs
  set read_pins {}
  set write_pins {}
  foreach pin $macro_pins {
    regexp {^[^\[]+} [get_property $pin lib_pin_name] port
    if {$port eq "dout0"} {
      lappend read_pins $pin
      lappend all_read_pins $pin
    } elseif {$port in {addr0 din0 csb0 web0}} {
      lappend write_pins $pin
    }
  }
  set figures {}
  foreach {kind pins} [list read $read_pins write $write_pins] {
    foreach {check property} {setup slack_max hold slack_min} {
      set worst ""
      foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "" && $slack < 1e10 && ($worst eq "" || $slack < $worst)} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        fail "[get_full_name $macro] has no timed $kind path for $check"
      }
      lappend figures $worst
    }
  }
  lappend slacks [concat [list [get_full_name $macro]] $figures]
}
dict for {master count} $expected_macros {
  if {[dict get $found $master] != $count} {
    fail "found [dict get $found $master] $master macros, expected $count"
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
file mkdir [file dirname $report]
set output [open $report w]
puts $output "# sram_pin_slew corner $corner $corner_name"
puts $output "# def $def"
puts $output "# spef $spef"
puts $output [format "#   %-26s %12s %12s %12s %12s" macro read_setup read_hold write_setup write_hold]
foreach row $slacks {
  puts $output [format "# slack %-26s %12.3f %12.3f %12.3f %12.3f" {*}$row]
}
puts $output [format "%-44s %-7s %9s %9s %9s %-28s %9s" \
  "# pin" group slew_ns load_pf wire_pf driver input_ns]
foreach row $rows {
  lassign $row name group slew load wire driver_cell input_slew
  if {$input_slew ne "-"} {
    set input_slew [format %.4f $input_slew]
  }
  puts $output [format "%-44s %-7s %9.4f %9.5f %9.5f %-28s %9s" \
    $name $group $slew $load $wire $driver_cell $input_slew]
}
close $output

set path_report [file rootname $report]_read_path.rpt
report_checks -through $all_read_pins -path_delay max -format full_clock -fields {slew cap} -digits 3 > $path_report

# Worst pin of each group
foreach group [dict keys [dict get $expected_pins $bank_master]] {
  set worst {}
  foreach row $rows {
    if {[lindex $row 1] eq $group && ($worst eq {} || [lindex $row 2] > [lindex $worst 2])} {
      set worst $row
    }
  }
  lassign $worst name group slew load
  puts [format "sram_pin_slew: %-7s %-7s worst %.3f ns at %s, load %.4f pF" $corner $group $slew $name $load]
}
foreach row $slacks {
  puts [format "sram_pin_slew: %-7s %-26s read setup %7.3f hold %7.3f, write setup %7.3f hold %7.3f ns" $corner {*}$row]
}
puts "sram_pin_slew: [llength $rows] pins written to $report"
exit 0
