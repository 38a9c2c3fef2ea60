# ----------------------------------------------------------------------------
# scan_shift.tcl
# Netlist of a database for the scan simulation
# ----------------------------------------------------------------------------
# Run with: CHECK_DESIGN=X.odb CHECK_NETLIST=X.v openroad -no_init -exit
# scripts/scan_shift.tcl

foreach name {CHECK_DESIGN CHECK_NETLIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL  scan  $name is not set"
    exit 1
  }
}
if {![file exists $::env(CHECK_DESIGN)]} {
  puts "FAIL  scan  no database $::env(CHECK_DESIGN)"
  exit 1
}

if {[catch {
  read_db $::env(CHECK_DESIGN)
  write_verilog $::env(CHECK_NETLIST).partial
  file rename -force $::env(CHECK_NETLIST).partial $::env(CHECK_NETLIST)
} message]} {
  puts "FAIL  scan  $message"
  exit 1
}
