# Clock figures of the routed top at one corner (openroad, one thread)

set corner $::env(CQE_CORNER)
set output $::env(CQE_OUTPUT)
set figures_file $output/figures_$corner.txt
file mkdir $output
file delete $figures_file

proc figure {name value} {
  set channel [open $::figures_file a]
  puts $channel "$name $value"
  close $channel
}

# Count, least, greatest and mean of a list of times, under one name
proc summary {name values} {
  if {[llength $values] == 0} {
    error "no value for $name"
  }
  figure ${name}_count [llength $values]
  figure ${name}_min [format %.1f [tcl::mathfunc::min {*}$values]]
  figure ${name}_max [format %.1f [tcl::mathfunc::max {*}$values]]
  figure ${name}_mean [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

proc pin_clocks {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Every flop and lock-up latch of the top counts, and the clock gates do not.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [$master getName]]}]
}

foreach name {CQE_ODB CQE_SPEF CQE_SDC} {
  if {![file isfile $::env($name)]} {
    error "missing file $::env($name)"
  }
}

# Libraries
# As the flow reads them for this corner: LVT and SLVT cells, the RVT port
# drivers and the lane's timing view.
set platform $::env(CQE_PLATFORM)
set tag [dict get {slow SS typical TT fast FF} $corner]
source $platform/liberty_suppressions.tcl
set libraries {}
foreach vt {LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
  }
  lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
lappend libraries $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
lappend libraries $::env(CQE_LANE_VIEWS)/cqe_lane_$corner.lib
foreach library $libraries {
  if {![file isfile $library]} {
    error "missing file $library"
  }
  read_liberty $library
}

# Design and parasitics
read_db $::env(CQE_ODB)
set block [ord::get_db_block]
set channel [open $::env(CQE_SPEF)]
set head [read $channel 4096]
close $channel
if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> spef_design] || $spef_design ne [$block getName]} {
  error "$::env(CQE_SPEF) is not a SPEF of [$block getName]"
}
read_spef $::env(CQE_SPEF)
report_parasitic_annotation

# Functional constraints as sign-off reads them, with scan_en held low
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
read_sdc $::env(CQE_SDC)
set_propagated_clock [all_clocks]
foreach clock {core_clk axil_clk} {
  if {[llength [get_clocks -quiet $clock]] != 1} {
    error "no clock $clock in $::env(CQE_SDC)"
  }
}

# Registers
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    lappend registers [$inst getName]
  }
}
figure registers [llength $registers]

set late {}
set early {}
set slews {}
set without_clock 0
foreach name $registers {
  set pin [get_pins $name/CLK]
  set clocks [pin_clocks $pin]
  if {[llength $clocks] != 1} {
    puts "Register $name on clocks {$clocks}"
    incr without_clock
    continue
  }
  dict lappend late $clocks [get_property $pin arrival_max_rise]
  dict lappend early $clocks [get_property $pin arrival_min_rise]
  lappend slews [list [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]] $name]
}
figure registers_not_on_one_clock $without_clock
foreach clock {core_clk axil_clk} {
  if {![dict exists $late $clock]} {
    error "no register on $clock"
  }
  summary ${clock}_insertion_late [dict get $late $clock]
  summary ${clock}_insertion_early [dict get $early $clock]
}

# Register clock pin slew
set slews [lsort -real -decreasing -index 0 $slews]
puts [format "Slew: worst %.1f ps at %s/CLK" {*}[lindex $slews 0]]
figure clock_pin_slew_worst [format %.1f [lindex $slews 0 0]]
figure clock_pin_slew_over_60ps [llength [lmap entry $slews {expr {[lindex $entry 0] > 60.0 ? 1 : [continue]}}]]

