# Sign-off of the chip level, release 2.1: release 2.0's function with clock gates on its idle registers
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

# The start is release 2.0's routed DEF, rebuilt by make release-2v0-check.
[frozen]
start = "$build/release20/build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 2.1 is a new mask set on the die and pad ring of releases 1.1 and 2.0 and goes into the same package and board, so its outline, pins, pin order and ports stay those of 2.0, which kept those of 1.1"
