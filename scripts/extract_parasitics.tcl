# Parasitic extraction of a routed layout

set flow_dir [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_dir settings.tcl]
set_thread_count $::env(CHECK_THREADS)
set database $::env(EXTRACT_DB)
set spef $::env(EXTRACT_SPEF)
if {![file isfile $database]} {
    error "extract: FAIL, no database $database"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEF) $::env(MACRO_LEF)] {
    read_lef $lef
}
# Read one corner's Liberty, which sets the units of the resistances below
foreach lib [concat $::env(LIB_SS) $::env(MACRO_LIB)] {
    read_liberty $lib
}
if {[file extension $database] eq ".def"} {
    read_def $database
} else {
    read_db $database
}

# Take the kit's layer and via resistances ahead of its extraction rules, as
# sign-off extracts. The layout tool's own extraction read release 1.3's clock
# tree 2.3 to 11.8 ps faster than sign-off, so this runs in OpenROAD.
source $::env(KIT_RC)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(KIT_RCX)
write_spef $spef
puts "extract: wrote $spef from $database"
