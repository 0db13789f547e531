# Legal placement of a routed database, standing in for sign-off's own check
read_db $::env(CHECK_DB)
puts "rows [llength [[ord::get_db_block] getRows]], instances [llength [[ord::get_db_block] getInsts]]"
if {[catch {check_placement -verbose} why]} {
  puts "check_legal: FAIL $why"
  exit 1
}
puts "check_legal: PASS"
