# Flat timing of cqe with every lane copy in place, one mode and corner (sta)

set started [clock seconds]
set label "$::env(CQE_MODE) $::env(CQE_CORNER)"
set output $::env(CQE_OUTPUT)
set failures {}

proc elapsed {} {
  return [expr {[clock seconds] - $::started}]
}

proc stop {message} {
  puts "flat_timing $::label: FAIL $message"
  exit 1
}

proc figure {name value} {
  set channel [open $::output/figures.txt a]
  puts $channel "$name $value"
  close $channel
}

proc spef_design {path} {
  set channel [open $path]
  set head [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> design]} {
    return ""
  }
  return $design
}

file mkdir $output
file delete $output/figures.txt
foreach name {CQE_TOP_NETLIST CQE_LANE_NETLIST CQE_LANE_SPEF} {
  if {![file isfile $::env($name)]} {
    stop "missing file $::env($name)"
  }
}
set top_spef $::env(CQE_TOP_SPEF)
if {$top_spef eq ""} {
  puts "flat_timing $label: the top's wires are left unannotated, so its nets carry pin loads only"
} elseif {![file isfile $top_spef]} {
  stop "missing file $top_spef"
}

# An ICG whose SE or ENA is held at 1 passes no rising edge in OpenSTA,
# because of the condition on its falling arc, and every register behind it
# goes untimed. Shift mode holds scan_en at 1, so we read the sequential
# libraries from copies without that one condition.
proc open_gates {path} {
  set channel [open $path]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  set gates [regexp -all {cell \(ICG} $text]
  set pattern {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set changed [regsub -all $pattern $text {\1} text]
  if {$changed != $gates} {
    stop "[file tail $path] has $gates clock gates but $changed conditions to remove"
  }
  file mkdir $::output/liberty
  set copy $::output/liberty/[file rootname [file tail $path]].lib
  if {[file extension $path] ne ".gz"} {
    set copy $::output/liberty/[file tail $path]
  }
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}

# Libraries
# Each family, Vt and corner is read once. The kit carries two identical
# copies of one RVT FF file under different dates.
set corner $::env(CQE_CORNER)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set families {}
foreach path [lsort [glob -nocomplain $library_dir/asap7sc7p5t_*_${corner}_*.lib*]] {
  if {![regexp "^asap7sc7p5t_(\\w+?)_(LVT|SLVT|RVT)_${corner}_" [file tail $path] -> family vt]} {
    continue
  }
  if {"$family $vt" in $families} {
    continue
  }
  lappend families "$family $vt"
  if {$family eq "SEQ"} {
    set path [open_gates $path]
  }
  read_liberty $path
}
if {[llength $families] == 0} {
  stop "no $corner libraries in $library_dir"
}
if {abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
  stop "the libraries do not time in ps, which the constraints assume"
}
set macros [lsort [glob -nocomplain $library_dir/fakeram*.lib]]
if {[llength $macros] == 0} {
  stop "no SRAM libraries in $library_dir"
}
foreach path $macros {
  read_liberty $path
}

# Netlists
read_verilog $::env(CQE_LANE_NETLIST)
read_verilog $::env(CQE_TOP_NETLIST)
if {[catch {link_design cqe} message]} {
  stop "cqe does not link: $message"
}
set lane_module $::env(CQE_LANE_MODULE)
set lanes [get_cells -quiet -filter "ref_name == $lane_module" *]
if {[llength $lanes] != $::env(CQE_LANES)} {
  stop "[llength $lanes] instances of $lane_module, expected $::env(CQE_LANES)"
}
set lane_names {}
foreach lane $lanes {
  if {![get_property $lane is_hierarchical]} {
    stop "[get_full_name $lane] is a black box: $::env(CQE_LANE_NETLIST) has no module $lane_module"
  }
  lappend lane_names [get_full_name $lane]
}
puts "flat_timing $label: linked [llength $lanes] lanes ([join $lane_names {, }]) after [elapsed] s"

# Parasitics
# Each lane copy gets the lane's own SPEF under its instance path. The
# reader joins a lane's port nets to the top's nets at the lane pins. Its
# warnings (a net or pin that the netlist lacks) are caught, so that a SPEF
# from another netlist fails here and does not flood the log.
set spef_warnings 0
file delete $output/spef_warnings.rpt
proc read_parasitics {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "read_spef [lindex $args end]: $message"
  }
  set warnings [lsearch -all -inline [split $text "\n"] "Warning*"]
  if {[llength $warnings]} {
    incr ::spef_warnings [llength $warnings]
    set channel [open $::output/spef_warnings.rpt a]
    puts $channel "read_spef $args: [llength $warnings] warnings, the first 100:"
    puts $channel [join [lrange $warnings 0 99] "\n"]
    close $channel
  }
}

set lane_spef $::env(CQE_LANE_SPEF)
if {[spef_design $lane_spef] ne $lane_module} {
  stop "$lane_spef is for design '[spef_design $lane_spef]', not $lane_module"
}
if {$top_spef ne ""} {
  if {[spef_design $top_spef] ne "cqe"} {
    stop "$top_spef is for design '[spef_design $top_spef]', not cqe"
  }
  read_parasitics $top_spef
}
foreach name $lane_names {
  read_parasitics -path $name $lane_spef
}
puts "flat_timing $label: parasitics read after [elapsed] s"
figure spef_warnings $spef_warnings
if {$spef_warnings > 0} {
  puts "flat_timing $label: $spef_warnings SPEF lines not read, the first of them in $output/spef_warnings.rpt"
  lappend failures "$spef_warnings SPEF lines not read"
}

# Unannotated nets
# Drivers without a load (dummy clock loads, ties on unused ports) are left
# out. Without a top SPEF every driver in the top is unannotated, and so are
# the top's loads on the lanes' output nets. Those are expected, so they are
# left out as well and only the top's drivers are counted, apart.
proc lane_of {name} {
  foreach lane $::lane_names {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return ""
}

proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && ![get_property $other is_hierarchical]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}

report_parasitic_annotation -report_unannotated > $output/annotation.rpt
set channel [open $output/annotation.rpt]
set lines [split [read $channel] "\n"]
close $channel

set unannotated [dict create]
set top_drivers 0
set section ""
set driver ""
foreach line $lines {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> partial]} {
    set section [expr {$partial eq "" ? "full" : "partial"}]
    continue
  }
  if {![regexp {^( +)(\S.*)$} $line -> indent name]} {
    continue
  }
  set plain [string map {\\ ""} $name]
  if {[string length $indent] == 1} {
    set driver $name
    set driver_lane [lane_of $plain]
    if {$section ne "full"} {
      continue
    }
    if {$top_spef eq "" && $driver_lane eq ""} {
      incr top_drivers
    } elseif {[has_load $name]} {
      dict set unannotated $plain 1
    }
  } elseif {$section eq "partial"} {
    if {$top_spef eq "" && ($driver_lane eq "" || [lane_of $plain] eq "")} {
      continue
    }
    dict set unannotated [string map {\\ ""} $driver] 1
  }
}
set unannotated [dict keys $unannotated]

