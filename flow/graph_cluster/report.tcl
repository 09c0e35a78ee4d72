# Cluster reports

# Print the worst setup slack of each clock against the placement target
proc cluster_report_clocks {stage} {
    set channel [open $::env(BUILD_DIR)/reports/${stage}_clocks.txt w]
    foreach clock [list $::env(CLOCK_PORT) $::env(RING_CLOCK_PORT)] {
        set paths [find_timing_paths -path_group $clock -group_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        set endpoint [get_full_name [get_property $path endpoint]]
        set verdict [expr {$slack >= $::env(SETUP_WNS_TARGET) ? "meets" : "misses"}]
        puts $channel [format "%s %.1f %s" $clock $slack $endpoint]
        flow_progress [format "%s: %s worst setup %.1f ps at %s, %s the target of %s ps" \
            $stage $clock $slack $endpoint $verdict $::env(SETUP_WNS_TARGET)]
    }
    close $channel
}
