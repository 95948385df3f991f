# Threshold swap on the routed database of lse, func mode

# The kit's three threshold flavours of a cell share the outline, the pins
# and the routing obstructions; they differ only in their implant layers.
# A cell can therefore change flavour on a routed database with no wire
# moving, which the ECO stage's repairs cannot promise: in run R7 its full
# reroute took 15 ps of the +6.5 ps that setup repair had reached and left
# -8.75 ps at SS on 11 endpoints (lane 15 far_select_q into fwd_near_q[51]).
# The paths were SLVT already except their scan registers (SDFHx1, LVT) and
# a few RVT gates.
#
# Every cell on a path with less than the margin of setup slack at SS is
# given its SLVT twin, unless the swap would take hold below the floor.
# Clock tree cells and clock gates are left alone, so that no clock arrival
# changes. flow/eco_vt_shift.tcl then guards shift-mode hold, which this
# session can't time. The wires are checked to be unchanged by extracting
# the new database and comparing its SPEF with the ECO stage's.

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
set input [expr {[info exists ::env(VT_INPUT)] ? $::env(VT_INPUT) : "$build_dir/5_eco.odb"}]
set output [expr {[info exists ::env(VT_DATABASE)] ? $::env(VT_DATABASE) : "$build_dir/5_vt.odb"}]
source $flow_dir/libraries.tcl
source $flow_dir/eco_lib.tcl
source $flow_dir/eco_vt_lib.tcl
set start [clock seconds]
read_db $input
set ::clock_tree_built 1
set_thread_count $::env(THREADS)
foreach corner {ss ff} {
  read_spef -corner $corner [file rootname $input].spef
}
read_sdc constraints/func.sdc
eco::report "vt func before"

# Margins
# This session reads the sign-off's own figures (R7: the same -8.75 ps and
# +15.73/+5.21 ps of hold at SS/FF) and nothing is routed after it, so the
# setup margin only covers the sign-off's TT and SS runs agreeing to the
# tenth of a ps. Hold keeps the floor that the ECO stage repaired to, or
# the figure before the swap where that is lower.
set setup_margin 5.0
# VT_HOLD_FLOOR sets the floor outright, to see the guard act on a copy.
set hold_floor [expr {min(4.0, [eco::ps [sta::worst_slack_cmd min]])}]
if {[info exists ::env(VT_HOLD_FLOOR)]} { set hold_floor $::env(VT_HOLD_FLOOR) }
puts [format "vt margins: setup %.1f ps, hold floor %.2f ps" $setup_margin $hold_floor]

set swaps [vt::swap_setup $setup_margin $hold_floor 10]
vt::write_swaps $swaps [file rootname $output]_swaps.txt
eco::report "vt func after swap"
report_check_types -max_slew -max_capacitance -violators
write_db $output

# Extraction of the new database, as the sign-off reads it
eco::extract $output [file rootname $output].spef
vt::same_wires [file rootname $input].spef [file rootname $output].spef
eco::report "vt func after swap, new extraction"
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew}
puts "vt func session: [expr {[clock seconds] - $start}] s"
