# History macro taken out of the north band
# expect: density report: found 0 RM_IHPSG13_2P_256x16_c2_bm_bist macros

source flow/eqt/setup.tcl
source flow/lib/common.tcl
read_db $::env(CASE_INPUT)

# Remove the history macro
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::history_master} {
        step "removing [$inst getName]"
        odb::dbInst_destroy $inst
    }
}
write_db $::env(CASE_OUTPUT)
