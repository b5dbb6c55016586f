# the slow corner for setup and the fast one for hold, in one session
proc load_corners {stage {lefs {}}} {
  read_db $::results/$stage.odb
  foreach lef $lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}
