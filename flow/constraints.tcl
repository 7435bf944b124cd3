read_sdc $::env(FUNC_SDC)

# shift paths stay timed in layout, so that hold repair covers the scan links; sign-off holds scan_en by
# case analysis in each mode
unset_case_analysis [get_ports scan_en]
