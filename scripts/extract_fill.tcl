# EXTRACTION AFTER AN EDIT
# The top's stages after its fix stage time the block as it stands: after a stage's changed nets are
# routed and spliced into 6_1_fill.odb, its wires are extracted again into 6_final.spef for the next
# stage, in a session of its own (read_spef -corner crashed in the session that had extracted; see
# scripts/fix_stage.tcl).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap
puts "Extraction: [llength [[ord::get_db_block] getNets]] nets written to 6_final.spef"
