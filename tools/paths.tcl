# the worst late paths of the placed block, by register, with where their time goes
source flow/catalpa/setup.tcl
read_stage place
estimate_parasitics -placement
report_failing_paths -format tsv -slack_max 100 -max_count 10 -file $reports/place_paths.tsv
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout} -digits 1 > $reports/place_paths.txt
