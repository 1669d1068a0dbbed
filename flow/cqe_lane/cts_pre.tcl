# SRAM clock pins leave the tree builder's sinks
# The builder would give the macros a tree of their own, balanced apart from
# the registers. The pins are joined to the register tree once it is built.
set ::cqe_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::cqe_sram_clocks [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "Clock: [expr {[llength $::cqe_sram_clocks] / 2}] SRAM clock pins held out of the tree"
