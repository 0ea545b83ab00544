set design msr

# KIT
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set tech_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_names {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set macro_lefs {}
foreach name $macro_names { lappend macro_lefs $kit_ref/sg13g2_sram/lef/$name.lef }

# Corner names as the kit's Liberty files end. The SRAMs' fast view is at -55 C.
set corners {slow fast}
set cell_libs(slow) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set cell_libs(fast) [list $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_libs(slow) {}
set macro_libs(fast) {}
foreach name $macro_names {
  lappend macro_libs(slow) $kit_ref/sg13g2_sram/lib/${name}_slow_1p08V_125C.lib
  lappend macro_libs(fast) $kit_ref/sg13g2_sram/lib/${name}_fast_1p32V_m55C.lib
}

# SYNTHESIS
# Mapped for the 120 MHz revision, so the ECO starts with the logic depth it needs.
set synth_period_ps 8333
set synth_driver sg13g2_buf_4
set synth_load_ff 20
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}

# CONSTRAINTS
set async_inputs {rst_n presetn}

# FLOORPLAN
set site CoreSite
set core_utilization 0.52
set core_aspect 1.6
# Scan swap, clock tree and repair grow the synthesized cell area.
set cell_growth 1.30
set core_margin 20.0 ;# die edge to core, um
set track_pitch_x 0.48
set track_pitch_y 0.42
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
# Share of each layer's tracks that global routing holds back. Crowding Metal2
# slows detailed routing most, so the lower layers keep the largest share free.
set route_adjustment {Metal2 0.65 Metal3 0.45 Metal4 0.15 Metal5 0.05}
# The floorplan sizes the bank channels from larger shares of the horizontal
# layers, so each channel mouth keeps a margin over what global routing gets.
# With the same shares in both, the bank read data leaving the middle channels
# overflowed at the mouths by one track in 4 to 11 gcells (runs grt-c3-1 to
# grt-c3-3).
set channel_adjustment {Metal3 0.5 Metal5 0.15}
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set bank_master RM_IHPSG13_1P_512x64_c2_bm_bist
set colsum_master RM_IHPSG13_1P_256x32_c2_bm_bist
set bank_columns 2
set bank_rows 4
set macro_halo 10.0
set bank_channel 90.0 ;# least channel height, um
set mouth_usage 0.6 ;# share of a channel mouth's free tracks that its nets may take
set bank_gap 30.0 ;# between back-to-back bank rows, um
set spine_width 600.0 ;# least spine width, um
set mouth_width 40.0
set colsum_gap 80.0 ;# column-sum SRAM from the west core edge, um

# SCAN
set scan_chains_clk 7
set scan_chains_pclk 1
set scan_swap {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set scan_buffer sg13g2_buf_2
set synchronizer_patterns {*u_sync* *reset_sync*}

# POWER GRID
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 20.0
set topmetal1_width 2.2
set topmetal1_pitch 75.6

# PLACEMENT
set place_density 0.60
# Repair keeps this much setup slack at 8.680 ns for the 120 MHz ECO.
set setup_margin 0.2
# Every stage runs at this fixed thread count, so a run repeats exactly.
set threads 8
