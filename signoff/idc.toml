# Sign-off of the chip level, release 2.5, at 116 MHz and at the fast grade's 125 MHz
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

# The start is release 2.3's routed DEF, rebuilt by make release-2v3-check.
[frozen]
start = "$build/release23/build/pnr/final.def"
keep = ["pins", "pin_order", "outline", "ports"]
reason = "release 2.5 is a new mask set on the die and pad ring of releases 1.1 to 2.4 and goes into the same package and board, so its outline, pins, pin order and ports stay those of 2.3, which kept those of 1.1 and which 2.4 kept"

# The surviving mutant of the strip assembler in the routed netlist: the test enable of
# u_gate_finishing tied low, so its flop (finishing, on chain 3) holds in shift. The copy
# takes the place of final.v because the command also runs on a clean copy of the project,
# which has no mutated netlist to name. The edit is in place, so build must be a relative path.
[[fault]]
name = "gate_finishing_shut"
build = "sed -e \"/u_strip_asm\\.u_gate_finishing\\.u_gate /,/;/ s/\\.SCE([^)]*)/.SCE(1'b0)/\" $build/pnr/final.v > $build/pnr/final_gate_shut.v && [ $(diff $build/pnr/final.v $build/pnr/final_gate_shut.v | grep -c '^>') -eq 1 ] && mv $build/pnr/final_gate_shut.v $build/pnr/final.v"
needs = ["$build/pnr/final.v", "$build/pnr/scan_chains.txt"]
command = "make scan-flush-final BUILD=$build"
says = "FLUSH FAIL: 1 chains"

# The surviving mutant of the reset synchronizers in the routed netlist: the bypass input
# (A1, rst_n's path in test mode) of u_sync_out_ram tied low, so with test_mode at 1 the
# output macro's read capture flops stay in reset and chain 7 cannot shift.
[[fault]]
name = "out_ram_bypass_low"
build = "sed -e \"/u_sync_out_ram\\.u_bypass /,/;/ s/\\.A1([^)]*)/.A1(1'b0)/\" $build/pnr/final.v > $build/pnr/final_bypass_low.v && [ $(diff $build/pnr/final.v $build/pnr/final_bypass_low.v | grep -c '^>') -eq 1 ] && mv $build/pnr/final_bypass_low.v $build/pnr/final.v"
needs = ["$build/pnr/final.v", "$build/pnr/scan_chains.txt"]
command = "make scan-flush-final BUILD=$build"
says = "FLUSH FAIL: 1 chains"
