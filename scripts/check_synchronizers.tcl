set level $::env(FLOW_LEVEL)
set db_file $::env(CHECK_DB)
set ::env(FLOW_SDC) ""
source flow/common/session.tcl
source flow/common/scan.tcl
source flow/$level/settings.tcl
source scripts/crossing_rules.tcl

read_db $db_file
if {[info exists ::env(CHECK_FIXTURE)] && $::env(CHECK_FIXTURE) ne ""} {
  puts "Bad input: $::env(CHECK_FIXTURE)"
  source $::env(CHECK_FIXTURE)
}

set registers 0
foreach inst [[ord::get_db_block] getInsts] {
  incr registers [is_register $inst]
}
set faults [plain_synchronizers [build_path synth.v] $design]
foreach fault $faults {
  puts "FAIL $fault"
}
if {$registers == 0} {
  puts "SYNCHRONIZER CHECK FAIL: no register in $db_file"
  exit 1
}
if {[llength $faults] > 0} {
  puts "SYNCHRONIZER CHECK FAIL: [llength $faults] of $registers registers sample another domain or a reset outside the wrappers in $db_file"
  exit 1
}
puts "SYNCHRONIZER CHECK PASS: $registers registers in $db_file"
