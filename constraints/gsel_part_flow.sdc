# The flow's constraints: functional operation with scan_en left free, so that the flow
# buffers the scan enable and repairs hold on the shift paths, which are timed here at
# the functional period. test_mode stays low, since the reset bypass behind it would
# otherwise be held to the functional reset bound. Sign-off reads the mode files alone.
source constraints/gsel_part_func.sdc
unset_case_analysis [get_ports scan_en]

# In shift the reset pin reaches every reset input through the synchronizer's bypass,
# and the top's flat timing bounds that path to 20 ns from the die's pin, of which the
# top's own wires to partition 3 and the mean clock arrival take about 16 ns. The tree
# below the synchronizer is held to the rest here, so that the flow builds it from
# strong buffers. Left to the functional recovery check, it came out 3.9 ns deep in a
# chain of weak buffers and the flat shift run missed by 0.454 ns (trial g6).
set_max_delay 3.3 -ignore_clock_latency -from [get_cells u_reset_sync/stable*]
