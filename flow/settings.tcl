source [file dirname [info script]]/kit.tcl

set rc_script $platform_dir/setRC.tcl
set site CoreSite
set row_height 3.78
set site_width 0.48

# FLOORPLAN
set die_area {0 0 2625.0 2019.0}
set core_area {30.24 30.24 2594.88 1988.28}
set keepout_area {0 0 400.0 400.0}
set west_column 430.08
set bottom_band_rows 133
set middle_band_rows 118
set macro_halo {4.8 3.78}
set signal_layers {Metal1 Metal5}

# PINS
set controller_pin_layer Metal3
set edge_pin_layer Metal4
set pin_spacing 2.0

# POWER GRID
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 10.0
set strap_offset 25.0
set strap_pitch 100.0
set west_strap_pitch 50.0
set bar_width 12.0
set west_bar_width 40.0
set bar_spacing 3.0
set macro_strap_width 4.0
set macro_strap_pitch 24.0
set taps_per_edge 3
set tap_length 30.0

# PLACEMENT
set place_density 0.68
set capture_gap 8.0
set scan_chains 16

# CLOCK TREE
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_options {}
set macro_lead_levels 1

# REPAIR
set setup_margin 0.0
set hold_margin 0.1
