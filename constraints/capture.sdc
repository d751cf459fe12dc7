source [file dirname [info script]]/test.sdc

# SCAN ENABLE
# The tester holds the scan enable low for the capture pulses.
set_case_analysis 0 [get_ports scan_en]
