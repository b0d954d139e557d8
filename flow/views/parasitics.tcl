# Extracted parasitics of one corner

read_db $::env(VIEWS_DB)

# Extract with the kit's rules, in the model of this corner
set corner $::env(VIEWS_CORNER)
define_process_corner -ext_model_index $::env(VIEWS_RC_MODEL) $corner
extract_parasitics -ext_model_file $::env(VIEWS_RC_RULES)
write_spef $::env(VIEWS_SPEF)
puts "views: $corner parasitics extracted with model $::env(VIEWS_RC_MODEL) of $::env(VIEWS_RC_RULES)"
