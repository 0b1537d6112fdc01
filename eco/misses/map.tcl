# ============================================================================
# map.tcl : lock miss change mapped onto spare cells
# ============================================================================
# Derived from the synthesis of the patched RTL (Hanko-ACQ design
# specification, section 13.1). Each detector's part is written once with
# the placeholder X, for c (carrier) and t (timing). M0 to M3 are the
# LOCK_MISSES register, m0_X to m3_X the detector's miss count.

# ============================================================================
# Existing signals
# ============================================================================
# A signal is the net on a pin of release 1.1, a net by name, or, with
# "copy", the copy of a pin's net behind buffers nearest the anchor, or,
# with "reset", the leaf of the core reset's buffer tree nearest each flop
# that takes it. The
# named nets are the synthesis's HOLDOFF write hold (write_go and address
# HOLDOFF, inverted), the read multiplexer's HOLDOFF select, and the read
# data register's load of the multiplexer (inverted).
set misses_signals {
  J_c          {pin  {u_track_loop.u_carrier_lock.judge$_DFF_PP0_} Q}
  L_c          {copy {u_track_loop.u_carrier_lock.lock$_DFFE_PP0P_} Q c}
  D_c          {pin  {u_track_loop.u_carrier_lock.lock$_DFFE_PP0P_} D}
  F_c          {pin  {u_track_loop.ev_lock_lost$_DFF_PP0_} D}
  J_t          {pin  {u_track_loop.u_timing_lock.judge$_DFF_PP0_} Q}
  L_t          {copy {u_track_loop.u_timing_lock.lock$_DFFE_PP0P_} Q t}
  D_t          {pin  {u_track_loop.u_timing_lock.lock$_DFFE_PP0P_} D}
  seed         {pin  {u_track_loop.ev_seeded$_DFF_PP0_} D}
  track_reset  {reset {u_track_loop.u_carrier_lock.lock$_DFFE_PP0P_} RESET_B}
  write_hold   {net  _01599_}
  strobe2      {copy {u_axi_regs.u_channel.write_strobe_q[2]$_DFFE_PP_} Q regs}
  wdata16      {copy {u_axi_regs.u_channel.write_data_q[16]$_DFFE_PP_} Q regs}
  wdata17      {copy {u_axi_regs.u_channel.write_data_q[17]$_DFFE_PP_} Q regs}
  wdata18      {copy {u_axi_regs.u_channel.write_data_q[18]$_DFFE_PP_} Q regs}
  wdata19      {copy {u_axi_regs.u_channel.write_data_q[19]$_DFFE_PP_} Q regs}
  read_select  {net  _07033_}
  read_load_n  {net  _10701_}
  R16          {pin  {u_axi_regs.u_registers.read_data_q[16]$_DFFE_PP0P_} D}
  R17          {pin  {u_axi_regs.u_registers.read_data_q[17]$_DFFE_PP0P_} D}
  R18          {pin  {u_axi_regs.u_registers.read_data_q[18]$_DFFE_PP0P_} D}
  R19          {pin  {u_axi_regs.u_registers.read_data_q[19]$_DFFE_PP0P_} D}
  regs_reset   {reset {u_axi_regs.u_registers.holdoff_q[0]$_DFFE_PP0P_} RESET_B}
}

# Nets whose loads move to a new net, which the new logic then drives
set misses_splits {
  D_c  lock_d_c
  D_t  lock_d_t
  F_c  fall_c
  R16  read_d16
  R17  read_d17
  R18  read_d18
  R19  read_d19
}

# ============================================================================
# Anchors
# ============================================================================
# Spares are taken nearest these cells, from any region.
set misses_anchors {
  c     {u_track_loop.u_carrier_lock.lock$_DFFE_PP0P_}
  t     {u_track_loop.u_timing_lock.lock$_DFFE_PP0P_}
  regs  {u_axi_regs.u_registers.holdoff_q[0]$_DFFE_PP0P_}
  read  {u_axi_regs.u_registers.read_data_q[16]$_DFFE_PP0P_}
}

# ============================================================================
# Detector, late part
# ============================================================================
# Output, cell kind, anchor, input pins; @low is the island's own low tie.
# The flag register's present D (D_X, equal to above at a window end)
# comes late, after the 32-bit compare, so it enters the new logic at its
# last gates, which take the spares nearest the detector: the count's next
# value d = not ((q or D) and kj), and the flag's lock_d = G or D.
set misses_late {
  Dn_X       inv_1     X  {A D_X}
  lock_d_X   nand2_1   X  {A G_n_X B Dn_X}
  d0_X       o21ai_1   X  {A1 q0_X A2 Db_X B1 kj0_X}
  d1_X       o21ai_1   X  {A1 q1_X A2 Db_X B1 kj1_X}
  d2_X       o21ai_1   X  {A1 q2_X A2 Db_X B1 kj2_X}
  d3_X       o21ai_1   X  {A1 q3_X A2 Db_X B1 kj3_X}
  m0_X       sdfrtp_1  X  {D d0_X RESET_B track_reset}
  m1_X       sdfrtp_1  X  {D d1_X RESET_B track_reset}
  m2_X       sdfrtp_1  X  {D d2_X RESET_B track_reset}
  m3_X       sdfrtp_1  X  {D d3_X RESET_B track_reset}
  Db_X       buf_2     X  {A D_X}
}

