# Final views of lse

set flow_dir [file dirname [file normalize [info script]]]
set build_dir $::env(BUILD_DIR)
source $flow_dir/libraries.tcl
read_db $build_dir/5_vt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_thread_count $::env(THREADS)

# Database and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Extracted parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -scenes ss -group_path_count 3 -fields {fanout capacitance slew}
report_checks -path_delay min -scenes ff -group_path_count 3
report_clock_skew -scenes ss
report_clock_skew -scenes ff
report_design_area

# Layout
# The kit's layer map finds its LEFs relative to the DEF, so a run-time copy
# names them by absolute path. A relative path that misses loses every
# signal via, with nothing but a warning.
set lef_dir $platform/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {L R SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
lappend lef_files $lef_dir/fakeram_256x128.lef
set source [open $platform/KLayout/asap7.lyt]
set layer_map [read $source]
close $source
set lef_entries [join [lmap lef $lef_files {string cat "<lef-files>" $lef "</lef-files>"}] ""]
regsub {<lef-files>[^<]*</lef-files>} $layer_map $lef_entries layer_map
set target [open $build_dir/asap7.lyt w]
puts -nonewline $target $layer_map
close $target

set gds_files [lmap vt {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ ${vt} _220121a.gds}]
exec klayout -zz -r $flow_dir/stream.py -rd tech=$build_dir/asap7.lyt -rd design=$build_dir/6_final.def \
  -rd top=lse -rd cells=[join $gds_files ,] -rd output=$build_dir/6_final.gds >@ stdout 2>@ stderr
exec klayout -zz -r $flow_dir/final_picture.py -rd layout=$build_dir/6_final.gds \
  -rd properties=$platform/KLayout/asap7.lyp -rd output=$build_dir/final.png >@ stdout 2>@ stderr
