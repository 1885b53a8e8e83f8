foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# EXTRACTION
# Cuts keep the technology LEF's resistance, as sign-off's extraction does. The rules are
# nominal, and the corners' spread is applied to the capacitance afterwards.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
