set reports $results/reports
file mkdir $reports

# Slack as the constraints give it (5% derates, uncertainty, ideal clocks
# before the tree). The router's own aim at sign-off is left off: on a routed
# copy it read -2.48 ns where sign-off read +0.23 ns, within 0.04 ns of this
# plain reading.
report_worst_slack -max -digits 3 > $reports/${stage}_wns.rpt
report_tns -max -digits 3 >> $reports/${stage}_wns.rpt
report_worst_slack -min -digits 3 >> $reports/${stage}_wns.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/${stage}_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {fanout cap slew} -digits 3 > $reports/${stage}_hold.rpt
report_failing_paths -format tsv -slack_max 0.5 -file $reports/${stage}_failing.tsv
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
report_design_area > $reports/${stage}_area.rpt
puts "$stage: wns [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"
