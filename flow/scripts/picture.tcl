# The router's database is passed as DEF, because the viewer can't read it.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)
save_image -width $::env(WIDTH) $::env(IMAGE)
