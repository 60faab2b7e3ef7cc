# Failing paths of a layout at a speed grade's constraints, as JSON for
# grade_paths.py: every endpoint whose worst path misses by more than
# GRADE_SLACK_MAX (ps), setup at SS or hold at FF, one path an endpoint.
# The layout and constraints are loaded as the project's flat timing check
# loads them (check_load.tcl), so a tile alone, the top alone and the flat
# block all serve.
source [file join [file dirname [info script]] check_load.tcl]

set out [check_env GRADE_PATHS_OUT]
# in ps, the unit of the constraints
set slack_max [check_env GRADE_SLACK_MAX 0.0]
set count [check_env GRADE_PATH_COUNT 20000]
set delay [expr {$check_corner eq "ff" ? "min" : "max"}]

report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
  -slack_max $slack_max -format json > $out
puts "grade paths: $delay paths with slack under $slack_max ps written to $out"
