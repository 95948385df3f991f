# Threshold swap on the routed database of lse, shift-mode hold guard

# flow/eco_vt.tcl times func only: the port budgets are input delays with a
# reference pin, so shift.sdc can't follow func.sdc in one session. An SLVT
# scan register launches its scan output sooner, so each swapped register
# that starts or ends a shift hold path below the floor goes back to its
# old flavour here. Setup after such an undo is reported by the stage's
# checks, not repaired.

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set database [expr {[info exists ::env(VT_DATABASE)] ? $::env(VT_DATABASE) : "$build_dir/5_vt.odb"}]
source $flow_dir/libraries.tcl
source $flow_dir/eco_lib.tcl
source $flow_dir/eco_vt_lib.tcl
read_db $database
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
foreach corner {ss ff} {
  read_spef -corner $corner [file rootname $database].spef
}
read_sdc constraints/shift.sdc
eco::report "vt shift after swap"

# The floor is the func session's: 4 ps, the hold margin of the ECO stage's
# func repair (its shift repair used 5). A hold path under the floor that
# no swapped register starts or ends is as the ECO stage left it, and the
# stage's checks report it.
set swaps [vt::read_swaps [file rootname $database]_swaps.txt]
set swapped [dict create]
foreach swap $swaps {
  lassign $swap name old new
  dict set swapped $name $old
}
# VT_HOLD_FLOOR raises it, to see the guard act on a copy.
set hold_floor [expr {[info exists ::env(VT_HOLD_FLOOR)] ? $::env(VT_HOLD_FLOOR) : 4.0}]
set undone {}
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $hold_floor]
foreach end $ends {
  set pins [[$end path] pins]
  foreach pin [list [lindex $pins 0] [lindex $pins end]] {
    if {[$pin is_top_level_port]} continue
    set sta_inst [$pin instance]
    set name [[sta::sta_to_db_inst $sta_inst] getName]
    if {![dict exists $swapped $name] || $name in $undone} continue
    replace_cell $sta_inst [dict get $swapped $name]
    lappend undone $name
    puts "vt swap undone for shift hold: $name [dict get $swapped $name]"
  }
}
puts [format "vt shift: %d hold endpoints under %.1f ps, %d swaps undone" [llength $ends] $hold_floor [llength $undone]]
if {[llength $undone]} {
  set kept [lmap swap $swaps {
    if {[lindex $swap 0] in $undone} continue
    set swap
  }]
  vt::write_swaps $kept [file rootname $database]_swaps.txt
  eco::report "vt shift after undo"
  write_db $database
  eco::extract $database [file rootname $database].spef
}
eco::report "vt shift final"
