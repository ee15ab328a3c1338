# Didsburo-IDC

Didsburo-IDC is a satellite-camera image compressor on IHP SG13G2. It takes
the 12-bit pixels of a 512 x 512 staring detector, runs a three-level integer
9/7 wavelet transform on strips of eight rows, codes each strip bit plane by
bit plane and sends the coded segments to the payload's mass memory over a
16-bit port at 40 MHz. The core runs at 116 MHz. The chip has 64 pads, nine
SRAM macros and about 25,000 standard cells after layout, on a 2,301 um die,
and is signed off flat as one level, `idc`.

![Layout](doc/images/layout.png)

The picture is the routed chip, drawn by `make doc-picture`. The IR maps at
1.25 times the virus power (`doc/images/ir_vdd.png`, `ir_vss.png`) and the
power-virus activity (`doc/images/activity.png`) are drawn by `make ir-check`
and `make activity-map` from the sign-off run below.

## Status

**The chip is not signed off.** The last whole sign-off run ([r05](runs/r05_signoff_at_freeze.rst))
leaves `routing` and `drc` open and passes every other check. Every function, logic, timing, power and IR check passes.
The misses are the fill shapes' own width and spacing rules, after the fill
that cleared every density rule, and a check that counts the pads' own top
metal as routing; each stands in
`signoff/pending` with its figure.

| Target | Specification | Measured | From |
|---|---|---|---|
| setup, every mode and corner | not negative, 5% OCV, 3% uncertainty | +0.372 ns | sign-off slack |
| hold, every mode and corner | not negative | +0.047 ns | sign-off slack |
| segment time | at most 16,384 core cycles | 10,622 | bench `workload` |
| workload run | under 50,000 core cycles | 43,761 | bench `workload` |
| static IR drop per rail | 1.6% at the virus power (2% at 1.25x) | VDD 0.17%, VSS 0.12% (0.21%, 0.15% at 1.25x) | sign-off ir |
| IR drop at clock buffers | 1.2% at the virus power (1.5% at 1.25x) | 0.347% at 1.25x, worst buffer | `make ir-check` |
| clk_mm insertion from its pad | at most 3.5 ns | 1.46 to 2.33 ns slow, 0.64 to 1.00 ns fast | `make clk-mm-insertion` |
| core utilization | 52%, fixing the outline | 51.94% | `make utilization` |
| cells | planned 31,000, ceiling 62,000 | 19,120 synthesized | sign-off size |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 (3 survivors) | sign-off mutants |
| coverage | 90% of lines and branches | 99.85% and 99.68% | sign-off coverage |
| DRC | no violation | density clean; fill width and space open (1,445 markers, Metal2 to Metal5) | sign-off drc on commit 2ea23e4 |
| LVS | clean | 26 of 26 items passed | sign-off lvs |
| power in the virus window | reported | 37.44 mW (27.09 mW in the core) | sign-off power |

The figures come from the layout and RTL of commit 07d7343: the whole sign-off
run r05 and the project's own checks on the same build (see `runs/`). The bench
figures are from the same run's bench check.

### Closed

* Specification (`doc/plan.rst`), port and register document
  (`doc/interface.rst`), review record (`doc/design_review.rst`) and
  integration notes (`doc/integration.rst`).
* Bit-exact reference model with its unit tests and generated cases
  (`model/`, `tests/cases/`).
* Full RTL at `LANES = 8`, the only setting the encoder supports and the
  nearest to the plan's cell estimate ([r01](runs/r01_first_synthesis.rst)).
  The design has 19,120 cells where the plan estimated 31,000; it is not padded.
* **RTL freeze** at this commit. A later RTL change needs a reason from a
  report, a review or a failing test.
* Self-checking testbench of eleven runs (`tb/`) with the four workload
  figures, and a 512-line regression outside sign-off (`make regress`).
* Constraints for `func`, `shift` and `bist`.
* Synthesis, scan swap and stitching of eight chains, clock trees, routing,
  fill, seal ring and GDS; the outline fixed from 52% utilization of the
  routed design ([r04](runs/r04_outline.rst)): die 2,301 um square, core
  1,730.88 x 1,731.24 um.
* The project's own checks: scan flush of every chain, four-state reset check,
  clock-buffer IR and the 1.25x maps, clk_mm insertion, utilization, signal
  layers, and the floorplan and placed-database checks of CI. Each was seen to
  fail on a bad input (its `-selftest` target).

### Open

* **DRC fill rules.** The project's own tiled fill brought every density rule
  and the TopMetal2 spacing clean (sign-off `--only drc,lvs` on the GDS of
  commit 2ea23e4, LVS 26 of 26), but squares cut back at the wires leave 710
  Metal2 pieces under the 1.0 um fill width and 621 gaps under the 0.42 um fill
  space, and a few on Metal3 to Metal5. Keeping only whole squares removes them;
  that version took 23 minutes to fill and its DRC was not run, so it is not in.
* **routing top_layer**, a fault of the check for a padded die: it counts the
  44 signal ports, which sit on the pad cells' own TopMetal2 bond pads, as nets
  above Metal5. `make check-signal-layers` finds no signal wire or via above
  Metal5 and stands in for it.
* Three mutant survivors (in `idc_reset_sync`, `idc_bpe` and `idc_dwt_col3`)
  change no value at the point where it is used in any run; the analysis is in
  `tb/README.rst`. The check's bars are met.
* Two coverage points are not reached: the framer's output reset while a
  header waits for room (`idc_framer.v:91`) and the packer's flush waiting for
  its output (`idc_packer.v:69`).
* The two falling-edge flops of the BIST clock mux stand first on chains 1 and
  7. They take their scan bit half a cycle early, so the flush counts one cycle
  less on those chains, and the value they capture never reaches the scan
  outputs.
* The activity map puts the densest power in the small SPI, register and BIST
  blocks and the encoder band, not only over the encoder and packer as the plan
  expected; the drop is an order under its limit everywhere.
* The die area has not yet joined the locked limits as a goal.

## Building and testing

The tests are run by `bash .ci/run` (also `make test`), which installs what it
needs, runs the model's unit tests, sign-off's lock, design, bench, coverage
and mutant checks, synthesis, the layout through scan stitching, the
placed-database check in every mode, the floorplan and scan check and its
self-test, equivalence of the stitched netlist with the RTL and early sign-off.
It ends with a line `ci: N passed, N failed`.

| Command | Result |
|---|---|
| `make model-test` | the model's unit tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench bench-runs` | builds the testbench and runs its eleven runs |
| `make regress` | the 512-line frame and every case, outside sign-off |
| `make synth` | synthesized netlist in `build/synth/` |
| `make stitch`, `make gds` | the layout to stitched placement, or to the filled GDS |
| `make check-place`, `make check-floorplan` | the placed database against the constraints and the floorplan and scan targets |
| `make eqcheck` | proves the stitched netlist equal to the RTL |
| `make signoff-function`, `make signoff-early` | the sign-off checks that CI runs |
| `make signoff` | the whole sign-off from a clean checkout, then `make own-checks` |

`build/` may be a link to a cache folder. Each layout stage restarts only when
the content of its inputs changes.

The project needs the `signoff` command, which is the project's sign-off, and
the tools named in [tools/README.rst](tools/README.rst), with their versions
and the step each one runs. Verilator, OpenROAD and KLayout serve the bench,
the pictures and the GDS.
