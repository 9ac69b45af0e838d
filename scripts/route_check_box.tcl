# One box of scripts/route_recheck.tcl in a session of its own, since the checker kept its memory from
# box to box (22 GB after two columns of the partition).
read_db $::env(CHECK_BOX_ODB)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_BOX_REPORT) -marker_name recheck
