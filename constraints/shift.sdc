source [file dirname [info script]]/test.sdc

# SCAN ENABLE
# The tester holds the scan enable high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
