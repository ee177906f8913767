include = ["signoff/ktx.limits.toml", "signoff/ktx_design.toml"]
design = "design_mended.json"

# the product grade's RTL with a copy of the locked bench whose update run is mended
# (tests/cases/update_run_mended.patch), for coverage and mutants alone
[files]
synth = "build/synth/ktx.v"
def = "build/final/ktx.def"
gds = "build/final/ktx.gds"