# Gate and lane clock pins
set lanes [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
figure lanes $lanes
set stage_pins [lsearch -all -inline -not -glob \
  [lmap pin [get_pins -quiet u_clock_ctrl/gen_tap*.u_*_gate/*/CLK] {get_full_name $pin}] *u_lane_gate*]
foreach {label pins expected} [list \
  root_gate [get_pins -quiet u_clock_ctrl/u_root_gate/*/CLK] 1 \
  lane_gate [get_pins -quiet u_clock_ctrl/gen_tap*.u_lane_gate/*/CLK] $lanes \
  lane_pin [get_pins -quiet gen_lane*/core_clk] $lanes \
  stage_gate [get_pins -quiet $stage_pins] [expr {3 * $lanes}]] {
  if {[llength $pins] != $expected} {
    error "[llength $pins] clock pins of the $label kind, not $expected"
  }
  summary ${label}_clk_late [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# Port registers
# Found as the tree step finds them (flow/cqe/cts_post.tcl): the registers at
# the end of a timed path from a data input or at the start of one to an
# output, with the clock, reset and test inputs left out.
set data_inputs {}
foreach port [all_inputs] {
  if {![regexp {^(core_clk|axil_clk|scan_clk|core_rst_n|axil_rst_n|test_mode|scan_en)$} [get_name $port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[is_register $inst]} {
    dict set port_registers [$inst getName] 1
  }
}
set port_arrivals {}
foreach name [dict keys $port_registers] {
  set pin [get_pins $name/CLK]
  dict lappend port_arrivals [lindex [pin_clocks $pin] 0] [list [get_property $pin arrival_max_rise] $name]
}
foreach clock {core_clk axil_clk} {
  if {![dict exists $port_arrivals $clock]} {
    error "no port register on $clock"
  }
  set entries [lsort -real -index 0 [dict get $port_arrivals $clock]]
  set arrivals [lmap entry $entries {lindex $entry 0}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  figure ${clock}_port_count [llength $arrivals]
  figure ${clock}_port_mean [format %.1f $mean]
  figure ${clock}_port_early [format %.1f [expr {[lindex $arrivals 0] - $mean}]]
  figure ${clock}_port_late [format %.1f [expr {[lindex $arrivals end] - $mean}]]
  foreach entry [concat [lrange $entries 0 2] [lrange $entries end-2 end]] {
    puts [format "Ports: %s %.1f ps at %s" $clock {*}$entry]
  }
}

if {$corner ne "slow"} {
  exit
}

# Clock gates by cell
# The tree builder names its copies of a gate clone_*.
set gate_cells {}
set gate_copies 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict incr gate_cells [regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] ""]
    if {[string match clone_* [$inst getName]]} {
      incr gate_copies
    }
  }
}
if {[dict size $gate_cells] == 0} {
  error "no clock gate found"
}
figure clock_gates [tcl::mathop::+ {*}[dict values $gate_cells]]
figure clock_gate_copies $gate_copies
dict for {cell count} $gate_cells {
  figure clock_gates_$cell $count
}

# Scan chains
# Each chain of the top is followed from its scan_in bit through buffers and
# inverters, flop by flop and latch by latch, to its scan_out bit. A bit that
# leads to a lane pin is a lane's chain and is passed over.
proc chain_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach onward [$inst getITerms] {
        if {[$onward isOutputSignal] && [$onward getNet] ne "NULL"} {
          lappend found {*}[chain_loads [$onward getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

set chains 0
set chain_latches 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
    continue
  }
  set nets [list [$bterm getNet]]
  set flops 0
  set latches 0
  while {[llength $nets]} {
    set next {}
    set ends {}
    foreach net $nets {
      foreach load [chain_loads $net] {
        if {[string match *dbBTerm* $load]} {
          lappend ends [$load getName]
          continue
        }
        set inst [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
          lappend ends [$inst getName]/$pin
        } elseif {$pin eq "SI" || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")} {
          lappend next $inst
        }
      }
    }
    if {[llength $next] > 1} {
      error "the chain from scan_in\[$bit\] forks after [expr {$flops + $latches}] cells"
    }
    if {[llength $next] == 0} {
      break
    }
    set inst [lindex $next 0]
    if {$flops + $latches > [llength $registers]} {
      error "the chain from scan_in\[$bit\] runs in a loop"
    }
    if {[string match scan_lockup_* [$inst getName]]} {
      incr latches
    } else {
      incr flops
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {$flops == 0} {
    continue
  }
  set end [lsearch -inline -glob $ends scan_out*]
  if {$end eq ""} {
    error "the chain from scan_in\[$bit\] ends at {$ends}"
  }
  figure scan_chain_${bit}_flops $flops
  figure scan_chain_${bit}_latches $latches
  incr chains
  incr chain_latches $latches
}
if {$chains == 0} {
  error "no scan chain of the top found"
}
figure scan_chains $chains
figure lockup_latches_on_chains $chain_latches
figure lockup_latch_instances [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] scan_lockup_*]]
