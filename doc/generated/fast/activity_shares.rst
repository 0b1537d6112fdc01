..  ===========================================================================
..  activity_shares.rst : register-load shares of the workload run
..  ===========================================================================
..  Generated from the testbench run +test=workload +period_ns=11.111
..  by make activity-shares (scripts/activity/activity.mk), which lists the
..  RTL's registers with scripts/activity/monitor.py and counts them in the
..  simulation. Edit the RTL, the testbench or the scripts, not this file.

The figures below are counted in the workload run of the top-level testbench
at the 90 MHz grade's core period of 11.111 ns, on the RTL as it stands. The
window is the whole run, from the first core_clk edge to the end of the run
with the reset included, as in the sign-off's power check. The run ended
with BENCH PASS. The core reset pin (core_rst_n) is low for the first 14
core_clk edges.

The length of the run in rising edges of each clock is listed in the
following table.

========  ===========  ============  =========
Clock     Period (ns)  Rising edges  Time (us)
========  ===========  ============  =========
core_clk  11.111       305,702       3,396.7
axi_aclk  22.222       152,851       3,396.7
ddc_clk   25.0         135,879       3,397.0
========  ===========  ============  =========

The registers are listed from the RTL by Yosys (read_slang and proc). They
are 432 registers of 8,502 bits in all, each a flip-flop vector or a
register array written on a clock edge. A register changes in an edge when
any of its bits differs from its value after the edge before. Each register
is sampled at the falling edge of its own clock, so the registers on
axi_aclk and ddc_clk are counted against the edges of their own clocks, and
the registers behind a clock gate against every core_clk edge. A share
counts edges, not bits.

The SRAM macros' own registers and arrays, the latches of the clock-gate
cells, the testbench and the combinational logic are not counted. The sine
and cosine tables are combinational and hold no register. The simulator
starts every register at 0, so the first edges of each clock count the loads
of the reset values.

The clock gates are listed in the following table. A gate is open at a
core_clk edge when its latched enable or scan_en is high. This was counted
both as an edge of the gated clock and from the enables at each core_clk
edge, with the same result. The change columns count the edges in which any
register behind the gate changes.

===========================  ===========  ==========  ========  ===================  ==========
Gate                         Bits behind  Open edges  Open (%)  Edges with a change  Change (%)
===========================  ===========  ==========  ========  ===================  ==========
``g_bank[0].bank_a.u_gate``  33           23,040      7.54      21,504               7.03
``g_bank[0].bank_b.u_gate``  33           23,040      7.54      21,504               7.03
``g_bank[1].bank_a.u_gate``  33           23,040      7.54      21,504               7.03
``g_bank[1].bank_b.u_gate``  33           23,040      7.54      21,504               7.03
``g_bank[2].bank_a.u_gate``  33           23,040      7.54      21,504               7.03
``g_bank[2].bank_b.u_gate``  33           23,040      7.54      21,504               7.03
``g_bank[3].bank_a.u_gate``  33           23,040      7.54      21,504               7.03
``g_bank[3].bank_b.u_gate``  33           23,040      7.54      21,504               7.03
``g_lane[0].u_lane.u_gate``  847          172,500     56.4      172,090              56.3
``g_lane[1].u_lane.u_gate``  847          172,500     56.4      172,090              56.3
``g_lane[2].u_lane.u_gate``  847          147,924     48.4      147,919              48.4
``g_lane[3].u_lane.u_gate``  847          147,924     48.4      147,913              48.4
``g_lane[4].u_lane.u_gate``  847          147,924     48.4      147,912              48.4
``u_metric.u_gate``          33           2,304       0.754     512                  0.167
===========================  ===========  ==========  ========  ===================  ==========

The registers of each unit are listed in the following table by clock, with
the edges of that clock in which at least one of them changes. The instances
inside u_track_loop and u_axi_regs have rows of their own, each with the
instances below it, and the row marked own holds the registers of the unit
itself.

