# Static drop of one level's grid for each power case of scripts/power_report.py
read_db $::env(IR_DATABASE)
set block [ord::get_db_block]
set folder $::env(IR_FOLDER)

# M8 and M9 have no resistance in the platform. They get the values of the
# flow's final report, in the kit's Liberty units.
# No Liberty is read here: with the kit's AO cells loaded, the solver gave
# the lane 71.8 mV of drop instead of 2.75 mV for the same instance powers.
set_cmd_units -time ps -capacitance fF -resistance kOhm -distance um
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Instances by name without escapes, as the timer's dump names them
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}

set loaded ""
foreach {case net} $::env(IR_SOLVES) {
  if {$case ne $loaded} {
    foreach inst [dict values $instances] {
      psm::set_inst_power $inst [sta::cmd_scene] 0.0
    }
    set channel [open $folder/$case.power]
    while {[gets $channel line] >= 0} {
      lassign [split $line " "] name watts
      if {![dict exists $instances $name]} {
        utl::error FLW 970 "$case: no instance $name in $::env(IR_DATABASE)"
      }
      psm::set_inst_power [dict get $instances $name] [sta::cmd_scene] $watts
    }
    close $channel
    set loaded $case
  }

  # Each case is solved afresh. With -allow_reuse the solver returns the
  # first case's solution whatever the new instance powers.
  set sources {}
  if {$::env(IR_VSRC)} {
    set sources [list -vsrc $folder/$net.vsrc]
  }
  utl::report "SOLVE $case $net"
  analyze_power_grid -net $net {*}$sources -voltage_file $folder/${case}_$net.csv
  utl::report "DONE $case $net"
}
