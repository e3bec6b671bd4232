# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vts {R L SL}

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_lefs [list $platform_dir/lef/fakeram_256x128.lef]

set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $platform_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend slow_libs $platform_dir/lib/NLDM/fakeram_256x128.lib

# The stock set, and flops without a scan twin.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set flow_sdc constraints/nbr_flow.sdc
# The sign-off constraints of each mode.
set mode_sdcs {func constraints/nbr_func.sdc shift constraints/nbr_shift.sdc}

# SYNTHESIS
set top nbr
set synth_effort medium

# FLOORPLAN
set sram_master fakeram_256x128
set die_width 559.818               ;# outline frozen with the RTL, um
set die_height 143.370
set core_margin 2.16                ;# die edge to core, um
set target_utilization 0.62         ;# at the floorplan, checked only
set west_slots 3                    ;# link SRAM pairs west of the port slots
set port_slots 8
set sram_north_gap 12.0             ;# SRAM top edge below the core's north edge, um
set sram_pair_gap 0.54              ;# between the backs of neighbouring pairs, um
set macro_halo 1.0                  ;# rows kept off every macro edge, um
set register_margin 10.0            ;# west edge kept free of link SRAMs for the registers, um
set register_block u_regs

set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25.0
set tap_reach 30.0                  ;# kit rule: every cell within this of a tap

set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_vertical M5
set pin_layer_horizontal M4

# POWER GRID
# The platform's resistance of one cut, ohms. Extraction takes the database's,
# which is none.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2}
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {0.12 0.072 4.32}      ;# width spacing pitch
set m6_strap {0.288 0.096 5.4}
set m7_strap {0.544 0.128 10.8}
# V6 cuts are 32 nm: a 78 nm pitch keeps 46 nm between them.
set v6_cut_pitch {0.078 0.078}
set v1_end_cap 0.007                ;# M2 past the rail vias' outer cuts, um

# PLACEMENT
set place_density 0.70
set scan_chains 16
# Chains pass between clocks only where the functional constraints already
# time or bound the pair, so a lockup path never meets an unrelated edge.
# clk_core is split at the west edge of the port slots.
set scan_order {clk_ctl {clk_core west} clk_hrx clk_htx {clk_core east} clk_nand}
set scan_column 20.0                ;# width of the serpentine columns, um
set lockup_master DLLx1_ASAP7_75t_R
set setup_margin 0.0

# CLOCK TREE
set corners {ss tt ff}
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_gate_master ICGx2_ASAP7_75t_SL
set clock_max_slew 70               ;# ps at SS; sign-off holds clock pins to 60 ps at TT
set clock_max_skew 40               ;# ps, leaving room for the SRAM advance
set clock_buffer_distance 140       ;# um; shorter cut the trunk into slow stages
set insertion_target 300            ;# ps at SS, every tree
set insertion_tolerance 12          ;# ps, half a pad buffer
set pad_buffer BUFx4_ASAP7_75t_SL
set clock_row_end 4.5               ;# um from a row end to a clock cell, past the last rail via
set sram_clock_pin clk
set sram_advance {0 20}             ;# ps ahead of the registers that drive the SRAM
set sram_advance_aim 15             ;# ps at SS late and FF early; more advance is less SRAM input hold
set small_tree 10                   ;# registers; a smaller clock gets one buffer by hand
set hold_margin_estimated 0         ;# ps, tree and global-route rounds
set hold_margin 8                   ;# ps, every corner, in the rounds on extracted wires
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# ROUTING
set route_adjustment 0.25           ;# global route capacity held back on M2 to M7
set route_iterations 64

# ECO
set port_buffer BUFx2_ASAP7_75t_R
set sram_trim_guard 2               ;# ps kept inside the advance window by the trim
set sram_trim_slew 75               ;# ps at SS, about 57 ps at TT against sign-off's 60
set sram_trim_cells {}
foreach vt {SL L R} {
  foreach size {2 3 4 4f 5 6f 8 10 12f 16f} { lappend sram_trim_cells BUFx${size}_ASAP7_75t_$vt }
}

# FINISH
set fill_cells {}
foreach vt $vts {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set gds_files [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layer_map $platform_dir/KLayout/asap7.lyt

# GRADE
# A grade of the block (NBR_GRADE, say nbr_1g6) sets its own values after
# these, in flow/GRADE/config.tcl.
if {[info exists ::env(NBR_GRADE)] && $::env(NBR_GRADE) ne ""} {
  source [file join [file dirname [info script]] .. $::env(NBR_GRADE) config.tcl]
}
