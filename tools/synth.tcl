# Tile synthesis

set top $::env(DESIGN_NAME)
set out $::env(SYNTH_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the slow corner of every Vt flavour. The first file sets the units.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

# Read the file list, one path a line, relative to the project root
set sources {}
set list_file [open $::env(RTL_FILELIST)]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    lappend sources $line
}
close $list_file
read_rtl -top $top {*}$sources

# Keep every register of the RTL under its own name and polarity, so that
# sign-off's RTL check and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the instantiated clock gates, the always-enabled ones too
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)
set_dont_touch [get_cells -hierarchical *u_icg]

# Keep the reset synchronizers' bypass cells as instantiated
set bypass_cells [get_cells -quiet -hierarchical {*u_bypass *u_test_mode_inv}]
if {[llength $bypass_cells] > 0} {
    set_dont_touch $bypass_cells
}

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cells.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_checks -path_count 20 -format end > $out/synth_paths.txt
write_netlist -flat $out/$top.v
