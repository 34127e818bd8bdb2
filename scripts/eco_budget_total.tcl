# ECO BUDGET
# The ECO may add or resize at most 2% of the instances.
set budget_share 0.02

# An endpoint or net that misses in several modes or corners counts once.
set endpoints [dict create]
set nets [dict create]
set counts {}
foreach path $argv {
    set list [open $path]
    foreach line [split [read $list] "\n"] {
        switch -- [lindex $line 0] {
            instances { lappend counts [lindex $line 1] }
            hold { dict set endpoints [lindex $line 2] 1 }
            net { dict set nets [lindex $line 1] 1 }
        }
    }
    close $list
}
if {[llength $argv] == 0 || [llength [lsort -unique $counts]] != 1} {
    puts "FAIL eco-budget: the lists [join $argv {, }] give instance counts {$counts}"
    exit 1
}

set instances [lindex $counts 0]
set allowed [expr {int(floor($budget_share * $instances))}]
set needed [expr {[dict size $endpoints] + [dict size $nets]}]
set ok [expr {$needed <= $allowed}]
puts [format "%-4s %-12s %d cells needed of %d allowed (%.0f%% of %d instances): %d hold endpoints, %d nets" \
    [expr {$ok ? "pass" : "FAIL"}] eco-budget $needed $allowed [expr {$budget_share * 100}] $instances \
    [dict size $endpoints] [dict size $nets]]
exit [expr {!$ok}]
