include = ["signoff/acq_top.limits.toml", "signoff/acq_top.design.toml", "signoff/acq_top.base.toml"]

[files]
synth = "build/acq_top/synth/acq_top.v"
def = "build/acq_top/flow/results/ihp-sg13g2/acq_top/base/6_final.def"
gds = "build/acq_top/flow/results/ihp-sg13g2/acq_top/base/6_final.gds"

# FAULTS OF THE BUS ERRORS
# Each patches the slave in sign-off's copy of the project and must fail the bench.
[[fault]]
name = "bus_error_hresp_low"
build = "patch -p1 --no-backup-if-mismatch -i tests/faults/bus_error_hresp_low.patch"
fails = "bench"

[[fault]]
name = "bus_error_ready_first"
build = "patch -p1 --no-backup-if-mismatch -i tests/faults/bus_error_ready_first.patch"
fails = "bench"

[[fault]]
name = "bus_error_size_inverted"
build = "patch -p1 --no-backup-if-mismatch -i tests/faults/bus_error_size_inverted.patch"
fails = "bench"

[[fault]]
name = "bus_error_second_reset"
build = "patch -p1 --no-backup-if-mismatch -i tests/faults/bus_error_second_reset.patch"
fails = "bench"

[[fault]]
name = "bus_error_status_writable"
build = "patch -p1 --no-backup-if-mismatch -i tests/faults/bus_error_status_writable.patch"
fails = "bench"
