source [file dirname [info script]]/kit.tcl

set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
# Extracted capacitance at each corner, as sign-off reads the extraction: about 11% from nominal.
set corner_capacitance {slow 1.12 fast 0.88 typical 1.0}
set site CoreSite
set row_height 3.78
set site_width 0.48

# FLOORPLAN
# The outline gives 62% starting utilization at the RTL freeze figures: a W column of 410.88 um, the banks'
# 1,805.76 um, an E column of 290.4 um, and 499 rows.
set die_area {0 0 2567.52 1946.70}
set core_area {30.24 30.24 2537.28 1916.46}
set keepout_area {0 0 400.0 400.0}
set west_column 410.88
set bottom_band_rows 125
set middle_band_rows 112
set macro_halo {4.8 3.78}
# Neighbouring macros' edge wells are of different supplies, so the gap must hold the 1.8 um of PWell that
# NW.b1 asks between them.
set macro_gap 1.92
set mouth_width 100.0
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
set stack_columns 4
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
set scan_band_height 28.0
set scan_enable_fanout 8
set scan_enable_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# CLOCK TREE
set test_mux_master sg13g2_mux2_2
set reset_mux_master sg13g2_mux2_1
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
# No -max_skew: any bound gave a deeper core tree with 0.33 ns more latency at the same spread. Trunks over
# 1.5 mm made most of the routed spread that the estimates missed (run 047), so no tree net may span more than
# 600 um.
set cts_options {-distance_between_buffers 600}
# Nets above the leaves go on Metal4 and Metal5 at twice the width and spacing. On the default rule the router
# put them on Metal2 and Metal3 among signal wires, where coupling gave some twice their estimated capacitance.
set clock_layers {Metal4 Metal5}
set clock_rule {Metal1:Metal3 *1 Metal4:Metal5 *2}
# Resistance and capacitance per micron of a trunk on the rule, fitted to run 045's extraction, for the tree
# stage alone. The platform's values put a Metal5 trunk at half its extracted capacitance.
set clock_layer_rc {Metal4 2.9e-4 1.66e-4 Metal5 3.85e-4 1.54e-4}
set macro_clock_pins {A_CLK A_BIST_CLK}
set macro_buffer_sizes {sg13g2_buf_4 sg13g2_buf_8}
set macro_tap_sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The lead buys the SRAM inputs hold, which the repairs and the ECO's delay cells now give them, and costs core
# skew: at 0.25 the earliest macro came 0.528 ns ahead of the latest register once routed (run 053), where the
# spec's limit is 0.6. At 0.1 the routed skew was 0.296 ns, the read paths kept their setup (0.59 ns at 0.25) and
# the ECO put delay cells on 45 macro inputs (run 054).
set macro_lead 0.1

# REPAIR
set setup_margin 0.0
set hold_margin 0.1
# The ECO aims past zero and keeps limits in hand, since its own reroute moves the wires again. Sign-off asks
# +0.05 ns, and at 0.05 here run 047 ended at +0.056.
set eco_setup_margin 0.1
# An SRAM data input that the ECO left at +0.109 ns on its estimates read -0.008 ns at the fast corner once
# extracted (run 030), so the ECO's hold repair aims further.
set eco_hold_margin 0.15
# Sign-off read 310 fF on a net that the ECO had left under 300 less 5% (run 029).
set eco_limit_margin 10

# ROUTING
set route_adjustments {Metal1 0.3 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
