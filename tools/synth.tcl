# Tubesnout-CHEST synthesis

set top $env(TOP)
set out_dir $env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $env(SYNTH_THREADS)

# Read the slow corner, LVT before SLVT and the macros last
puts "synth: reading Liberty"
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# Read the technology for wire estimates
foreach lef $env(SYNTH_LEFS) {
    read_lef $lef
}

# Give the clock tree no depth. Port budgets count from the mean clock arrival
# at the registers, so the tree must not shorten output paths or lengthen input paths here.
set_layout_estimate -figures {latency 0}

# Bar flops without a scan twin, because every flop but the reset synchronizers
# goes on a chain. Flops stay in LVT, the first flavour, and scan flops and clock gates are left to the layout.
set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DFF*_ASAP7_75t_SL SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}

# Keep every register as written, with its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
puts "synth: reading [llength $env(RTL_FILES)] RTL files"
set parameters {}
if {$env(LANES) ne ""} {
    lappend parameters -parameter LANES=$env(LANES)
    puts "synth: LANES = $env(LANES)"
}
read_rtl -top $top {*}$parameters {*}$env(RTL_FILES)

# Keep the units apart in the counting run, which writes no stages
set units [expr {$env(SYNTH_UNITS) eq "1"}]
if {$units} {
    set_keep_hierarchy -all -across
}
link_design $top

# Keep the instantiated clock gates, also those whose enable is constant
set clock_gates [get_cells -quiet -hierarchical *u_icg]
puts "synth: keeping [llength $clock_gates] clock gates"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Read the functional constraints, which source the port budget helper
read_sdc -read_dir $env(SDC_HELPER_DIR) $env(SDC_FILE)

# A build of its own may add settings here, from the script that SYNTH_HOOK
# names; the builds of releases 1.2 and 1.3 name none
set synth_options {}
if {[info exists ::env(SYNTH_HOOK)] && $::env(SYNTH_HOOK) ne ""} {
    puts "synth: adding the settings of $::env(SYNTH_HOOK)"
    source $::env(SYNTH_HOOK)
}

# Synthesize at high effort, which met the clock where the default effort missed it by a few ps
puts "synth: synthesizing $top"
if {$units} {
    synthesize -effort high {*}$synth_options
    write_netlist -flat -paths $out_dir/${top}_units.v
    puts "synth: wrote $out_dir/${top}_units.v"
    exit 0
}
synthesize -effort high {*}$synth_options -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
if {[llength [info procs synth_hook_after]]} {
    synth_hook_after $out_dir
}
puts "synth: wrote $out_dir/$top.v"
