# Plants one fault in a copy of the placed lane, for check_floorplan to find
#   CQE_ODB    placed lane database
#   CQE_FAULT  macro_orientation, macro_order, south_pin, broken_chain or open_gate
#   CQE_OUTPUT database to write
source [file join [file dirname [info script]] .. .. flow common scan.tcl]
read_db $::env(CQE_ODB)
set block [ord::get_db_block]

switch $::env(CQE_FAULT) {
  macro_orientation {
    set inst [$block findInst u_trace/u_bank0/u_ram]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
  macro_order {
    set upper [$block findInst u_trace/u_bank0/u_ram]
    set lower [$block findInst u_trace/u_bank1/u_ram]
    set upper_location [$upper getLocation]
    $upper setPlacementStatus PLACED
    $lower setPlacementStatus PLACED
    $upper setLocation {*}[$lower getLocation]
    $lower setLocation {*}$upper_location
  }
  south_pin {
    set bterm [$block findBTerm deal_valid]
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set x [$box xMin]
    odb::dbBPin_destroy $pin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 384
    $pin setPlacementStatus PLACED
  }
  broken_chain {
    foreach inst [$block getInsts] {
      if {[is_scan_flop $inst]} {
        [$inst findITerm SI] disconnect
        break
      }
    }
  }
  open_gate {
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        [$inst findITerm SE] disconnect
        break
      }
    }
  }
  default {
    error "unknown fault $::env(CQE_FAULT)"
  }
}
write_db $::env(CQE_OUTPUT)
