# Sign-off of the chip level, release 1.1: the base layout
include = ["signoff/idc.limits.toml", "signoff/idc_chip.toml"]
design = "design.json"
patience = 3

# The build folder can be moved with -D build=PATH.
[vars]
build = "build"

[files]
synth = "$build/synth/idc_chip.v"
def = "$build/pnr/final.def"
gds = "$build/gds/idc_chip.gds"
