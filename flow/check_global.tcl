source flow/setup.tcl
read_db $::env(CHECK_DB)

# the database as written, so supplies are not connected again first
read_constraints
check_supplies
check_endpoints
utl::info FLW 34 "[file tail $::env(CHECK_DB)]: constraints, supplies and endpoints clean"
