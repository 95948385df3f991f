# Clock tree of lse

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
read_db $build_dir/2_place.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_thread_count $::env(THREADS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# Clock wires are estimated as M3 (36 ohm/um). The tree is routed on M2 to
# M7, and the leaf nets land on M2 and M3: with the M5 estimate (19 ohm/um)
# of the earlier runs, the routed leaves of run R3 reached 156 ps of slew at
# TT on 148 register clock pins, against the 60 ps limit.
set_wire_rc -clock -layer M3

set block [ord::get_db_block]
set start_instances [llength [$block getInsts]]

# SRAM clock pins off the tree
# The tree builder would put the eight macros on a macro tree of their own,
# clocked well ahead of the lanes. They are taken off the clock net here and
# each is hung on its own leaf buffer once the register tree stands.
set macros [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set sram_clock_pins [get_pins -of_objects $macros -filter "lib_pin_name == clk"]
foreach pin $sram_clock_pins {
  disconnect_pin [get_full_name [get_nets -of_objects $pin]] $pin
}

# Free registers by unit
# Registers that no clock gate serves would otherwise share leaf clusters with
# the gates, and could then only be delayed leaf by leaf. The free registers
# of each unit go behind a buffer of their own at their centroid, so each unit
# is one group, padded at a single pin like a gate. The buffer is a BUFx10,
# since the builder skips a net that already holds a cell of its buffer list.
set clock_net [get_nets [[[$block findBTerm clk] getNet] getName]]
set dbu [$block getDbUnitsPerMicron]
set free_units [dict create]
foreach pin [get_pins -of_objects $clock_net -filter "direction == input && is_register_clock == 1"] {
  regexp {^[^.]+} [get_full_name $pin] unit
  dict lappend free_units $unit $pin
}
set clock_group_roots {}
dict for {unit pins} $free_units {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
  insert_buffer -buffer_cell BUFx10_ASAP7_75t_L -net $clock_net -load_pins $pins \
    -location $location -buffer_name clock_free_root -net_name clock_free
  lappend clock_group_roots [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
  puts [format "free registers of %s: %d" $unit [llength $pins]]
}

# Register tree
# By default the builder puts the clock gates on a macro tree of their own, in
# clusters of four up to 176 um across, and pads it with BUFx12 from the
# gates' mean sink arrivals. That left the gates' clock pins 146 ps apart and
# the groups' mean arrivals 100 ps apart. Without insertion delay the gates
# and unit roots are plain sinks of one tree, and the groups are padded below.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -apply_ndr none -repair_clock_nets -no_insertion_delay
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Late rise arrival at a clock pin in one corner, in ps
proc clock_arrival {pin corner} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ $corner \\^max \\S+ \\^ \\(clock prop" [$path tag]]} {
        set arrival [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return $arrival
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_pins_of {cells} {
  return [get_pins -of_objects $cells -filter "is_register_clock == 1"]
}

# Tap arrival: the driver's output, or the port for the root net
proc tap_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

# Distance from a point to the nearest pin of a net, in um
proc tap_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best 1e9
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    if {$found} {
      set best [expr {min($best, (abs($px - $x) + abs($py - $y)) / double($dbu))}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set best [expr {min($best, (abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($dbu))}]
  }
  return $best
}

# Best tap for a leaf buffer of the given delay. Each um of tap wire is
# counted as 1 ps, so a near net wins over a slightly better timed one, and
# each ps that the leaf would be late counts four times, since padding can
# only add delay.
proc best_tap {tree_nets target leaf_delay x y} {
  set best ""
  set best_cost 1e9
  foreach net $tree_nets {
    set offset [expr {[tap_arrival $net] + $leaf_delay - $target}]
    set cost [expr {($offset > 0 ? 4 * $offset : -$offset) + [tap_distance $net $x $y]}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  return $best
}

source $flow_dir/clock_balance.tcl

# Useful skew for the forwarding registers
# The lane adder runs from read_data_q (read gate), product_q (product gate)
# and the select registers (the lane's free registers) into fwd_near_q
# (forwarding gate), and was the worst path of runs R2 and R3: the read
# group's registers were clocked 24 ps after the forwarding group's at SS,
# and with the derates on the 300 ps of tree that the two branches do not
# share, the capture edge came 78 ps before the launch edge. The forwarding
# gate of each lane is padded until its registers sit the forward lead after
# the latest of the lane's launching groups. The forwarding group launches
# only into itself and into write_data_q through one mux, which has hundreds
# of ps to spare, so the later edge costs no other path.
set forward_lead 50.0
update_clock_timing
set launch_means [dict create]
set forward_means [dict create]
set forward_heads [dict create]
dict for {net group} [leaf_groups] {
  lassign $group pad head pins
  if {![regexp {^g_lane\\?\[(\d+)\\?\]} [get_full_name [lindex $pins 0]] -> lane]} {
    continue
  }
  set values {}
  foreach pin $pins {
    set arrival [clock_arrival $pin ss]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {[string match *u_gate_forward* $head]} {
    dict lappend forward_means $lane {*}$values
    dict set forward_heads $lane $head
  } elseif {[string match *u_gate_read* $head] || [string match *u_gate_product* $head]
            || [string match clock_free_root* $head]} {
    dict lappend launch_means $lane.$head {*}$values
  }
}
set forward_pads 0
dict for {lane head} $forward_heads {
  set latest 0.0
  dict for {key values} $launch_means {
    if {[string match $lane.* $key]} {
      set latest [expr {max($latest, [mean $values])}]
    }
  }
  set forward_mean [mean [dict get $forward_means $lane]]
  set count [expr {int(floor(($latest + $forward_lead - $forward_mean) / $pad_step + 0.5))}]
  if {$count > 0} {
    pad_clock_input [[$block findInst $head] findITerm CLK] $count
    incr forward_pads $count
  }
  puts [format "lane %s: latest launching group %.1f ps, forwarding registers %.1f ps at SS, %d pad buffers" \
    $lane $latest $forward_mean [expr {max($count, 0)}]]
}
detailed_placement
spread_report "after forwarding skew ($forward_pads buffers)"

# Lane registers at the macro pins
# These launch the SRAM inputs and capture its read data, so the macro clock
# is set against their mean arrival.
set sram_inputs [get_pins -of_objects $macros -filter "direction == input && lib_pin_name != clk"]
set sram_outputs [get_pins -of_objects $macros -filter "direction == output"]
set sram_register_pins [dict create]
foreach cell [concat [get_fanin -flat -to $sram_inputs -startpoints_only -only_cells] \
                [get_fanout -flat -from $sram_outputs -endpoints_only -only_cells]] {
  foreach pin [clock_pins_of $cell] {
    dict set sram_register_pins [get_full_name $pin] $pin
  }
}
set sram_register_pins [dict values $sram_register_pins]
set lane_arrivals [lmap pin $sram_register_pins {clock_arrival $pin ss}]
set sram_lead 60.0
set sram_target [expr {[mean $lane_arrivals] - $sram_lead}]
puts [format "lane registers at the macros: %d, mean arrival %.1f ps at SS, macro target %.1f ps" \
  [llength $lane_arrivals] [mean $lane_arrivals] $sram_target]

# Top tree nets
# The macros take their clock from the nets between the clk port and the
# group heads, ahead of the padding, so no group's clock input is loaded by a
# macro leaf.
set tree_nets {}
set frontier [list [[$block findBTerm clk] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf* [$inst getName]]} {
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}

# SRAM leaf buffers
# Each buffer stands in the channel beside its macro's clock pin. It is first
# tapped for an assumed 30 ps of leaf delay, then tapped again once its own
# delay has been timed.
set leaf_master BUFx8_ASAP7_75t_L
set leaf_width [[[ord::get_db] findMaster $leaf_master] getWidth]
set dbu [$block getDbUnitsPerMicron]
set leaf_offset [expr {round(2.5 * $dbu)}]
set leaves {}
foreach pin $sram_clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {[$macro getOrient] eq "MY"} {
    set x [expr {$x + $leaf_offset}]
  } else {
    set x [expr {$x - $leaf_offset - $leaf_width}]
  }
  regexp {g_ram\\?\[(\d+)\\?\]} [$macro getName] -> index
  set name sram_clock_leaf_$index
  set tap [best_tap $tree_nets $sram_target 30.0 $x $y]
  set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] $name]
  set leaf_net [odb::dbNet_create $block sram_clock_$index]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $tap
  [$leaf findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $leaf setLocation $x $y
  $leaf setPlacementStatus PLACED
  lappend leaves [list $name $pin $x $y]
}
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach leaf $leaves {
  lassign $leaf name pin x y
  set input [get_pins $name/A]
  set leaf_delay [expr {[get_property $pin arrival_max_rise] - [get_property $input arrival_max_rise]}]
  set tap [best_tap $tree_nets $sram_target $leaf_delay $x $y]
  set input_iterm [[$block findInst $name] findITerm A]
  if {[$input_iterm getNet] ne $tap} {
    $input_iterm disconnect
    $input_iterm connect $tap
  }
  puts [format "%s: tap %s, leaf delay %.1f ps" $name [$tap getName] $leaf_delay]
}

# SRAM leaf padding
update_clock_timing
foreach leaf $leaves {
  lassign $leaf name pin x y
  set early [expr {$sram_target - [clock_arrival $pin ss]}]
  set count [expr {int(floor($early / $pad_step + 0.5))}]
  if {$early > $pad_tolerance && $count > 0} {
    pad_clock_input [[$block findInst $name] findITerm A] $count
  }
  puts [format "%s: %.1f ps early, %d pad buffers" $name $early [expr {max($count, 0)}]]
}

# Constraints on the built tree
# Port delays now refer to the registers' mean arrival.
set ::clock_tree_built 1
source $::env(SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# Skew scheduling by group
# With about 440 ps of tree and the 5% derates, a path whose two ends hang
# on different groups loses about 40 ps to the derates, and the worst paths
# after the forwarding skew (run B3) ran between groups that the balance had
# set level: u_ingress.edge_data_q into u_select.sort_q (-23.5 ps, 71
# endpoints), factor_q into product_q (-26.3 ps) and far_select_q into
# fwd_near_q (-18.5 ps). Each round reads the worst setup slack at SS into a
# group's registers and out of them, and delays a group whose inputs fail by
# half the gap between the two, in whole pad buffers and at most three a
# round, so that a group can only trade slack that its outputs have spare.
# Groups with port registers or registers at the SRAM pins stay where the
# port skew and the SRAM clock lead were set. Hold that the later edges cost
# is repaired at FF below.
set stream_inputs [get_ports {pix_* bev_* tile_*} -filter "direction == input"]
set stream_outputs [get_ports {pix_* bev_* tile_*} -filter "direction == output"]
set port_cells [concat \
  [get_fanout -flat -from $stream_inputs -endpoints_only -only_cells] \
  [get_fanin -flat -to $stream_outputs -startpoints_only -only_cells]]
set fixed_pins [dict create]
foreach pin [concat [clock_pins_of $port_cells] $sram_register_pins] {
  dict set fixed_pins [get_full_name $pin] 1
}
proc pin_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set scheduled 0
for {set round 1} {$round <= 3} {incr round} {
  update_clock_timing
  set moves {}
  dict for {net group} [leaf_groups] {
    lassign $group pad head pins
    if {$head ne ""} {
      dict lappend head_pins $head {*}$pins
    }
  }
  dict for {head pins} $head_pins {
    set fixed 0
    foreach pin $pins {
      if {[dict exists $fixed_pins [get_full_name $pin]]} {
        set fixed 1
        break
      }
    }
    if {$fixed} {
      continue
    }
    set cells [get_cells -of_objects $pins]
    set in [pin_slack [get_pins -of_objects $cells -filter "direction == input && is_register_clock == 0"]]
    set out [pin_slack [get_pins -of_objects $cells -filter "direction == output"]]
    if {$in >= 0 || $out <= $in} {
      continue
    }
    set delay [expr {min(($out - $in) / 2.0, -$in)}]
    set count [expr {min(3, int(floor($delay / $pad_step)))}]
    if {$count > 0} {
      lappend moves $head $count $in $out
    }
  }
  unset head_pins
  foreach {head count in out} $moves {
    pad_clock_input [clock_input [$block findInst $head]] $count
    incr scheduled $count
    puts [format "skew round %d: %s later by %d pad buffers (in %.1f ps, out %.1f ps)" \
      $round $head $count $in $out]
  }
  if {![llength $moves]} {
    break
  }
  detailed_placement
}
puts "skew scheduling: $scheduled pad buffers"

# Early port registers
# The later groups above lift the mean arrival that port budgets count from,
# and in run B4 u_drain.tile_end_ready_q stood 32.8 ps ahead of it at SS,
# against a bar of 30 ps. Each port register more than the port margin ahead
# of the mean at SS gets pad buffers at its own clock pin.
set port_margin 20.0
update_clock_timing
set core_arrivals {}
foreach pin [all_registers -clock_pins -clock core_clk] {
  set arrival [clock_arrival $pin ss]
  if {$arrival ne ""} {
    lappend core_arrivals $arrival
  }
}
set core_mean [mean $core_arrivals]
set port_pads 0
foreach pin [clock_pins_of $port_cells] {
  set arrival [clock_arrival $pin ss]
  if {$arrival eq "" || $arrival - $core_mean >= -$port_margin} {
    continue
  }
  set count [expr {int(ceil(($core_mean - $port_margin - $arrival) / $pad_step))}]
  pad_clock_input [sta::sta_to_db_pin $pin] $count
  incr port_pads $count
  puts [format "%s: %.1f ps ahead of the mean at SS, %d pad buffers" [get_full_name $pin] \
    [expr {$core_mean - $arrival}] $count]
}
if {$port_pads} {
  detailed_placement
}
puts "port register pads: $port_pads"
source $::env(SDC)
estimate_parasitics -placement
sta::worst_slack_cmd max

# Tree figures
report_clock_latency -scenes ss
report_clock_latency -scenes ff
report_clock_skew -scenes ss
report_clock_skew -scenes ff
set core_pins [all_registers -clock_pins -clock core_clk]
foreach corner {ss ff} {
  set arrivals($corner) [dict create]
  foreach pin $core_pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      dict set arrivals($corner) [get_full_name $pin] $arrival
    }
  }
  set values [dict values $arrivals($corner)]
  set means($corner) [mean $values]
  puts [format "core_clk at %s: registers %d, arrival %.1f to %.1f ps, mean %.1f ps" $corner \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $means($corner)]
}
foreach pin $sram_clock_pins {
  set lead {}
  foreach corner {ss ff} {
    set lane [mean [lmap lane_pin $sram_register_pins {clock_arrival $lane_pin $corner}]]
    lappend lead [format "%s %.1f ps" $corner [expr {$lane - [clock_arrival $pin $corner]}]]
  }
  puts "[get_full_name $pin] ahead of its lane registers: [join $lead {, }]"
}

# Port registers against the mean
foreach corner {ss ff} {
  set worst 0.0
  set worst_pin ""
  foreach pin [clock_pins_of $port_cells] {
    set name [get_full_name $pin]
    if {[dict exists $arrivals($corner) $name]} {
      set offset [expr {[dict get $arrivals($corner) $name] - $means($corner)}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_pin $name
      }
    }
  }
  puts [format "port registers at %s: farthest %.1f ps from the mean (%s)" $corner $worst $worst_pin]
}

source $flow_dir/scan_order.tcl

# Timing repair
# Both corners are loaded, so setup is repaired at SS and hold at FF. Setup
# repair after the tree only sizes cells and swaps Vt and pins on the worst
# tenth of the failing endpoints. With buffering as well, one pass on 600
# endpoints ran for over ten minutes without finishing its first step.
repair_timing -setup -repair_tns 10 -skip_buffering -skip_gate_cloning -skip_last_gasp
set before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
puts "hold buffers: [expr {[llength [$block getInsts]] - $before_hold}]"
puts "cells added in this stage: [expr {[llength [$block getInsts]] - $start_instances}]"
detailed_placement
check_placement

# Trunk rule
# Nets that drive only tree buffers form the trunk, and get double spacing
# on the layers that carry the tree. The width stays the layer's: in run R3,
# 100 of the 103 markers left after detailed routing were rectangle-only
# shapes on the 24 double-width trunk nets (66 on M5, 24 on M2, 12 on M4),
# where a wide wire met a via or a pin of default size.
set trunk_rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set rule [odb::dbTechLayerRule_create $trunk_rule $layer]
  $rule setWidth [$layer getWidth]
  $rule setSpacing [expr {2 * [$layer getSpacing]}]
}
set trunk 0
foreach net $tree_nets {
  set buffers_only 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
    }
  }
  if {$buffers_only} {
    $net setNonDefaultRule $trunk_rule
    incr trunk
  }
}
puts "trunk nets with the double-spacing rule: $trunk"

write_db $build_dir/3_0_cts.odb

# Reports
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew}
report_checks -path_delay min -scenes ff -group_path_count 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
