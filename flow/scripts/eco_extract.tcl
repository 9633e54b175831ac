# Parasitics at the sign-off corners
#
# extract_parasitics drops the router's patches from the database, so this
# session never writes it.

read_db $::env(ECO_ODB)

# The kit's cut resistances in ohms, which the technology LEF lacks
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

file mkdir $::env(ECO_SPEF_DIR)
foreach corner $::env(ECO_CORNERS) rules $::env(ECO_RC_RULES) {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $::env(ECO_SPEF_DIR)/$corner.spef
}
