# Top scan chains, stitched on the placement
source $::env(CQE_COMMON_FLOW)/scan.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl

set lengths [stitch_scan_chains $::env(CQE_SCAN_CHAINS) scan_en scan_in scan_out]
puts "Scan: chains of $lengths flops"
record_figure scan_chains [join $lengths /]
