set constraints [file dirname [info script]]

# CLOCKS
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name link_clk -period 8.0 [get_ports link_clk]
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The test clock muxes pass core_clk and link_clk: their select is the TAP's test-mode bit, which is 0 outside scan.
set test_mux_selects [get_pins -of_objects [get_cells u_clkrst/* -filter "ref_name == sg13g2_mux2_2"] -filter "lib_pin_name == S"]
if {[llength $test_mux_selects] != 2} { error "expected the two test clock muxes in u_clkrst, found [llength $test_mux_selects]" }
set_case_analysis 0 $test_mux_selects

# The same bit bypasses the reset synchronizers in scan, so it is also held at its register, which makes the
# functional modes see every reset through its synchronizer.
set_case_analysis 0 [get_pins -of_objects [get_cells u_tap/test_mode*] -filter "direction == output"]

source $constraints/environment.sdc

# LOADS
set_load 0.010 [get_ports {ph_* hu_*} -filter "direction == output"]
set_load 0.030 [get_ports {po_* tdo scan_out*} -filter "direction == output"]

source /opt/signoff/sdc.tcl

# LINK_CLK: PHONE AND HEAD-UNIT CONTROLLERS
set controller_inputs [get_ports {ph_* hu_*} -filter "direction == input"]
set controller_outputs [get_ports {ph_* hu_*} -filter "direction == output"]
set link_arrival [at_mean_arrival link_clk]
set_input_delay {*}$link_arrival -max 3.2 $controller_inputs
set_input_delay {*}$link_arrival -min 0.0 $controller_inputs
set_output_delay {*}$link_arrival -max 3.2 $controller_outputs
set_output_delay {*}$link_arrival -min 0.0 $controller_outputs

# CORE_CLK: PORT OWNERSHIP
set owner_inputs [get_ports po_* -filter "direction == input"]
set owner_outputs [get_ports po_* -filter "direction == output"]
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 4.0 $owner_inputs
set_input_delay {*}$core_arrival -min 0.0 $owner_inputs
set_output_delay {*}$core_arrival -max 4.0 $owner_outputs
set_output_delay {*}$core_arrival -min 0.0 $owner_outputs

# TCK: TAP AND SCAN PINS
set tap_inputs [get_ports {tms tdi scan_en scan_in*}]
set tap_outputs [get_ports {tdo scan_out*}]
set tck_arrival [at_mean_arrival tck]
set_input_delay {*}$tck_arrival -max 16.0 $tap_inputs
set_input_delay {*}$tck_arrival -min 0.0 $tap_inputs
set_output_delay {*}$tck_arrival -max 16.0 $tap_outputs
set_output_delay {*}$tck_arrival -min 0.0 $tap_outputs

# RESETS
# The three resets are asserted asynchronously and released through synchronizers, so only their delay to the
# first flops is bounded, to one core period, and they carry no hold check.
set resets [get_ports {core_rst_n link_rst_n trst_n}]
set_max_delay 8.0 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# CROSSINGS
# core_clk, link_clk and tck are asynchronous. Every crossing goes through a synchronizer or is qualified by one,
# so its path is bounded to one period of the faster clock and carries no hold check.
foreach {from to} {core_clk link_clk link_clk core_clk core_clk tck tck core_clk} {
    set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# SCAN OUTPUTS
# Outside scan the chains carry no data: scan_out keeps its tester budget on tck, but the functional flops
# that end the chains are not timed to it.
set_false_path -from [get_clocks {core_clk link_clk}] -to [get_ports scan_out*]
