# Didsburo-IDC

Didsburo-IDC is a satellite-camera image compressor on IHP SG13G2. It takes
the 12-bit pixels of a 512 x 512 staring detector, runs a three-level integer
9/7 wavelet transform on strips of eight rows, codes each strip bit plane by
bit plane and sends the coded segments to the payload's mass memory over a
16-bit port at 40 MHz. The core runs at 116 MHz. The chip has 64 pads, nine
SRAM macros and about 25,800 standard cells after layout, on a 2,301 um die,
and is signed off flat as one level, `idc`.

![Layout](doc/images/layout.png)

The picture is the routed chip, drawn by `make doc-picture`. The IR maps at
1.25 times the virus power (`doc/images/ir_vdd.png`, `ir_vss.png`) and the
power-virus activity (`doc/images/activity.png`) are drawn by `make ir-check`
and `make activity-map` from the release run, and `doc/images/pad_straps.png`
shows the straps of the north VDD and VSS pads to the core ring.

## Status

**Release 1.1.** The whole sign-off of a clean checkout of commit f3dc8d1
gives SIGNOFF PASS with nothing on the open list, and every own check passes
on the same build ([r11](runs/r11_release_1_1.rst)). Release 1.1 is the frozen
RTL of 1.0 with spare cells, 2.5 nF of decap and a strap from every core supply
pad in the layout. The release notes, with 1.0's figures beside 1.1's, are in
[doc/release.rst](doc/release.rst). Release 1.0 stays buildable from commit
87b5d1c.

| Target | Specification | Measured | From |
|---|---|---|---|
| setup, every mode and corner | not negative, 5% OCV, 3% uncertainty | +0.508 ns (SPI output, func, slow); 1.0: +0.358 | sign-off slack |
| hold, every mode and corner | not negative | +0.119 ns (FIFO pointer synchronizer, bist, fast); 1.0: +0.109 | sign-off slack |
| segment time | at most 16,384 core cycles | 10,622 | bench `workload` |
| workload run | under 50,000 core cycles | 43,761 | bench `workload` |
| static IR drop per rail | 1.6% at the virus power (2% at 1.25x) | VDD 0.137%, VSS 0.074% (0.171%, 0.092% at 1.25x) | sign-off ir, `make ir-check` |
| IR drop at clock buffers | 1.2% at the virus power (1.5% at 1.25x) | 0.210% at 1.25x, worst buffer | `make ir-check` |
| clk_mm insertion from its pad | at most 3.5 ns | 1.25 to 2.10 ns slow, 0.56 to 0.92 ns fast | `make clk-mm-insertion` |
| core utilization | 52%, fixing the outline | 52.13% functional, 52.34% with spares | `make utilization` |
| die area | at most 5,294,601 um2 | 5,294,601 um2 | sign-off goals |
| cells | planned 31,000, ceiling 62,000 | 19,188 synthesized, 25,805 placed and 480 spares | sign-off size, `make utilization` |
| mutants | 26 of 30 and 14 of 20 caught | 27 of 30 and 20 of 20 (3 survivors, each proved to change no output) | sign-off mutants, `make mutant-proofs` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| DRC | no violation | 0 (863 rules with density) | sign-off drc |
| LVS | clean | 26 of 26 items | sign-off lvs |
| power in the virus window | reported | 36.85 mW (26.50 mW in the core, 56 uW of it decap leakage) | sign-off power |
| memory BIST on the routed netlist | reported | all nine pass; each stuck bit found, slow and fast SDF | `make bist-netlist` |

The figures come from the release run r11 on commit f3dc8d1, rebuilt from a
clean checkout with `make signoff`. Later commits add the run records and release notes, let the placed-database check of CI pass the spare flops' tied clocks, a picture of the pad straps (`make doc-pad-picture`) and the decap report's hot-spot regions, and put the corner-capacitance scaling of the hold ECO and the timed BIST into one procedure; a rebuild then gives the same `final.def` and the same SDF files, byte for byte. Power, IR and the memories' timing
rest on the SRAMs' abstract views, and their power on typical-only data, so
those figures are estimates.

### Closed

* Specification (`doc/plan.rst`), port and register document
  (`doc/interface.rst`), review record (`doc/design_review.rst`), integration
  notes (`doc/integration.rst`), power and IR notes (`doc/power.rst`) and
  release notes (`doc/release.rst`).
* Bit-exact reference model with its unit tests and generated cases
  (`model/`, `tests/cases/`).
* Full RTL at `LANES = 8`, the only setting the encoder supports and the
  nearest to the plan's cell estimate ([r01](runs/r01_first_synthesis.rst)).
  The design has 19,188 cells where the plan estimated 31,000; it is not padded.
  RTL freeze was declared at commit fc4d8c8. One change followed, with its
  reason from sign-off's power table: clock gates on the idle settings
  registers and BIST controller ([r07](runs/r07_ports_eco_gating.rst)).
  Release 1.1 leaves the RTL unchanged.
* Self-checking testbench of twelve runs (`tb/`) with the four workload
  figures, and a 512-line regression outside sign-off (`make regress`). The
  SPI tasks of the gate-level benches and the single-port memory model each
  exist once.
* Constraints for `func`, `shift` and `bist`.
* Synthesis, scan swap and stitching of eight chains, spare cells, clock trees,
  routing with decap, a hold ECO stage on the extracted routes at sign-off's
  corner capacitance, fill, seal ring and GDS; the outline fixed from 52%
  utilization of the routed design ([r04](runs/r04_outline.rst)): die 2,301 um
  square, core 1,730.88 x 1,731.24 um.
