# Procedures of the threshold swap sessions

namespace eval vt {}

# Outline, pins and routing obstructions of a master; implant layers left out
proc vt::footprint {master} {
  set out [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend out [list [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
    lappend out [list obs [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $out
}

# The SLVT twin of a master, or NULL where there is none or its footprint
# differs. Clock gates are never swapped, since their delay is clock arrival.
proc vt::twin {master} {
  set name [$master getName]
  if {[string match ICG* $name] || [$master isBlock]} { return NULL }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base]} { return NULL }
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$twin eq "NULL"} { return NULL }
  if {[vt::footprint $master] ne [vt::footprint $twin]} {
    puts "vt footprint differs: $name ${base}SL"
    return NULL
  }
  return $twin
}

# Instances on the worst path to each endpoint with less than margin ps of
# setup slack, clock network left out
proc vt::setup_candidates {margin} {
  set found [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set sta_inst [$pin instance]
      set inst [sta::sta_to_db_inst $sta_inst]
      if {[string match clock_* [$inst getName]]} continue
      dict set found [$inst getName] [list $inst $sta_inst]
    }
  }
  return [list [llength $ends] [dict values $found]]
}

# Swap passes until no path below the margin has a cell left to swap. A swap
# that takes worst hold below the floor, in any loaded corner, is undone and
# that cell is not tried again.
proc vt::swap_setup {margin hold_floor max_passes} {
  set swaps {}
  set refused [dict create]
  for {set pass 1} {$pass <= $max_passes} {incr pass} {
    lassign [vt::setup_candidates $margin] ends insts
    set count 0
    foreach pair $insts {
      lassign $pair inst sta_inst
      set name [$inst getName]
      if {[dict exists $refused $name]} continue
      set master [$inst getMaster]
      set twin [vt::twin $master]
      if {$twin eq "NULL"} continue
      replace_cell $sta_inst [$twin getName]
      if {[eco::ps [sta::worst_slack_cmd min]] < $hold_floor} {
        replace_cell $sta_inst [$master getName]
        dict set refused $name 1
        puts "vt swap undone for hold: $name [$master getName]"
        continue
      }
      lappend swaps [list $name [$master getName] [$twin getName]]
      incr count
    }
    puts [format "vt pass %d: %d endpoints under %.1f ps, %d cells swapped; setup %.2f ps, hold %.2f ps" \
      $pass $ends $margin $count [eco::ps [sta::worst_slack_cmd max]] [eco::ps [sta::worst_slack_cmd min]]]
    if {!$count} break
  }
  puts "vt cells swapped: [llength $swaps], refused for hold: [dict size $refused]"
  return $swaps
}

proc vt::write_swaps {swaps file} {
  set out [open $file w]
  foreach swap $swaps { puts $out $swap }
  close $out
}

proc vt::read_swaps {file} {
  set in [open $file]
  set swaps [split [string trim [read $in]] "\n"]
  close $in
  return [lsearch -all -inline -not $swaps {}]
}

# A swap must leave every wire as it was: the two extractions may differ
# only in their date line and in the master that a connection names.
proc vt::same_wires {before after} {
  set strip {grep -v '^.DATE' %s | sed -E 's/ [*]D \S+$//'}
  set command "cmp -s <([format $strip $before]) <([format $strip $after])"
  if {[catch {exec bash -c $command}]} {
    error "vt: extraction of the swapped database differs from the ECO stage's in more than masters"
  }
  puts "vt wires unchanged: extraction identical to the ECO stage's apart from its date and the masters named"
}
