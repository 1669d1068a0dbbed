# Top scan chains, stitched on a first placement by clock branch
source $::env(CQE_COMMON_FLOW)/scan.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl
source $::env(CQE_TOP_FLOW)/scan_chains.tcl

# ORFS skips the placement of this stage when every pin is placed, as the
# floorplan leaves ours, and every cell would then still stand at one point.
# A coarse placement without timing gives the stitch its locations. The
# next stage places everything again from the centre.
global_placement -density [place_density_with_lb_addon] -overflow 0.2 \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

lassign [stitch_branch_chains $::env(CQE_SCAN_CHAINS) scan_en scan_in scan_out] lengths branches latches
puts "Scan: chains of [join $lengths /] flops over $branches clock branches, $latches lock-up latches"
record_figure scan_chains [join $lengths /]
record_figure scan_clock_branches $branches
record_figure scan_lockup_latches $latches

set nets {}
for {set chain 0} {$chain < $::env(CQE_SCAN_CHAINS)} {incr chain} {
  lassign [trace_branch_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] elements broken
  if {$broken ne ""} {
    utl::error FLW 952 "scan chain $chain as stitched has $broken"
  }
  lappend nets {*}[chain_nets $elements "scan_out\[$chain\]"]
}
set wire [format %.0f [wire_estimate $nets]]
puts "Scan: $wire um of chain wire on the first placement"
record_figure scan_wire_um $wire
