set constraints [file dirname [info script]]

# CLOCKS
create_clock -name tck -period 40.0 [get_ports tck]
set_clock_uncertainty -setup 0.24 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# The TAP's test-mode bit selects tck at both test clock muxes, so tck drives the core and link trees.
set test_mux_selects [get_pins -of_objects [get_cells u_clkrst/* -filter "ref_name == sg13g2_mux2_2"] -filter "lib_pin_name == S"]
if {[llength $test_mux_selects] != 2} { error "expected the two test clock muxes in u_clkrst, found [llength $test_mux_selects]" }
set_case_analysis 1 $test_mux_selects

# The same bit bypasses the reset synchronizers, so core_rst_n resets both domains directly.
set_case_analysis 1 [get_pins -of_objects [get_cells u_tap/test_mode*] -filter "direction == output"]

source $constraints/environment.sdc

# LOADS
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl

# TCK: ALL PORTS UNDER THE TESTER
set tester_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk link_clk tck}} { lappend tester_inputs $port }
}
set tck_arrival [at_mean_arrival tck]
set_input_delay {*}$tck_arrival -max 16.0 $tester_inputs
set_input_delay {*}$tck_arrival -min 0.0 $tester_inputs
set_output_delay {*}$tck_arrival -max 16.0 [all_outputs]
set_output_delay {*}$tck_arrival -min 0.0 [all_outputs]
