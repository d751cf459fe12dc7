source [file dirname [info script]]/functional.sdc

# SCAN ENABLE
# Scan is off: the enable holds every scan flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

# With the enable low no scan flop reads its scan input, so the checks on SCD are left out in this mode.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}]
