foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DB)
source $::env(RC)
estimate_parasitics -placement -spef_file $::env(SPEF)
