# The flow's constraints: functional operation with scan_en left free, so that the flow
# buffers the scan enable and repairs hold on the shift paths, which are timed here at
# the functional period. test_mode stays low, since the reset bypass behind it would
# otherwise be held to the functional reset bound. Sign-off reads the mode files alone.
source constraints/gsel_top_func.sdc
unset_case_analysis [get_ports scan_en]
