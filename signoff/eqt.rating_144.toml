# Sign-off modes and power budget of eqt at the 144 MHz rating

# The functional mode first, as the main mode
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[mode]]
name = "scan_capture"
sdc = ["constraints/scan_capture.sdc"]

# The specification's power budget (Power): the workload run at the typical corner
[[goal]]
figure = "power_mw"
max = 90.0
