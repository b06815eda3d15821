# eqt read-back comparison on doctored figures

set cases_dir $::env(READBACK_CASES)
set work $::env(READBACK_WORK)
set compare [file join [file dirname [info script]] readback_compare.tcl]
set block [file join $cases_dir block.slow.func.ports]
set passed 0
set failed 0

# Run the comparison on each case's top figures against the one block file
set cases [lsort [glob -nocomplain -directory $cases_dir *.ports]]
set cases [lsearch -all -inline -not -exact $cases $block]
if {![file exists $block] || [llength $cases] < 2} {
    puts "\[selftest\] FAIL no block figures or fewer than two cases in $cases_dir"
    exit 1
}
foreach case $cases {
    set name [file rootname [file tail $case]]
    set in [open $case]
    set text [read $in]
    close $in
    if {![regexp -line {^# expect: (.+)$} $text -> expect]} {
        puts "\[selftest\] FAIL $name: no '# expect:' line"
        incr failed
        continue
    }

    set dir [file join $work $name]
    file delete -force $dir
    file mkdir $dir
    file copy $block [file join $dir block.slow.func.ports]
    file copy $case [file join $dir top.slow.func.ports]
    set ::env(READBACK_DIR) $dir
    set ::env(READBACK_CORNERS) slow
    set ::env(READBACK_MODES) func
    set status [catch {exec tclsh $compare > [file join $dir compare.log] 2>@1}]
    set in [open [file join $dir compare.log]]
    set log [read $in]
    close $in

    # The control must pass, and every other case must fail on the finding it names
    if {$expect eq "PASS"} {
        if {$status} {
            puts "\[selftest\] FAIL $name: the comparison rejects good figures, see $dir/compare.log"
            incr failed
        } else {
            puts "\[selftest\] $name: passed as expected"
            incr passed
        }
    } elseif {!$status} {
        puts "\[selftest\] FAIL $name: the comparison passed, see $dir/compare.log"
        incr failed
    } elseif {[regexp -line -- "^.*$expect.*$" $log line]} {
        puts "\[selftest\] $name: failed as expected:[string trimright $line]"
        incr passed
    } else {
        puts "\[selftest\] FAIL $name: the comparison failed, but not with '$expect', see $dir/compare.log"
        incr failed
    }
}
puts "\[selftest\] $passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
