# ============================================================================
# pair.tcl : west-east hop of two abutted instances from the models
# ============================================================================

foreach name {VIEWS_LIB PAIR_NETLIST PAIR_SDC PAIR_CORNER} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "check-pair FAIL: $name is not set"
        exit 1
    }
}
set corner $env(PAIR_CORNER)

read_liberty $env(VIEWS_LIB)
read_verilog $env(PAIR_NETLIST)
link_design aru_pair
read_sdc $env(PAIR_SDC)

set hop [get_pins u_east/chain_in_*]
report_checks -through $hop -path_delay max -format full_clock -digits 3
report_checks -through $hop -path_delay min -format full_clock -digits 3

# Every hop bit must be timed both ways, and its worst slack is the result
set status 0
foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -through $hop -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    set timed {}
    set worst ""
    foreach end $ends {
        set pin [get_full_name [$end pin]]
        dict set timed $pin 1
        set slack [expr {[$end slack] * 1e9}]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] $pin]
        }
    }
    if {[dict size $timed] != [llength $hop]} {
        puts "check-pair FAIL $corner: $check timed at [dict size $timed] of [llength $hop] hop pins"
        set status 1
        continue
    }
    lassign $worst slack from to
    set verdict [expr {$slack < 0 ? "FAIL" : "PASS"}]
    puts [format "check-pair %s %s: %s slack %.3f ns, %s to %s, %d hop pins" $verdict $corner $check $slack $from $to [dict size $timed]]
    if {$slack < 0} {
        set status 1
    }
}
exit $status
