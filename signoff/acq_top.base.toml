# The top's base design: the released RTL with the locked bench, and the exceptions that hold
# for it alone. The configurations of the release (signoff/acq_top.toml) and of the stage's
# trials (signoff/acq_top_eco.toml) include it; a released change names its own design.
design = "designs/acq_top.json"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the base slave never answers with an error, so HRESP is always OKAY (0); release 1.4's change drives it"
