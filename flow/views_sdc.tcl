foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(FINAL_ODB)

# CONSTRAINTS
# The mode's constraints are read on the finished tree and written out again
# with the port delays resolved, so that the result stands without the
# project's helper scripts.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_MODE_SDC)
