# Iksano-ROI after global placement

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# Connect the supply pins of the buffers that timing-driven placement added
global_connect
