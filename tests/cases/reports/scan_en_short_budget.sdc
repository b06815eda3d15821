# Shift constraints, checked against a 2 ns budget for scan_en
# check: scan_en_report
# edit: no
# env: CHECK_SCAN_EN_LIMIT=2.0
# expect: scan_en_delay

source constraints/scan_shift.sdc
