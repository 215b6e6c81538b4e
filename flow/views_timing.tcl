foreach file $::env(VIEW_LIBS) {
  read_liberty $file
}
read_db $::env(FINAL_ODB)

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# The functional constraints are read with RAST_VIEWS set, which drops the
# driving cell on the inputs. The model would otherwise count that cell's
# delay into every input arc, and the integrating design adds its own driver.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

# Loads set after extraction are timed wrongly until the parasitics are read
# again.
read_spef $::env(VIEW_SPEF)

# TIMING MODEL
write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name rast $::env(VIEW_LIB)
