include = ["signoff/acq_tile.limits.toml", "signoff/acq_tile.design.toml"]

[files]
synth = "build/acq_tile/synth/acq_tile.v"
def = "build/acq_tile/flow/results/ihp-sg13g2/acq_tile/base/6_final.def"
gds = "build/acq_tile/flow/results/ihp-sg13g2/acq_tile/base/6_final.gds"
