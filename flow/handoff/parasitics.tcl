# Hand-off parasitics at one corner

source flow/handoff/kit.tcl
set corner $::env(HANDOFF_CORNER)
read_handoff_lef
read_db $::env(HANDOFF_DB)

# Extract the final wires with the corner's model of the kit's rules
# The kit's rules hold a single model, so every corner takes model 0 and
# the three files carry the same values.
set model [dict get {slow 0 typical 0 fast 0} $corner]
define_process_corner -ext_model_index $model $corner
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "handoff: $::env(HANDOFF_SPEF), model $model of the rules, from $::env(HANDOFF_DB)"
