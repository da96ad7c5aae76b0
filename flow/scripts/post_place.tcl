source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# The placer's timing repair adds buffers with floating supply pins.
global_connect
