# ----------------------------------------------------------------------------
# report.tcl
# Timing and area reports of a stage
# ----------------------------------------------------------------------------

set report $::env(STAGE_DIR)/timing.rpt

# Worst paths over every group, then a list of the worst endpoints
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -sort_by_slack -group_path_count 50 -format end -digits 1 >> $report
report_checks -path_delay min -sort_by_slack -group_path_count 10 -format end -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_design_area >> $report

set summary [open $::env(STAGE_DIR)/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f"  [worst_slack -min]]
close $summary
