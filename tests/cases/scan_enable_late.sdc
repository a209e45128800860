# Capture with scan_en also changing 2 ns before the rising edge of
# clk_scan, later than the test program allows: the scan enable report
# must fail on it.
source constraints/capture_scan_enable.sdc

# late change, 18 ns after the falling edge
set_input_delay -clock clk_scan -clock_fall -add_delay -max 18.0 [get_ports scan_en]