==========================================  ========  =====  ===================  =========
Unit                                        Clock     Bits   Edges with a change  Share (%)
==========================================  ========  =====  ===================  =========
``u_core_rst``                              core_clk  2      2                    0.000654
``u_axi_rst``                               axi_aclk  2      2                    0.00131
``u_ddc_rst``                               ddc_clk   2      2                    0.00147
``u_sample_cdc``                            core_clk  79     98,324               32.2
``u_sample_cdc``                            ddc_clk   176    98,318               72.4
``u_capture_ctrl``                          core_clk  194    189,800              62.1
``g_bank[0].bank_a``                        core_clk  33     21,504               7.03
``g_bank[0].bank_b``                        core_clk  33     21,504               7.03
``g_bank[1].bank_a``                        core_clk  33     21,504               7.03
``g_bank[1].bank_b``                        core_clk  33     21,504               7.03
``g_bank[2].bank_a``                        core_clk  33     21,504               7.03
``g_bank[2].bank_b``                        core_clk  33     21,504               7.03
``g_bank[3].bank_a``                        core_clk  33     21,504               7.03
``g_bank[3].bank_b``                        core_clk  33     21,504               7.03
``u_replay_bus``                            core_clk  124    172,085              56.3
``g_lane[0].u_lane``                        core_clk  975    172,114              56.3
``g_lane[1].u_lane``                        core_clk  975    172,138              56.3
``g_lane[2].u_lane``                        core_clk  975    148,039              48.4
``g_lane[3].u_lane``                        core_clk  975    148,057              48.4
``g_lane[4].u_lane``                        core_clk  975    148,080              48.4
``u_search_ctrl``                           core_clk  830    174,518              57.1
``u_metric``                                core_clk  33     512                  0.167
``u_track_loop``                            core_clk  1,524  271,873              88.9
``u_track_loop`` own                        core_clk  161    196,620              64.3
``u_track_loop.u_carrier_detector``         core_clk  36     24,566               8.04
``u_track_loop.u_carrier_lock``             core_clk  42     6,167                2.02
``u_track_loop.u_derotator``                core_clk  86     96,937               31.7
``u_track_loop.u_filter_i``                 core_clk  236    48,905               16.0
``u_track_loop.u_filter_q``                 core_clk  236    48,525               15.9
``u_track_loop.u_nco``                      core_clk  192    36,737               12.0
``u_track_loop.u_quantizer``                core_clk  13     12,286               4.02
``u_track_loop.u_table``                    core_clk  18     24,050               7.87
``u_track_loop.u_timing``                   core_clk  462    253,257              82.8
``u_track_loop.u_timing.u_interpolator_i``  core_clk  105    242,934              79.5
``u_track_loop.u_timing.u_interpolator_q``  core_clk  105    239,047              78.2
``u_track_loop.u_timing_lock``              core_clk  42     6,167                2.02
``u_axi_regs``                              core_clk  295    3,783                1.24
``u_axi_regs``                              axi_aclk  102    5,284                3.46
``u_axi_regs.u_channel``                    axi_aclk  102    5,284                3.46
``u_axi_regs.u_registers``                  core_clk  295    3,783                1.24
all units                                   core_clk  8,220  305,569              100
all units                                   axi_aclk  104    5,286                3.46
all units                                   ddc_clk   178    98,320               72.4
==========================================  ========  =====  ===================  =========

The register groups of u_search_ctrl, one for each always_ff block and named
by its registers, are listed in the following table.

=================  ====  ===================  =========  ========================================================
Instance           Bits  Edges with a change  Share (%)  Registers
=================  ====  ===================  =========  ========================================================
``u_search_ctrl``  123   15                   0.00491    abandoned, completes, first_search, link_down_seen,
                                                         link_up_prev, new_sum, restart_pending, shift_copy,
                                                         span_copy, stamp_copy, start_copy, step_copy,
                                                         sum_captures, sum_complete
``u_search_ctrl``  74    172,980              56.6       cycle_count, freq_load, lane_en, mask_current,
                                                         mask_previous, pass_base, pass_cycle, pass_index,
                                                         pass_start, replaying, result_base, result_pending,
                                                         search_busy, search_release, search_take, setup_wait,
                                                         state
``u_search_ctrl``  192   247                  0.0808     lane_freq, next_freq
``u_search_ctrl``  135   3,606                1.18       burst_active, burst_bin, burst_phase, burst_step,
                                                         candidate_addr, candidate_valid, chain_shift,
                                                         chain_word, metric_word, previous_addr, previous_scored,
                                                         sum_word, word_addr, word_scored
``u_search_ctrl``  148   74                   0.0242     best_addr, best_valid, best_value, peak_bin,
                                                         peak_detect, peak_freq, peak_phase, peak_stamp,
                                                         peak_step, peak_valid, peak_value
``u_search_ctrl``  51    3,116                1.02       clear_addr, clear_busy, metric_addr, metric_csb,
                                                         metric_din, metric_web
``u_search_ctrl``  1     2,134                0.698      metric_gate_en
``u_search_ctrl``  37    1,280                0.419      win_ack, win_error, win_rdata, window_pipe
``u_search_ctrl``  69    780                  0.255      end_cycles, ev_search_discard, search_count,
                                                         search_cycles, search_passes
=================  ====  ===================  =========  ========================================================

The register groups of u_track_loop and of the instances inside it, one for
each always_ff block and named by its registers, are listed in the following
table.

==========================================  ====  ===================  =========  ==============================================
Instance                                    Bits  Edges with a change  Share (%)  Registers
==========================================  ====  ===================  =========  ==============================================
``u_track_loop``                            4     196,609              64.3       gap
``u_track_loop``                            1     0                    0          ev_overrun
``u_track_loop``                            7     196,608              64.3       stage
``u_track_loop``                            18    24,576               8.04       sample_i, sample_phase, sample_q
``u_track_loop``                            35    12                   0.00393    seed_freq, seed_pending, seed_phase
``u_track_loop``                            1     2                    0.000654   ev_seeded
``u_track_loop``                            5     24,564               8.04       sample_interpolate, sample_strobe, since,
                                                                                  strobe_previous
