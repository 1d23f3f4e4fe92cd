source constraints/rrs_func.sdc

# The layout reads the functional constraints with the scan enable free, so that placement and
# repair also see the shift paths and fix their hold at the fast corner.
unset_case_analysis [get_ports scan_en]

