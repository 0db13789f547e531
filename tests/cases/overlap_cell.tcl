# Bad input for the legal-placement check: the routed slice with one cell moved onto another
read_db $::env(GOOD_DB)
set cells [lsearch -all -inline -not [lmap inst [[ord::get_db_block] getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : ""}}] ""]
set fixed [lindex $cells 100]
set moved [lindex $cells 200]
$moved setLocation {*}[$fixed getLocation]
write_db $::env(BAD_DB)
