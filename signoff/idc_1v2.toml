# Sign-off of the chip level, release 1.2: STATUS[2] TRUNCATED in metal on release 1.1's layout
include = ["signoff/idc.limits.toml", "signoff/idc_chip.toml"]
name = "idc-1v2"
design = "$build/eco/design.json"
patience = 3

# The build folder can be moved with -D build=PATH.
[vars]
build = "build"

# The golden is the patched copy's RTL, synthesized again.
[files]
synth = "$build/eco/synth/idc_chip.v"
def = "$build/eco/pnr/final.def"
gds = "$build/eco/gds/idc_chip.gds"

# The start is release 1.1's final database, rebuilt by the same make.
[frozen]
start = "$build/pnr/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports", "clock_tree"]
except = ["spare_12_flop", "spare_27_flop"]
reason = "the spare flops of two clusters become STATUS[2] and IRQ_EN[2], so each joins a clock leaf as a new sink"
