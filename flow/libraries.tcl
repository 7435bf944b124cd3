# slow corner libraries of every threshold in use, then the macros
# stages from the clock tree on load the fast corner too, from the same releases as the slow one; the macros
# have one typical view, which stands in both
set corners [expr {[info exists ::env(STAGE_CORNERS)] ? $::env(STAGE_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt $::env(VTS) {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set slow [lindex [lsort [glob $::env(PLATFORM_LIB_DIR)/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] end]
      read_liberty {*}$scene [string map [list _SS_ _${corner}_] $slow]
    }
  }
  foreach macro $::env(MACRO_NAMES) {
    read_liberty {*}$scene $::env(PLATFORM_LIB_DIR)/$macro.lib
  }
}
