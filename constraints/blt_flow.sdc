# Flow additions, read after blt.sdc and blt_scan.sdc with scan_en left free

# scan_en is static in functional operation and switches only on the 5 ns
# shift clock, so its paths get five functional cycles for setup. Hold stays
# at the same edge.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold 4 -from [get_ports scan_en]
