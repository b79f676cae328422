# Layout settings

# Pin-side channels
# Each macro input that is not tied needs about two hold delay cells at the
# macro: 80 inputs of a 1R1W macro give 160 cells, 73 of a single-port one 146.
# Sized as BUFx2 (0.27 um, 5 sites; HB1xp67 is 0.216 um), that is 1.3 cells a
# row over the 124 rows beside a 1R1W macro and 1.8 over the 80 rows beside a
# single-port one. At about 60% fill the hold strip is 11 and 16 sites wide.
# Every channel row ends in an end-cap tap at both sides (2 x 0.108 um) and
# keeps the macro halo at both sides (2 x 0.54 um). The halo at the pins is the
# access strip, 15 M3 and 11 M5 tracks wide, where wires from the lane logic,
# which cross the macro on M5 to M7, come down onto the M4 pins.
#   1R1W:        1.08 + 0.216 + 0.594 = 1.89 um (35 sites)
#   single port: 1.08 + 0.216 + 0.864 = 2.16 um (40 sites)
# A counter slice is then 8.36 + 1.89 um, 10.368 um on the slice grid, and the
# meter band 2 x (16.72 + 2.16) + 2 x (8.36 + 1.89) = 58.26 um. With ten lanes
# in a core of about 200 um the west band keeps about 39 um.

# Outline
# The die is fixed at RTL freeze: the outline of the freeze run (r07, commit
# 0c12169), 63% starting utilization at 1.6:1, as the specification's limits
# hold it. The floorplan check reports the current netlist's starting
# utilization against core_utilization and fails where it moves by more than
# utilization_tolerance.
set die_width 203.904
set die_height 127.440
set core_utilization 0.63
set utilization_tolerance 0.01
set die_aspect 1.6
# The margin is a whole number of M4 track pitches and of eight rows (2.16 um),
# so that macros flush with the core edges keep their M4 pins on track.
set core_margin 2.16
set site_name asap7sc7p5t

# Macro bands
# Slices step by a whole number of sites and of M5 tracks (0.054 and 0.048 um),
# so that every lane's M4 pins keep the same phase against the M5 tracks. At a
# pitch of whole sites only, the phase moved 12 nm a lane, and at the worst
# phase no M5 track could drop a via onto the pins of lanes 3 and 7.
set slice_grid 0.432
# The west band takes the width that the counter and meter bands leave.
set west_band_min 20.0
set channel_widths {fakeregfile_128x64 1.89 fakeram7_128x64 2.16}
# The two macros of a counter lane are told apart by name order, bank 0 first.
set counter_macro_pattern {g_lane\\?\[(\d+)\\?\][./]u_counter_lane[./]}
set meter_macro_pattern {g_meter\\?\[(\d+)\\?\][./]u_meter_lane[./]u_(\w+)[./]}
set meter_macro_order {rates bursts last state}
set meter_north_lane 0

# Keep-outs
set macro_halo 0.54

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_spacing 25.0

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_signal_layer M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set clock_pin_window 6.0
set pin_min_distance 0.48

# Power grid
# M6 and M7 straps stand at 2.7 um, because M8 and M9 alone spread the bump
# current with over 20 mV of drop at the virus workload. M6 stays at 0.288 um:
# at 0.416 um and wider, pdngen narrowed the M5 straps it adds in the counter
# channels to 24 nm, which took no vias.
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 2.7
set m7_strap_width 0.544
set m7_strap_pitch 2.7
set macro_strap_width 0.12
set macro_strap_pitch 1.08
set macro_strap_offset 0.3
set top_strap_width 0.432
set top_strap_spacing 0.048
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set bump_pitch 50.0
set bump_pad 16.0

# Scan
set scan_from_pattern {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$}
set scan_to_format SDFHx%s_ASAP7_75t_%s
set scan_exclude_patterns {u_tap[./] u_\w*reset\w*[./]}

# Placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.72
set mask_tie_master TIEHIx1_ASAP7_75t_R
set mask_pin_pattern {wmask_in*}
set setup_margin 0
set slvt_pattern {*_ASAP7_75t_SL}
set slvt_limit_percent 25.0

# Reports
set meter_decision_pattern {u_meter_lane[./]m8_}
set meter_state_pattern {u_meter_lane[./]u_state[./]}
set unit_slack_window 30
set unit_path_limit 50000
set unit_paths_each 3
set buffer_pattern {^(BUF|INV|HB)}

# Scan stitching
set scan_chain_count 16
set scan_clock_port clk
set scan_in_format {scan_in[%d]}
set scan_out_format {scan_out[%d]}
set scan_register_pattern {^SDFH}
set sync_first_pattern {^(.*sync)[./]meta(.*)$}
set sync_second_format {%s.q%s}

# Clock tree
# The tree is estimated on M5, which the router gives clocks, and not on the
# platform's average layer, whose resistance is over twice M5's.
set clock_wire_layer M5
set clock_max_skew 30
# The builder aims well under the target, because routing and the memory
# clock cells added about 18 ps to its skew.
set clock_build_skew 12
set clock_max_slew 50
set macro_clock_pins {clk rclk wclk}
# The tree is built of SLVT buffers. With RVT ones the memories arrived 42 ps
# after the registers and the latest pin 381 ps after the edge at SS; the
# few hundred clock cells leave the SLVT share far under its limit.
set clock_buffers [lmap size {4f 6f 8 10 12 12f 16f 24} { string cat BUFx $size _ASAP7_75t_SL }]
# Each memory clock pin's cell stands beside the leaf driver that feeds it and
# drives the wire to the pin (up to 43 um). In the memory's channel, where only
# a BUFx6f fits, the branch to it left the memories 14.9 ps after the registers
# and the skew over all sinks at 32.5 ps (trials in runs/r09).
set macro_clock_buffer BUFx12f_ASAP7_75t_SL
set hold_margin 4
set setup_margin_cts 15

# Routing
# Rows take the filler of their own threshold. Decaps, whose M1 can come too
# close to routed wires, are left out after routing.
set fill_cells {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_*}
set route_time_limit 2700
set gds_allow_empty {fake.*}
set setup_margin_grt 15

# Repair on the routed layout
# The extracted wires cost the slow corner up to 20 ps against the global
# routes; the repair aims a little above zero so that sign-off's own
# extraction keeps the gain.
set setup_margin_eco 5
set eco_rounds 3

# Scan chain heads
set scan_head_delay_cell HB4xp67_ASAP7_75t_R
set scan_head_delay_cells 3

# Port buffers
set clock_ports {clk tb_clk tck}
set port_buffer_cell BUFx2_ASAP7_75t_R

# Slew margin of the repairs after placement
# Routed wires took one gate input to exactly the 320 ps limit; keep 10% in hand.
set slew_margin 10
