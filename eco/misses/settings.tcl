# ============================================================================
# settings.tcl : settings of the lock miss change
# ============================================================================

# ============================================================================
# Databases
# ============================================================================
# The start is a release 1.1 database: the base or the ECO revision.
set misses_start_odb          $::env(MISSES_START)/6_final.odb
set misses_out                $::env(MISSES_OUT)
set misses_report_dir         $misses_out/reports
set misses_sdc                $::env(MISSES_SDC)

# ============================================================================
# Spares
# ============================================================================

# Islands whose pins the router could not reach past the held wires above
# them: every route through east_1, under the register file's read and
# write wiring, left router markers at its cells.
set misses_avoid_islands {
  spare_east_1
}

# Islands that each anchor draws on: the detectors the corner region and
# the east islands next to it, the register the rest of the east region
set misses_anchor_islands {
  c     {spare_corner_* spare_east_2 spare_east_3}
  t     {spare_corner_* spare_east_2 spare_east_3}
  regs  {spare_east_0 spare_east_4 spare_east_5 spare_east_6 spare_east_7}
  read  {spare_east_0 spare_east_4 spare_east_5 spare_east_6 spare_east_7}
}

# Rounds that move gates to nearer spares, and repeaters on wide nets
set misses_place_rounds       4
set misses_buffer_span_um     120
set misses_buffer_loads       3

# Spares whose pins held wires shut in (no access point in the router)
set misses_avoid {
  spare_corner_6_buf_2_1
}

# ============================================================================
# Route
# ============================================================================
set misses_route_seed         [expr {[info exists ::env(MISSES_SEED)] ? $::env(MISSES_SEED) : 0}]
