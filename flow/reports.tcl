# Timing reports

# Fail on anything that the constraints leave untimed
set setup_report [file join $out_dir check_setup_$mode.rpt]
check_setup -verbose > $setup_report
if {[file size $setup_report] > 0} {
    set handle [open $setup_report]
    puts [read $handle]
    close $handle
    error "reports: check_setup found gaps in the $mode constraints, see $setup_report"
}
puts "reports: check_setup is clean in mode $mode"

# Report setup at the slow corner and hold at the fast one, with ideal clocks
estimate_parasitics -placement
set setup_wns [worst_slack -max -corner ss]
set setup_tns [total_negative_slack -max -corner ss]
set hold_wns [worst_slack -min -corner ff]
set timing_report [file join $out_dir timing_$mode.rpt]
report_worst_slack -max -digits 1 > $timing_report
report_tns -max -digits 1 >> $timing_report
report_worst_slack -min -digits 1 >> $timing_report
report_checks -path_delay max -corner ss -group_path_count $timing_report_paths -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -path_delay min -corner ff -group_path_count $timing_report_paths -sort_by_slack -digits 1 >> $timing_report
report_checks -path_delay max -corner ss -group_path_count 50 -format end -sort_by_slack >> $timing_report
puts [format "reports: mode %s, setup WNS %.1f ps and TNS %.1f ps at ss, hold WNS %.1f ps at ff, ideal clocks" \
    $mode $setup_wns $setup_tns $hold_wns]
puts "reports: paths in $timing_report"
