# Deliberately bad cluster testbench: test_mode left out, scan_in one bit short
/\.test_mode/d
s/logic \[17:0\] scan_in;/logic [16:0] scan_in;/