# These take the free spares nearest the detector and keep them
set misses_near {Dn_X lock_d_X fall_c}

# Each count bit's last gate and its flop stand in one island
set misses_groups {
  {d0_X m0_X}
  {d1_X m1_X}
  {d2_X m2_X}
  {d3_X m3_X}
}

# The carrier detector's fall now waits for the count
set misses_carrier_fall {
  fall_c     mux2_1    c  {S room_c A0 F_c A1 @low}
}

# ============================================================================
# Detector, early part
# ============================================================================
# lt is miss < LOCK_MISSES, registered as room, i the increment, registered
# as n, c the carries, G a window end with the flag set and room, q a held
# window's next count and kj the count kept through a cycle without a
# window end, which a seed clears, both inverted.
set misses_early {
  lt0_X      mux2_1    X  {S m0_X A0 Mb0 A1 @low}
  e1_X       xor2_1    X  {A m1_X B Mb1}
  lt1_X      mux2_1    X  {S e1_X A0 lt0_X A1 Mb1}
  e2_X       xor2_1    X  {A m2_X B Mb2}
  lt2_X      mux2_1    X  {S e2_X A0 lt1_X A1 Mb2}
  e3_X       xor2_1    X  {A m3_X B Mb3}
  lt_X       mux2_1    X  {S e3_X A0 lt2_X A1 Mb3}
  room_X     sdfrtp_1  X  {D lt_X RESET_B track_reset}
  lt_n_X     inv_1     X  {A room_X}
  jl_n_X     nand2_1   X  {A J_X B L_X}
  G_X        nor2_1    X  {A jl_n_X B lt_n_X}
  G_n_X      inv_1     X  {A G_X}
  i0_X       inv_1     X  {A m0_X}
  i1_X       xor2_1    X  {A m1_X B m0_X}
  c2_n_X     nand2_1   X  {A m0_X B m1_X}
  c2_X       inv_1     X  {A c2_n_X}
  i2_X       xor2_1    X  {A m2_X B c2_X}
  m2_n_X     inv_1     X  {A m2_X}
  c3_X       nor2_1    X  {A c2_n_X B m2_n_X}
  i3_X       xor2_1    X  {A m3_X B c3_X}
  n0_X       sdfrtp_1  X  {D i0_X RESET_B track_reset}
  n1_X       sdfrtp_1  X  {D i1_X RESET_B track_reset}
  n2_X       sdfrtp_1  X  {D i2_X RESET_B track_reset}
  n3_X       sdfrtp_1  X  {D i3_X RESET_B track_reset}
  q0_X       nand2_1   X  {A G_X B n0_X}
  q1_X       nand2_1   X  {A G_X B n1_X}
  q2_X       nand2_1   X  {A G_X B n2_X}
  q3_X       nand2_1   X  {A G_X B n3_X}
  seed_X     buf_2     X  {A seed}
  W_X        nor2_1    X  {A seed_X B J_X}
  kj0_X      a21oi_1   X  {A1 m0_X A2 W_X B1 @low}
  kj1_X      a21oi_1   X  {A1 m1_X A2 W_X B1 @low}
  kj2_X      a21oi_1   X  {A1 m2_X A2 W_X B1 @low}
  kj3_X      a21oi_1   X  {A1 m3_X A2 W_X B1 @low}
}

# ============================================================================
# LOCK_MISSES register
# ============================================================================
# A read of HOLDOFF finds the read data register's present D at zero in
# bits 16 to 19, so the field is selected in by a multiplexer.
set misses_register {
  read_d16   mux2_1    read  {S read_lm A0 R16 A1 M0}
  read_d17   mux2_1    read  {S read_lm A0 R17 A1 M1}
  read_d18   mux2_1    read  {S read_lm A0 R18 A1 M2}
  read_d19   mux2_1    read  {S read_lm A0 R19 A1 M3}
  select_n   inv_1     read  {A read_select}
  read_lm    nor2_1    read  {A read_load_n B select_n}
  strobe2_n  inv_1     regs  {A strobe2}
  write_lm   nor2_1    regs  {A write_hold B strobe2_n}
  md0        mux2_1    regs  {S write_lm A0 M0 A1 wdata16}
  md1        mux2_1    regs  {S write_lm A0 M1 A1 wdata17}
  md2        mux2_1    regs  {S write_lm A0 M2 A1 wdata18}
  md3        mux2_1    regs  {S write_lm A0 M3 A1 wdata19}
  M0         sdfrtp_1  regs  {D md0 RESET_B regs_reset}
  M1         sdfrtp_1  regs  {D md1 RESET_B regs_reset}
  M2         sdfrtp_1  regs  {D md2 RESET_B regs_reset}
  M3         sdfrtp_1  regs  {D md3 RESET_B regs_reset}
  Mb0        buf_2     regs  {A M0}
  Mb1        buf_2     regs  {A M1}
  Mb2        buf_2     regs  {A M2}
  Mb3        buf_2     regs  {A M3}
}
