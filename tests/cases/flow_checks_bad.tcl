# Runs the flow's stage checks on a small netlist with known faults and
# expects each to fail. Run from the project root:
#   openroad -no_splash -exit tests/cases/flow_checks_bad.tcl
source flow/settings.tcl
source flow/checks.tcl
foreach lib [corner_libs slow $vt_primary] { read_liberty $lib }
read_lef $tech_lef
foreach lef [cell_lefs $vt_primary] { read_lef $lef }
read_verilog tests/cases/bad_floorplan.v
link_design ipse

proc expect {name pattern} {
  global check_failures
  if {[lsearch -glob $check_failures $pattern] < 0} { error "$name was not reported" }
  puts "rejected as expected: $name"
  set check_failures {}
}

# A misspelt port in the SDC
read_constraints tests/cases/unmatched.sdc
expect "constraint that matches nothing" "*rx_vaild*matches nothing"

# Ports left without input or output delays
check_constrained
expect "unconstrained endpoints" "*no output delay"

# Supply pins never connected
check_supplies
expect "unconnected supply pins" "*supply pins are not connected*"
