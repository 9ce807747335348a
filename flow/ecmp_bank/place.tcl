source flow/common/scan_stitch.tcl
estimate_parasitics -placement
