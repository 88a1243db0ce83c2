source flow/settings.tcl
set work [file normalize [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}]/clock_skew_bad]
file mkdir $work

# SMALL DATABASE
# The aclk tree is a chain of twelve buffers, so axi_clk runs far behind clk,
# and u_tied has its clock pin on a tie cell.
read_lef $tech_lef
foreach lef [cell_lefs $vt_all] { read_lef $lef }
read_verilog tests/cases/clock_skew_bad.v
link_design ipse
initialize_floorplan -die_area {0 0 60 60} -core_area {2.16 2.16 57.84 57.84} -site $site
source $platform_dir/openRoad/make_tracks.tcl
place_macro -macro_name u_macro -location {4.32 10.8} -orientation R0 -exact
set block [ord::get_db_block]
[$block findInst u_macro] setPlacementStatus FIRM
set x 20.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  $inst setLocation [expr {round($x * 1000)}] 30240
  $inst setPlacementStatus PLACED
  set x [expr {$x + 1.5}]
}
detailed_placement
place_pins -hor_layers M4 -ver_layers M5
write_db $work/bad.odb

# The same constraints without axi_clk
set sdc [open tests/cases/clock_skew_bad.sdc]
set one_clock [open $work/one_clock.sdc w]
foreach line [split [read $sdc] \n] {
  if {![string match *axi_clk* $line]} { puts $one_clock $line }
}
close $sdc
close $one_clock

# CHECKS
proc expect_failure {name expected settings} {
  global work
  set report $work/$name.rpt
  set code [catch {exec env BUILD_DIR=$work/build CLOCK_DB=$work/bad.odb CLOCK_REPORT=$report {*}$settings \
    openroad -no_splash -exit scripts/clock_skew.tcl 2>@1} output]
  puts $output
  if {!$code || [lindex $::errorCode 0] ne "CHILDSTATUS"} { error "clock_skew passed the $name case" }
  if {[string first "CLOCK SKEW PASS" $output] >= 0} { error "clock_skew printed a pass in the $name case" }
  foreach message $expected {
    if {[string first $message $output] < 0} { error "clock_skew did not report '$message' in the $name case" }
  }
  puts "clock_skew rejected the $name case as expected"
}

expect_failure late_aclk {"1 sinks without a single clock" "mean register arrivals differ" "CLOCK SKEW FAIL"} \
  [list CLOCK_SDC=tests/cases/clock_skew_bad.sdc]
expect_failure missing_clock {"clock axi_clk is not defined" "CLOCK SKEW FAIL"} \
  [list CLOCK_SDC=$work/one_clock.sdc]
expect_failure one_spef {"give CLOCK_SPEF_SLOW and CLOCK_SPEF_FAST together"} \
  [list CLOCK_SDC=tests/cases/clock_skew_bad.sdc CLOCK_SPEF_SLOW=$work/none.spef]
