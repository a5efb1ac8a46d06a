# blt functional mode for sign-off

source constraints/blt.sdc
source constraints/blt_scan.sdc

# Scan enable is low in functional operation. The flow leaves it free so that
# shift paths also get hold repair.
set_case_analysis 0 [get_ports scan_en]
