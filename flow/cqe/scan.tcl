# Top scan: flop swap and clock-gate test enables
source $::env(CQE_COMMON_FLOW)/scan.tcl
source $::env(CQE_COMMON_FLOW)/report.tcl

# The reset synchronizers' flops have an asynchronous clear and no scan
# twin, so only plain flops are swapped and the synchronizers stay out of
# the chains.
proc is_register {master} {
  return [string match DFFHQN* [$master getName]]
}

set swapped [swap_scan_flops]
set gates [connect_test_enables scan_en]
puts "Scan: $swapped flops swapped, $gates clock gates on scan_en"
record_figure scan_flops $swapped
