# Yosys synthesis of lse at the slow corner
yosys -import

set out_dir [file dirname $::env(SYNTH_NETLIST)]
file mkdir $out_dir/lib

# Cell libraries
# The kit ships most of its Liberty gzipped, so each file is unpacked once
# into the build folder for Yosys and ABC.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 \
                    SIMPLE_${vt}_SS_nldm_211120 SEQ_${vt}_SS_nldm_220123] {
    set plain $out_dir/lib/asap7sc7p5t_$name.lib
    if {![file exists $plain]} {
      set packed $lib_dir/asap7sc7p5t_$name.lib
      if {[file exists $packed.gz]} {
        exec gzip -dc $packed.gz > $plain.part
      } else {
        file copy -force $packed $plain.part
      }
      file rename -force $plain.part $plain
    }
    lappend cell_libs $plain
  }
}
set flop_lib [lindex $cell_libs 4]
set sram_lib $lib_dir/fakeram_256x128.lib

foreach lib [concat $cell_libs [list $sram_lib]] {
  read_liberty -lib -overwrite $lib
}

# RTL
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]
set rtl_files [exec python3 -c {import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))} $design_json]
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT)}]

set slang_args [list --top lse --ignore-assertions]
if {$by_unit} {
  lappend slang_args --keep-hierarchy
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top lse

# Generic synthesis
# Adders keep Yosys's own Kogge-Stone carry and reach ABC unmapped, because the
# kit's full-adder map is too slow for the lane multipliers at this clock.
set carry_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
if {$by_unit} {
  synth -top lse -noabc -extra-map $carry_map
} else {
  yosys proc
  yosys flatten

  # Lane control copies
  # Every lane keeps its own operand selects, phase and shift so that no
  # control net fans out to all sixteen lanes. The copies share their D, so
  # they are kept before opt_merge can fold them into one flop.
  foreach copy {near_select_q far_select_q low_select_q high_select_q fresh_q shift_q} {
    setattr -set keep 1 w:*u_lane.$copy %ci1:+\$dff\[Q\] t:\$dff %i
  }
  synth -top lse -flatten -noabc -booth -extra-map $carry_map -run coarse:
}
chformal -remove
delete t:\$print

# Register names
# Every flop is named after the register bit it holds, which keeps the
# netlist comparable with the RTL and lets placement scripts find the lanes.
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

# Flip-flops
# DFFHQNx1 is the only flop that has a scan twin (SDFHx1), so every other
# flop is barred here and the scan swap can replace them one for one.
dfflibmap -liberty $flop_lib -dont_use DFFHQx4* -dont_use DFFHQNx2* -dont_use DFFHQNx3* \
  -dont_use DFFASRHQN* -dont_use DFFL* -dont_use SDF* -dont_use ICG* -dont_use DHL* -dont_use DLL*
opt
setundef -zero

# Logic mapping for delay
set abc_constraints $out_dir/abc.constr
set constraints [open $abc_constraints w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints

set abc_args [list -script $::env(FLOW_HOME)/scripts/abc_speed.script -D 888 -constr $abc_constraints]
foreach lib $cell_libs {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDF* ICG* DHL* DLL* TIE*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# Ties and cleanup
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# Reports and netlist
set stat_args {}
foreach lib [concat $cell_libs [list $sram_lib]] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
if {$by_unit} {
  tee -q -o $out_dir/synth_stat.json stat -json {*}$stat_args
}
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_NETLIST)
