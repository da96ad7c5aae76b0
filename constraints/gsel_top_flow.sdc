# The flow's constraints: functional operation with scan_en and test_mode left free, so
# that the flow buffers both across the die and repairs hold on the shift paths, which
# are timed here at the functional period. The top's reset bypass then takes the
# functional reset bound, which its tree meets. Sign-off reads the mode files alone.
source constraints/gsel_top_func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
