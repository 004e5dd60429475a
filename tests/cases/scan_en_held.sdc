# The shift constraints with scan_en held high by case analysis, as they
# stood before scan_en was timed. scripts/scan_en_timing.tcl must fail on
# them, since no SE pin then has a timed path (make scan-en-timing-selftest).
source constraints/shift.sdc
set_case_analysis 1 [get_ports scan_en]
