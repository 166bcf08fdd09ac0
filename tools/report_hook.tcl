# Layout tool reports at placement

# List the failing registers, with the share of logic, wire and skew in each
report_failing_paths -format tsv -slack_max 0 -max_count 50 -file $report_dir/failing_paths.tsv
puts "reports: wrote $report_dir/failing_paths.tsv"