* Spare cells: 30 clusters of twelve gates and four tie cells, 480 cells (1.9%
  of the functional cells), on a 250 um grid and beside the framer, packer,
  settings registers and mm interface; mix, names and places in `doc/plan.rst`
  (*Spare cells and decap*). They stay off the scan chains. Their names
  (`spare_*`) are set once in `flow/spare_names.tcl`, which the spares stage
  and the checks read.
* Decap: 2.5 nF between VDD and VSS, placed before the detailed route with DRC
  clean; where it sits is in `doc/power.rst` (*Decap*).
* A strap from each of the twelve core supply pads to the core ring; the
  current of each pad before and after is in `doc/power.rst` (*Supply pads*).
* Timing records of the named register-to-register paths and the `mm_ready`
  hold (`make timing-paths`), and the timed BIST's SDF at sign-off's corner
  capacitance, on the built tree and the `bist` constraints.
* Hand-off views by `make handoff`: GDS, LEF abstract, netlists with and
  without supplies, SPEF, SDC by mode and Liberty models at three corners.
* The project's own checks, each seen to fail on a bad input (its `-selftest`
  target): scan flush of every chain with the falling-edge tail flops' captured
  values, four-state reset check, clock-buffer IR and the 1.25x maps, clk_mm
  insertion, utilization, signal layers, the timed BIST run, the virus
  activity, the mutant proofs, the pad currents, the decap report, the named
  timing paths, and the floorplan (with the spares) and placed-database checks
  of CI.

### Open

Nothing is on the open list (`signoff/pending` is empty). Known weaknesses:

* The three mutant survivors (in `idc_reset_sync`, `idc_bpe` and
  `idc_dwt_col3`) are proved equivalent at the ports under assumptions that
  `tb/README.rst` lists: a reset release is taken at a clock edge, the output
  FIFO shows no word while its read side is in reset, and test mode is covered
  by argument only.
* The scan flush checks one bit per falling-edge tail flop per capture. It runs
  without delays, and no ATPG patterns exist.
* The timed BIST run scales one extraction by 1.12 and 0.88 for its corners, as
  sign-off does, and times the memories only at their pins. Its SDF step reads
  setup about 0.1 ns below sign-off's at the slow corner, because the router's
  extraction has 3% more wire capacitance and its timer takes the SPI budget
  from the reference register's early clock arrival (`tb/netlist.mk`).
* Decap follows the slow-corner static drop map of VDD, not the power density.
  The densest spot of the power virus, beside SB2, holds 0.74 pF with
  5,500 um2 of plain fill left around it, and no check measures dynamic supply
  noise.
* The pad currents come from sign-off's wire currents, which have no sense. A
  strap's sense is assumed, so the VSS pads' sum reads a few percent over the
  load.
* The SPI output's setup rests on its launch flop taking the clock one tree
  level early, a change by hand after the tree is built.
* The hold ECO inserts about 540 buffers, where 1.0 took 188, to keep
  sign-off's hold at or above 1.0's.
* Metal2 fill reaches 35.9% against the 35% minimum, and Metal1 fill also sits
  over the standard-cell rows, 0.42 um clear of the cells' metal.
* The hand-off Liberty models leave out the 5% OCV on clock-to-output, which
  the integrator applies with `set_timing_derate`.
* `tb/idc_tb.sv` keeps its own, fuller SPI task, and the dual-port memory
  model keeps its own copy of the stuck-bit logic. `rtl/idc_sram_1p.v` has
  four near-identical branches, left as they are with the RTL frozen.

## Building and testing

The tests are run by `bash .ci/run` (also `make test`), which installs what it
needs, runs the model's unit tests, sign-off's lock, design, bench, coverage
and mutant checks, synthesis, the layout through scan stitching and spares, the
placed-database check in every mode and the floorplan and scan check, each
with its self-test, equivalence of the stitched netlist and its spares with the
RTL and early sign-off.
It ends with a line `ci: N passed, N failed`.

| Command | Result |
|---|---|
| `make model-test` | the model's unit tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench bench-runs` | builds the testbench and runs its twelve runs |
| `make regress` | the 512-line frame and every case, outside sign-off |
| `make synth` | synthesized netlist in `build/synth/` |
| `make spares`, `make gds` | the layout to the stitched placement with its spares, or to the filled GDS |
| `make check-place`, `make check-floorplan` | the placed database against the constraints and the floorplan and scan targets |
| `make equivalence` | proves the stitched netlist with its spares equal to the RTL |
| `make signoff-function`, `make signoff-early` | the sign-off checks that CI runs |
| `make signoff` | the whole sign-off, then `make own-checks`; fails if either does |
| `make handoff` | the hand-off views and their manifest in `build/handoff/` |
| `make bist-netlist` | memory BIST on the routed netlist with SDF, slow and fast |
| `make virus-activity`, `make virus-power` | SAIF of the power-virus window from the routed netlist, and its power |
| `make mutant-proofs` | proofs that the mutant survivors change no output |
| `make pad-table` | the pad ring table of the integration notes |
| `make timing-paths` | the named timing paths on a sign-off run's parasitics |
| `make pad-currents` | the current of each core supply pad from sign-off's drop analysis |
| `make decap-capacitance`, `make decap-report` | the decap cells' capacitance and where the decap sits |

`build/` may be a link to a cache folder. Each layout stage restarts only when
the content of its inputs changes.

The project needs the `signoff` command, which is the project's sign-off, and
the tools named in [tools/README.rst](tools/README.rst), with their versions
and the step each one runs. Verilator, OpenROAD, KLayout and SymbiYosys serve
the bench, the pictures, the GDS and the proofs.
