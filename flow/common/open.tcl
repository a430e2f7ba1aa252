# The flow's variables come from the synthesis run, so every stage sees the
# same platform, libraries and cell lists.
source $::env(ORFS_VARS)

proc open_stage_db {} {
  read_db $::env(INPUT_DB)
}

proc read_slow_libraries {} {
  source $::env(PLATFORM_TCL)
  foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
  }
}

proc write_stage_db {} {
  file mkdir [file dirname $::env(OUTPUT_DB)]
  write_db $::env(OUTPUT_DB)
}
