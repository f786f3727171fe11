read_db $::env(FINAL_RESULTS)/6_final.odb
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The kit's rules hold one model, so the slow and the fast corner get the same extraction.
foreach corner { slow fast } {
  write_spef $::env(VIEWS_DIR)/dakara_sq_$corner.spef
}
