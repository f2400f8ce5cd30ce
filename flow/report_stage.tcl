# ----------------------------------------------------------------------
# report_stage.tcl    Timing and congestion of a stage's database
# ----------------------------------------------------------------------

source $::env(TRU_VARS)
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TRU_STAGE).odb $::env(TRU_STAGE).sdc
estimate_parasitics -placement

# ======================================================================
# Slack by clock
# ======================================================================

puts "\n==== Setup at SS, worst endpoint of each path group"
report_checks -path_delay max -corner SS -group_path_count 1 -format end
puts "\n==== Hold at SS, worst endpoint of each path group"
report_checks -path_delay min -corner SS -group_path_count 1 -format end
puts "\n==== Hold at FF, worst endpoint of each path group"
report_checks -path_delay min -corner FF -group_path_count 1 -format end

puts "\n==== Totals"
report_tns
report_wns

# ======================================================================
# Worst paths
# ======================================================================

foreach group {clk_core clk_axi lane_clk0 lane_clk1 lane_clk2 lane_clk3} {
    puts "\n==== Worst setup paths of $group at SS"
    report_checks -path_delay max -corner SS -path_group $group -group_path_count 3 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -fields {fanout cap slew} -digits 1
}

# ======================================================================
# Congestion
# ======================================================================

# A global route of this session only; the database is not written
puts "\n==== Global route congestion"
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/$::env(TRU_STAGE)_congestion.rpt
