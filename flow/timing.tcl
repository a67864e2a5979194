# Timing in both modes

# Fail on anything that either mode leaves untimed
# After the tree the timer also lists input ports that drive nothing as
# unconstrained endpoints. Those are counted and let pass, all else fails.
set block [ord::get_db_block]
foreach mode_name {func shift} {
    set_mode $mode_name
    set setup_report [file join $out_dir check_setup_$mode_name.rpt]
    check_setup -verbose > $setup_report
    set handle [open $setup_report]
    set lines [split [string trim [read $handle]] \n]
    close $handle
    set open_inputs 0
    set gaps {}
    foreach line $lines {
        set name [string trim $line]
        if {$name eq "" || [regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
            continue
        }
        set bterm [$block findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [llength [[$bterm getNet] getITerms]] == 0} {
            incr open_inputs
        } else {
            lappend gaps $name
        }
    }
    if {[llength $gaps]} {
        error "timing: check_setup found [llength $gaps] gaps in the $mode_name constraints, see $setup_report"
    }
    puts "timing: check_setup is clean in mode $mode_name but for $open_inputs input ports that drive nothing"
}
set_mode func

# Report setup and hold of each mode at each corner
set timing_summary [file join $out_dir timing.rpt]
set summary [open $timing_summary w]
puts $summary "mode\tcorner\tsetup_wns_ps\tsetup_tns_ps\thold_wns_ps\thold_tns_ps"
foreach {mode_name scene} {func ss func ff shift shift_ss shift shift_ff} {
    set setup_wns [worst_slack -max -corner $scene]
    set setup_tns [total_negative_slack -max -corner $scene]
    set hold_wns [worst_slack -min -corner $scene]
    set hold_tns [total_negative_slack -min -corner $scene]
    puts $summary [format "%s\t%s\t%.1f\t%.1f\t%.1f\t%.1f" $mode_name $scene $setup_wns $setup_tns $hold_wns $hold_tns]
    puts [format "timing: %-5s at %-8s setup WNS %7.1f ps TNS %9.1f ps, hold WNS %7.1f ps TNS %9.1f ps" \
        $mode_name $scene $setup_wns $setup_tns $hold_wns $hold_tns]

    set paths [file join $out_dir timing_$scene.rpt]
    report_checks -path_delay max -corner $scene -group_path_count $timing_report_paths -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $paths
    report_checks -path_delay min -corner $scene -group_path_count $timing_report_paths -sort_by_slack \
        -fields {slew cap fanout} -digits 1 >> $paths
    report_checks -path_delay max -corner $scene -group_path_count 50 -format end -sort_by_slack >> $paths
    report_checks -path_delay min -corner $scene -group_path_count 50 -format end -sort_by_slack >> $paths
}
close $summary
puts "timing: summary in $timing_summary, paths in [file join $out_dir timing_*.rpt]"

# Report the slew and load limits, one kind at a time and with the scan enable free
# The timer prints nothing when the kinds are asked for together.
set limits_report [file join $out_dir limits.rpt]
set handle [open $limits_report w]
set violations 0
hold_scan_enable 0
foreach kind {-max_slew -max_capacitance} {
    with_output_to_variable text [list report_check_types $kind -violators]
    puts $handle $text
    incr violations [regexp -all {\(VIOLATED\)} $text]
}
hold_scan_enable 1
close $handle
puts "timing: $violations pins over their slew or load limits, listed in $limits_report"