set limit $::env(CQE_UNANNOTATED_LIMIT)
set channel [open $output/unannotated.rpt w]
puts $channel "Unannotated drivers with loads, top-level drivers left out when the top has no SPEF"
foreach name $unannotated {
  puts $channel "  $name"
}
close $channel
figure unannotated [llength $unannotated]
if {$top_spef eq ""} {
  figure top_unannotated_drivers $top_drivers
}
puts "flat_timing $label: [llength $unannotated] unannotated nets (limit $limit), listed in $output/unannotated.rpt"
foreach name [lrange $unannotated 0 19] {
  puts "  $name"
}
if {[llength $unannotated] > $limit} {
  lappend failures "[llength $unannotated] unannotated nets"
}

# Constraints
# The port budgets hang on the register nearest the mean clock arrival, which
# the SDC finds once the tree is built. In the top's sign-off the lanes are
# macros, so we hide their registers from all_registers while the SDC is
# read and the mean is that of the top's own registers.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
  set kept {}
  foreach object [::sta::all_registers_flat {*}$args] {
    if {[lane_of [get_full_name $object]] eq ""} {
      lappend kept $object
    }
  }
  return $kept
}
set ::env(SIGNOFF_MODE) 1
set ::clock_tree_built 1
foreach sdc [concat [list $::env(CQE_SDC)] $::env(CQE_EXTRA_SDC)] {
  if {![file isfile $sdc]} {
    stop "missing file $sdc"
  }
  read_sdc $sdc
}
rename ::sta::all_registers {}
rename ::sta::all_registers_flat ::sta::all_registers
set_propagated_clock [all_clocks]

