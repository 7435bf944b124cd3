# slow corner libraries of every threshold in use, then the macros
foreach vt $::env(VTS) {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $::env(PLATFORM_LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
  }
}
foreach macro $::env(MACRO_NAMES) {
  read_liberty $::env(PLATFORM_LIB_DIR)/$macro.lib
}
