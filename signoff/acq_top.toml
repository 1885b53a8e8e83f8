include = ["signoff/acq_top.limits.toml", "signoff/acq_top.design.toml", "signoff/acq_top.base.toml"]

[files]
synth = "build/acq_top/synth/acq_top.v"
def = "build/acq_top/flow/results/ihp-sg13g2/acq_top/base/6_final.def"
gds = "build/acq_top/flow/results/ihp-sg13g2/acq_top/base/6_final.gds"
