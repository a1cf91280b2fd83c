# scan chains ordered again on the legal placement, since legalization and repair have moved their flops
source $::env(PROJECT_ROOT)/flow/scan/scan_reorder.tcl
detailed_placement
