# The router's own check on a box of an ECO1 database, in a session of its
# own (eco1_violations in common.tcl): a second check in a session reads
# the wires as they were at the session's first check.

read_db $::env(ECO1_CHECK_DB)
drt::check_drc -box $::env(ECO1_CHECK_BOX) -output_file $::env(ECO1_CHECK_REPORT) -marker_name eco1
