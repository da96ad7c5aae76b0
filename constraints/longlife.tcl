# aging on top of ocv
set_timing_derate -late 1.113 -cell_delay
set_timing_derate -early 0.95 -cell_delay

# Setup and recovery margins age with the cell, so they take the late derate too. Hold and
# removal margins keep the library value, because an early derate below 1 would shrink them.
set_timing_derate -late 1.113 -cell_check

set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.95 -net_delay

# The kit allows 2.5 ns on the standard cells and 1.0 ns (0.595 ns on some pins) on the
# SRAMs. The tighter of this value and a pin's own limit binds, so no pin is relaxed.
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
