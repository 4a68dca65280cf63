# After detailed placement: supplies of the cells that placement added
# (port and repair buffers), then the scan chains, stitched by placement
global_connect
source flow/common/scan_stitch.tcl
