# Post-route ECO of lse, func mode, legalisation and routing

# The stage runs in two sessions because the port budgets are input delays
# with a reference pin, which OpenSTA can't replace, so shift.sdc can't
# follow func.sdc in one session. flow/eco_shift.tcl repairs shift hold first
# and this session then times func on fresh extracted wires, with only the
# shift buffers' nets unwired.

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "$build_dir/5_eco.odb"}]
source $flow_dir/libraries.tcl
source $flow_dir/eco_lib.tcl
set start [clock seconds]
read_db $build_dir/5_0_eco.odb
set ::clock_tree_built 1
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set snapshot [eco::read_snapshot $build_dir/5_eco_before.txt]

# Extracted parasitics
eco::extract $build_dir/5_0_eco.odb $build_dir/5_1_eco.spef
read_sdc $::env(SDC)
eco::report "func before"
report_check_types -max_slew -max_capacitance -violators

# Incremental global route
# The router only follows nets that change after -start_incremental, so we
# mark the shift session's nets by moving their cells and back.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Second pass
# ECO_INPUT names a database other than 4_route.odb, one that this stage or
# the threshold swap has already routed. There the global router took the
# ECO's detailed wires as routes (0 um routed) and setup repair stopped
# with RSZ-0074, a driver's route reaching 1 of its 5 pins (runs R7 and R7V
# records). Such a database is therefore routed globally afresh, from no
# guides and no signal wires; every signal wire is routed again below in
# any case, and timing up to there uses the extracted SPEF read above.
if {[info exists ::env(ECO_INPUT)]} {
  set signal_nets [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }]
  foreach net $signal_nets { $net clearGuides }
  puts "eco second pass: guides cleared, wires destroyed on [eco::destroy_wires $signal_nets] of [llength $signal_nets] signal nets"
  global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion_eco_fresh.rpt
}
global_route -start_incremental
lassign [eco::changes $snapshot] new resized moved removed nets
set marked {}
foreach inst [concat $new $resized $moved] { lappend marked $inst }
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend marked [$iterm getInst] }
  }
}
foreach inst [lsort -unique $marked] {
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 54}] $y
  $inst setLocation $x $y
}
puts "eco shift session: [llength $new] new, [llength $resized] resized, [llength $nets] nets marked for routing"

# Repair
# This session reads the sign-off's own figures (run R5: -10.22 ps, TNS
# -40.0 ps, the same nine slew pins), so the margins only cover routing the
# block again. In run R5E that took 11 ps of the +4.1 ps that setup repair
# had reached, so setup is repaired to 12 ps. The 2% slew margin puts the
# limit at 313.6 ps.
set_dont_use $eco::dont_use
set before [llength [$block getInsts]]
repair_design -slew_margin 2
eco::report "func after repair_design"
repair_timing -setup -setup_margin 12 -repair_tns 100 -max_passes 200
eco::report "func after setup repair"
repair_timing -hold -hold_margin 4
eco::report "func after hold repair, with no wire on changed nets"
puts "eco func cells added: [expr {[llength [$block getInsts]] - $before}]"

# Legalisation
# Cells that neither session added or resized are locked so that only the
# changes move. Slice registers stay locked even when resized, because the
# slice check must pass on this database.
lassign [eco::changes $snapshot] new resized moved removed nets
set slice_register {g_lane\[\d+\]\.u_lane[./](read_data_q|fwd_near_q|write_data_q|fwd_far_q|drain_\w+?_q)}
set free [dict create]
foreach inst [concat $new $resized] {
  if {[regexp $slice_register [$inst getName]]} continue
  dict set free [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
lassign [eco::changes $snapshot] new resized moved removed nets
puts "eco changes: [llength $new] new, [llength $resized] resized, [llength $moved] moved, $removed removed, [llength $nets] nets to route"
# Routing
# A pass that changed nothing keeps its wires, so that the stage can run
# again on its own output at no routing cost.
set changed [expr {[llength $new] + [llength $resized] + [llength $moved] + $removed + [llength $nets]}]
if {$changed} {
  global_route -end_incremental -congestion_report_file $build_dir/congestion_eco.rpt

  # Every signal wire is removed and routed again from its guide. With only the
  # changed nets unwired, the router reached 0 markers on the R5 ECO and then
  # crashed while writing its wires back (segmentation fault in
  # dbWireEncoder::newPath).
  set signal_nets [lmap net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set net
  }]
  puts "eco wires destroyed: [eco::destroy_wires $signal_nets] of [llength $signal_nets] signal nets"

  # Detailed route
  # The router can stop with DRT-1231, a pin without access point on a net
  # that we did not touch. We then remove the wires of the nets it names and
  # route again.
  set drc_report $build_dir/eco_drc.rpt
  for {set attempt 1} {1} {incr attempt} {
    tee -variable ::eco::route_log [list eco::detailed_route $drc_report]
    if {!$::eco::route_failed} break
    set named [eco::access_nets $::eco::route_log]
    puts "eco detailed route attempt $attempt stopped: $::eco::route_error; nets named: [llength $named]"
    if {$attempt >= 4 || ![llength $named]} {
      error "detailed route failed: $::eco::route_error"
    }
    puts "eco wires destroyed: [eco::destroy_wires $named]"
  }
  set violations 0
  if {[file exists $drc_report]} {
    set report [open $drc_report]
    set violations [llength [regexp -all -inline -line {^\s*violation type} [read $report]]]
    close $report
  }
  puts "eco detailed route violations: $violations"
} else {
  puts "eco detailed route skipped: nothing changed"
}

# Filler and supplies
filler_placement $eco::filler_masters
global_connect
check_placement
write_db $output

# Timing after routing
eco::extract $output [file rootname $output].spef
eco::report "func after route"
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew}
report_checks -path_delay min -scenes ff -group_path_count 3
report_design_area
puts "eco stage: [expr {[clock seconds] - $start}] s in this session"
