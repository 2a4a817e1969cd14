# Parasitics of the final layout at one corner, extracted as sign-off extracts them
# Environment: TECH_LEF, CELL_LEF, MACRO_LEFS, DEF, RULES, VIA_RESISTANCE, OUT
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The technology LEF gives the cuts no resistance, so each gets the kit's value per cut.
dict for {layer ohms} $::env(VIA_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $::env(OUT)
