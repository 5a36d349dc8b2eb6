# vrast steps after global placement

# Stitch the scan chains, then add the spare cells
# The spares come after the chains, so no chain takes one.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir spares.tcl]
