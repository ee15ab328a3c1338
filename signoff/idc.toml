# Sign-off of the chip level, release 2.2: release 2.1's function at 116 MHz and at the fast grade's 125 MHz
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

# The start is release 2.1's routed DEF, rebuilt by make release-2v1-check.
[frozen]
start = "$build/release21/build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 2.2 is a new mask set on the die and pad ring of releases 1.1, 2.0 and 2.1 and goes into the same package and board, so its outline, pins, pin order and ports stay those of 2.1, which kept those of 1.1"
