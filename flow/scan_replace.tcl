# ============================================================================
# scan_replace.tcl : every flop becomes its mux-D scan twin
# ============================================================================

source flow/common.tcl
load_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
array set twin $scan_twins

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL" || [$enable_port getNet] eq "NULL"} {
  error "scan: no net on port $scan_enable_port"
}
set enable_net [$enable_port getNet]

# Flops by master
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists twin($master)]} {
    lappend flops $inst
  } elseif {[string match $scan_flop_pattern $master] && [lsearch -exact [array get twin] $master] < 0} {
    error "scan: $master of [$inst getName] has no scan twin in the settings"
  }
}

# Swap
# odb cannot swap a master whose pins differ, so each flop is rebuilt under
# its own name with the old connections, and its test enable on scan_en.
foreach inst $flops {
  set name   [$inst getName]
  set master [$db findMaster $twin([[$inst getMaster] getName])]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
  }
  $inst rename "$name.replaced"
  set scan_flop [odb::dbInst_create $block $master $name]
  foreach {pin net} $connections {
    set iterm [$scan_flop findITerm $pin]
    if {$iterm eq "NULL"} {
      error "scan: [$master getName] has no pin $pin"
    }
    $iterm connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
}

global_connect
check_supplies
puts "scan: [llength $flops] flops replaced by their scan twins"
save_stage 2_scan_replace
