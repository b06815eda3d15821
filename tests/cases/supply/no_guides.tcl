# Global routing guides cleared from every net
# expect: no net of

source flow/eqt/setup.tcl
source flow/lib/common.tcl
read_db $::env(CASE_INPUT)

# Clear the guides
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[llength [$net getGuides]]} {
        $net clearGuides
        incr cleared
    }
}
step "cleared the guides of $cleared nets"
write_db $::env(CASE_OUTPUT)