# The SRAMs have only a typical view, which the lane's constraints derate by
# 10% each way. Those constraints are not read here and the top's have no
# such derate, so it is set again.
foreach macro [get_lib_cells -quiet */fakeram*] {
  set_timing_derate -early 0.90 -cell_delay $macro
  set_timing_derate -late 1.10 -cell_delay $macro
}
puts "flat_timing $label: constraints read after [elapsed] s"

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $output/check_setup.rpt
set channel [open $output/check_setup.rpt]
set text [read $channel]
close $channel
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
figure unconstrained $unconstrained
if {$unconstrained > 0} {
  puts "flat_timing $label: $unconstrained unconstrained endpoints, listed in $output/check_setup.rpt"
  lappend failures "$unconstrained unconstrained endpoints"
}

# Whole block
set setup [worst_slack -max]
set hold [worst_slack -min]
figure setup_wns $setup
figure setup_tns [total_negative_slack -max]
figure setup_violations [sta::endpoint_violation_count max]
figure hold_wns $hold
figure hold_tns [total_negative_slack -min]
figure hold_violations [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $output/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $output/hold.rpt
puts "flat_timing $label: timed after [elapsed] s"

# The leaf pins on the net of a pin, across the hierarchy
proc leaf_pins_on {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    return {}
  }
  set leaves {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![get_property $other is_hierarchical]} {
      lappend leaves $other
    }
  }
  $pins finish
  return $leaves
}

# Paths into and out of the lanes
# A path crosses a lane's edge through the lane's own loads on an input net
# or its own driver of an output net. Through the lane pins themselves
# OpenSTA searches for a very long time, so the leaf pins are used instead.
foreach lane $lanes {
  set name [get_full_name $lane]
  set crossing($name,into) {}
  set crossing($name,out) {}
  foreach pin [get_pins -of_objects $lane] {
    if {[get_name $pin] eq "core_clk"} {
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "into" : "out"}]
    set wanted [expr {$direction eq "into" ? "input" : "output"}]
    foreach other [leaf_pins_on $pin] {
      if {[get_property $other direction] eq $wanted && [string first "$name/" [get_full_name $other]] == 0} {
        lappend crossing($name,$direction) $other
      }
    }
  }
}

# Path ends live only until the next search, so each lane's worst path is
# written out at once. report_path_ends prints in the format of the last
# report_checks.
proc write_path {title end} {
  set channel [open $::output/lane_paths.rpt a]
  puts $channel "\n$title"
  close $channel
  sta::redirect_file_append_begin $::output/lane_paths.rpt
  sta::report_path_ends [list $end]
  sta::redirect_file_end
}

