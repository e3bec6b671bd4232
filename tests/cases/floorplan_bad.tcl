# Settings that break the floorplan and scan rules, read over flow/nbr/config.tcl.
set signal_layers M2-M9
set macro_halo 3.0
set sram_north_gap 20.0
set scan_chains 12
set die_width 561.006
