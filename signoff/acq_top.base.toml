# The top's base design: the released RTL with the locked bench. The configurations of the
# release (signoff/acq_top.toml) and of the stage's trials (signoff/acq_top_eco.toml) include it.
design = "designs/acq_top.json"
