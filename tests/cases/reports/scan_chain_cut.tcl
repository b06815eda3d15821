# Chain 5 cut off its scan output
# check: scan_chain_report
# edit: yes
# expect: scan_chain_end 5

set ::check_name case
source scripts/layout_checks.tcl
read_layout $::env(CASE_INPUT)
set block [ord::get_db_block]

# Leave scan_out[5] open
set port [$block findBTerm "scan_out\[5\]"]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { stop "scan_out\[5\] is missing or open" }
$port disconnect
note "scan_out\[5\] disconnected"
write_def $::env(CASE_OUTPUT)
