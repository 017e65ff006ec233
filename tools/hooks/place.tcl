# every register within 100 ps of the clock, with where its time goes, for the RTL owners
report_failing_paths -format tsv -slack_max 100 -file $::build/place_paths.tsv
