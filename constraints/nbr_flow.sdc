source [file join [file dirname [info script]] nbr_func.sdc]

# The flow leaves scan_en free, so that hold repair also sees the shift paths
# and the clock gates' test enables.
unset_case_analysis [get_ports scan_en]
