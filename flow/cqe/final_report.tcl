# M8 and M9 carry only the mesh and have no resistance in the platform, which
# stops the drop analysis of the final report. They get the extraction
# rules' resistance and M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Slashes in top-level names
# Timing repair names a clone after its source (clone_1_u_axil_regs/_2710_)
# but puts it at the top, and OpenSTA then reads its SPEF name as a path
# into a module that does not exist and gives the net no parasitics. Such
# cells and nets lose their slash.
set block [ord::get_db_block]
set top_modules {}
foreach mod_inst [$block getModInsts] {
  if {[$mod_inst getParent] eq [$block getTopModule]} {
    lappend top_modules [$mod_inst getName]
  }
}
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[regexp {^([^/]*[^\\/])/} $name -> first] && $first ni $top_modules} {
    $object rename [regsub -all {([^\\])/} $name {\1_}]
    incr renamed
  }
}
puts "Final report: $renamed top-level cells and nets renamed without a slash"
