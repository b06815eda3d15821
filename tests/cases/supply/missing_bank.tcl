# Bank of pair 0 taken out of the bank band
# expect: found 7 RM_IHPSG13_2P_256x32_c2_bm_bist macros, not pairs of them

source flow/eqt/setup.tcl
source flow/lib/common.tcl
read_db $::env(CASE_INPUT)

# Remove the first bank by name
set bank [lindex [macro_instances $::bank_master] 0]
step "removing [$bank getName]"
odb::dbInst_destroy $bank
write_db $::env(CASE_OUTPUT)
