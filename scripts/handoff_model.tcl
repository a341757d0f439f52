# Liberty model of the final database at one corner

read_db $::env(HANDOFF_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# The SPEF goes in after the SDC, whose set_load would otherwise be timed
# on the wrong load until the SPEF is read again.
read_sdc $::env(HANDOFF_MODEL_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_LIB)