``u_track_loop``                            1     2                    0.000654   first_sample
``u_track_loop``                            72    24,576               8.04       y1_i, y1_q, y2_i, y2_q, y3_i, y3_q
``u_track_loop``                            16    2,501                0.818      hold
``u_track_loop``                            1     0                    0          ev_lock_lost
``u_track_loop.u_carrier_detector``         36    24,566               8.04       error, lock_plus, minus
``u_track_loop.u_carrier_lock``             41    6,167                2.02       judge, total, window
``u_track_loop.u_carrier_lock``             1     1                    0.000327   lock
``u_track_loop.u_derotator``                68    48,614               15.9       i_cos, i_sin, q_cos, q_sin
``u_track_loop.u_derotator``                18    48,323               15.8       di, dq
``u_track_loop.u_filter_i``                 144   24,576               8.04       line
``u_track_loop.u_filter_i``                 80    24,576               8.04       pair
``u_track_loop.u_filter_i``                 12    24,329               7.96       dout
``u_track_loop.u_filter_q``                 144   24,576               8.04       line
``u_track_loop.u_filter_q``                 80    24,576               8.04       pair
``u_track_loop.u_filter_q``                 12    23,949               7.83       dout
``u_track_loop.u_nco``                      96    12,164               3.98       integral_term, proportional_term, rate_term
``u_track_loop.u_nco``                      96    24,573               8.04       alpha, omega, theta
``u_track_loop.u_quantizer``                13    12,286               4.02       sym_i, sym_q, sym_valid
``u_track_loop.u_table``                    18    24,050               7.87       cos_value, sin_value
``u_track_loop.u_timing``                   7     49,144               16.1       run
``u_track_loop.u_timing``                   24    6,143                2.01       midpoint_i, midpoint_q
``u_track_loop.u_timing``                   24    6,144                2.01       previous_i, previous_q
``u_track_loop.u_timing``                   26    6,143                2.01       difference_i, difference_q
``u_track_loop.u_timing``                   12    6,116                2.00       midpoint_sum
``u_track_loop.u_timing``                   24    6,143                2.01       lock_minus, lock_plus
``u_track_loop.u_timing``                   80    6,143                2.01       product_high_i, product_high_q, product_low_i,
                                                                                  product_low_q
``u_track_loop.u_timing``                   26    6,142                2.01       error
``u_track_loop.u_timing``                   13    6,132                2.01       step
``u_track_loop.u_timing``                   16    6,121                2.00       tau
``u_track_loop.u_timing.u_interpolator_i``  39    97,796               32.0       base_1, difference, mu_1
``u_track_loop.u_timing.u_interpolator_i``  54    97,786               32.0       base_2, product_high, product_low
``u_track_loop.u_timing.u_interpolator_i``  12    96,335               31.5       value
``u_track_loop.u_timing.u_interpolator_q``  39    97,006               31.7       base_1, difference, mu_1
``u_track_loop.u_timing.u_interpolator_q``  54    96,986               31.7       base_2, product_high, product_low
``u_track_loop.u_timing.u_interpolator_q``  12    93,764               30.7       value
``u_track_loop.u_timing_lock``              41    6,167                2.02       judge, total, window
``u_track_loop.u_timing_lock``              1     1                    0.000327   lock
==========================================  ====  ===================  =========  ==============================================

The accesses of the SRAM macros are listed in the following table. A capture
macro is clocked only at the edges at which the gate of its column is open,
and the metric store at every core_clk edge. A read or a write is an edge
that reaches clk0 with csb0 low, and the read register loads at the edge
after a read.

===========================  =============  ===============  ========  ======  ======  ===================
Macro                        Edges at clk0  Of core_clk (%)  Selected  Reads   Writes  Read register loads
===========================  =============  ===============  ========  ======  ======  ===================
``g_bank[0].bank_a.u_sram``  23,040         7.54             12,288    10,752  1,536   10,752
``g_bank[0].bank_b.u_sram``  23,040         7.54             12,288    10,752  1,536   10,752
``g_bank[1].bank_a.u_sram``  23,040         7.54             12,288    10,752  1,536   10,752
``g_bank[1].bank_b.u_sram``  23,040         7.54             12,288    10,752  1,536   10,752
``g_bank[2].bank_a.u_sram``  23,040         7.54             12,288    10,752  1,536   10,752
``g_bank[2].bank_b.u_sram``  23,040         7.54             12,288    10,752  1,536   10,752
``g_bank[3].bank_a.u_sram``  23,040         7.54             12,288    10,752  1,536   10,752
``g_bank[3].bank_b.u_sram``  23,040         7.54             12,288    10,752  1,536   10,752
``u_metric.u_sram``          2,304          0.754            2,048     256     1,792   256
===========================  =============  ===============  ========  ======  ======  ===================

In 9 of the 9 macros, csb0 is also low at 1 core_clk edge at which the gate
of the column is closed, and no clock edge reaches the macro there. The last
of them is edge 1 of the run, while the core reset pin is still low and the
registers hold the simulator's start values.
