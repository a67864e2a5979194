# Low-power spin: settings added to tools/synth.tcl through SYNTH_HOOK
#
# Infer clock gates on the kit's ICG, in the flavour of the instantiated
# gates, for every bank of registers that share an enable and hold at least
# SYNTH_GATE_MIN_BITS bits. doc/plan.rst derives the bank size and gives the
# reason for each register kept out.

set lp_gate ICGx1_ASAP7_75t_L
unset_dont_use $lp_gate

set lp_min_bits $::env(SYNTH_GATE_MIN_BITS)
set lp_max_bits $::env(SYNTH_GATE_MAX_BITS)
set lp_except $::env(SYNTH_GATE_EXCEPT)
puts "synth: clock gates on $lp_gate for banks of $lp_min_bits to $lp_max_bits bits, except [llength $lp_except] patterns"
set_clock_gating -cells $lp_gate -min_bits $lp_min_bits -max_bits $lp_max_bits -except $lp_except

# Price power against area at the given weight
if {$::env(SYNTH_POWER_WEIGHT) ne "" && $::env(SYNTH_POWER_WEIGHT) > 0} {
    lappend synth_options -power $::env(SYNTH_POWER_WEIGHT)
    puts "synth: power weighed at $::env(SYNTH_POWER_WEIGHT)"
}

# Write the equivalence hints of the gates beside the stages
proc synth_hook_after {out_dir} {
    report_results -power > $out_dir/power.txt
    write_hints $out_dir/hints
    puts "synth: wrote the equivalence hints in $out_dir/hints"
}
