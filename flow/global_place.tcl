# After global placement: release the memory-test anchors, clone high-fanout registers, then stitch the
# scan chains
set flow_dir [file dirname [info script]]
source $flow_dir/bist_release.tcl
source $flow_dir/fanout.tcl
source $flow_dir/scan_chains.tcl

# supplies of the buffers, clones and gates added since the grid was built
global_connect
estimate_parasitics -placement
