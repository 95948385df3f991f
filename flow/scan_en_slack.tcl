# Slack of scan_en at each clock's registers, on the hand-off views, one corner

# The integration notes give the top this table: setup and hold of the
# scan_en budget of the hand-off shift constraints, at the registers of each
# clock, read from lse.v and lse.spef as the top reads them. A path that
# can't be found fails the run rather than print nothing.

set views $::env(VIEWS_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
set tag [string toupper $corner]
foreach vt {LVT RVT SLVT} {
  read_liberty $libs/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $libs/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}
read_liberty $libs/fakeram_256x128.lib
read_verilog $views/lse.v
link_design lse
read_spef $views/lse.spef
read_sdc $views/lse_shift.sdc

set missing 0
foreach clock {core_clk apb_clk} {
  set figures {}
  foreach {check kind} {max setup min hold} {
    set ends [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $check]
    if {![llength $ends]} {
      puts "scan_en $clock $tag: no $kind path found"
      incr missing
      continue
    }
    set end [lindex $ends 0]
    lappend figures [format "%s %.1f ps at %s" $kind [expr {[$end slack] * 1e12}] [get_full_name [$end pin]]]
  }
  puts "scan_en $clock $tag: [join $figures {, }]"
}
if {$missing} { exit 1 }
