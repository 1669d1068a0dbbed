# Lane gates leave the tree builder's sinks
# The builder would balance each lane's clock pin against the top's
# registers, or against its view's worst internal insertion (an SRAM pin),
# and both clock the lane's port registers far from the stages beside it.
# Each lane gate's clock input is joined to the trunk again once the tree is
# built.
set ::cqe_lane_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^u_clock_ctrl/gen_tap\\?\[([0-9]+)\\?\]\.u_lane_gate/} [$inst getName]] ||
      ![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  lappend ::cqe_lane_gates [$inst getName] [[$iterm getNet] getName]
  $iterm disconnect
}
puts "Clock: [expr {[llength $::cqe_lane_gates] / 2}] lane gates held out of the tree"