set channel [open $output/lanes.rpt w]
puts $channel "Worst slack (ps) of the paths across each lane's edge, and of those that do not start or end at a port"
puts $channel [format "%-22s %-5s %-6s %10s %10s %10s" lane way check all violations registers]
close $channel
file delete $output/lane_paths.rpt
foreach direction {into out} {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set through {}
    foreach name $lane_names {
      set through [concat $through $crossing($name,$direction)]
    }
    set ends [find_timing_paths -through $through -path_delay $side -group_path_count 1000000 \
                -endpoint_path_count 1 -sort_by_slack]
    foreach name $lane_names {
      set worst($name) ""
      set registers($name) ""
      set violations($name) 0
    }
    set inside [expr {$direction eq "into" ? "endpoint" : "startpoint"}]
    set outside [expr {$direction eq "into" ? "startpoint" : "endpoint"}]
    foreach end $ends {
      set name [lane_of [get_full_name [get_property $end $inside]]]
      if {$name eq ""} {
        continue
      }
      set slack [get_property $end slack]
      if {$worst($name) eq "" || $slack < [get_property $worst($name) slack]} {
        set worst($name) $end
      }
      if {![[get_property $end $outside] is_top_level_port]
          && ($registers($name) eq "" || $slack < [get_property $registers($name) slack])} {
        set registers($name) $end
      }
      if {$slack < 0} {
        incr violations($name)
      }
    }

    set worst_slack ""
    set way [dict get {into into out {out of}} $direction]
    foreach name $lane_names {
      set slack "none"
      if {$worst($name) ne ""} {
        set slack [get_property $worst($name) slack]
        if {$worst_slack eq "" || $slack < $worst_slack} {
          set worst_slack $slack
        }
        set slack [format %.1f $slack]
        write_path "$name, worst $check path $way the lane" $worst($name)
      }
      set register_slack "none"
      if {$registers($name) ne ""} {
        set register_slack [format %.1f [get_property $registers($name) slack]]
        if {$registers($name) ne $worst($name)} {
          write_path "$name, worst $check path $way the lane between registers" $registers($name)
        }
      }
      set channel [open $output/lanes.rpt a]
      puts $channel [format "%-22s %-5s %-6s %10s %10d %10s" $name $direction $check $slack $violations($name) \
                       $register_slack]
      close $channel
    }
    figure ${direction}_${check} [expr {$worst_slack eq "" ? "none" : $worst_slack}]
  }
}
puts "flat_timing $label: lane edges timed after [elapsed] s"

# Slew on the nets across the lanes' edges
# Neither level's sign-off reads these nets whole: the top's reads the
# lanes' timing views, which carry no slew limit at their pins, and the
# lane's reads a BUFx4 at each input. Here every leaf pin on a net that
# crosses a lane's edge, at the top and inside the lane, is held to 320 ps,
# the max_transition of every cell in the kit's libraries.
set slew_limit 320.0
set edge_pins {}
foreach lane $lanes {
  foreach pin [get_pins -of_objects $lane] {
    foreach other [leaf_pins_on $pin] {
      dict set edge_pins [get_full_name $other] $other
    }
  }
}
set over {}
set worst_slew 0.0
set worst_pin ""
dict for {name pin} $edge_pins {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || ![string is double -strict $slew]} {
    lappend failures "no slew at $name on a lane's edge net"
    continue
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }
  if {$slew > $slew_limit} {
    lappend over [list $name $slew]
  }
}
set over [lsort -real -decreasing -index 1 $over]
set channel [open $output/edge_slew.rpt w]
puts $channel [format "Slew at the %d leaf pins of the nets across the lanes' edges, against %.0f ps" \
                 [dict size $edge_pins] $slew_limit]
puts $channel [format "worst %.1f ps at %s; %d pins over the limit" $worst_slew $worst_pin [llength $over]]
foreach entry $over {
  puts $channel [format "%-70s %8.1f" {*}$entry]
}
close $channel
figure edge_pins [dict size $edge_pins]
figure edge_slew_worst $worst_slew
figure edge_slew_over [llength $over]
if {[dict size $edge_pins] == 0} {
  lappend failures "no pin found on the lanes' edge nets"
}
if {[llength $over]} {
  lappend failures [format "%d pins on the lanes' edge nets over %.0f ps (worst %.1f ps at %s)" \
                      [llength $over] $slew_limit $worst_slew $worst_pin]
}
puts [format "flat_timing %s: edge slew worst %.1f ps at %s, %d of %d pins over %.0f ps" $label \
        $worst_slew $worst_pin [llength $over] [dict size $edge_pins] $slew_limit]

# Verdict
set channel [open $output/problems.txt w]
foreach problem $failures {
  puts $channel $problem
}
close $channel
if {$setup < 0} {
  lappend failures [format "setup %.1f ps" $setup]
}
if {$hold < 0} {
  lappend failures [format "hold %.1f ps" $hold]
}
figure seconds [elapsed]
if {[llength $failures]} {
  puts "flat_timing $label: FAIL [join $failures {, }]"
  exit 1
}
puts [format "flat_timing %s: PASS setup %.1f ps, hold %.1f ps" $label $setup $hold]
exit 0
