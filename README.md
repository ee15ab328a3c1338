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

**Release 1.2.** Release 1.2 adds `STATUS[2]` (TRUNCATED) and `IRQ_EN[2]`
(doc/interface.rst) as a change in metal alone on the layout of release 1.1,
with 14 of its spare cells and no new cell. `make signoff` on a clean checkout
of commit 0271cf7 rebuilt 1.1's base with r11's netlist and DEF checksums, ran
the ECO and gave SIGNOFF PASS on `signoff/idc_1v2.toml` with its `[frozen]`
table kept (base layers, pins, pin order, outline, ports, clock tree but the two
flops), 30 checks passed, and `signoff run --release` on the records commit
29758e8 gave SIGNOFF PASS with 31 ([r12](runs/r12_release_1_2.rst)). The masks that 1.2
changes are Metal2, Via1, Via2, Metal3, Via3, Metal4 and Via4; every front-end
layer, Metal1, Metal5 and the top metals are 1.1's (`make gds-xor-1v2`). The
release notes are in [doc/release.rst](doc/release.rst). Release 1.1 stays
signed off by `make signoff-1v1` and buildable by the same tree.

| Target | Specification | Measured | From |
|---|---|---|---|
| setup, every mode and corner | not negative, 5% OCV, 3% uncertainty | +0.508 ns (SPI output, func, slow); 1.1: +0.508 | sign-off slack |
| hold, every mode and corner | not negative | +0.119 ns (FIFO pointer synchronizer, bist, fast); 1.1: +0.119 | sign-off slack |
| new paths of 1.2 | not negative | setup +6.10 ns or more; hold +0.215 ns or more in every mode at the fast corner | `make timing-paths-1v2` |
| segment time | at most 16,384 core cycles | 10,622 | bench `workload` |
| workload run | under 50,000 core cycles | 43,761 | bench `workload` |
| static IR drop per rail | 1.6% at the virus power (2% at 1.25x) | VDD 0.137% | sign-off ir, `make ir-check` |
| IR drop at clock buffers | 1.2% at the virus power (1.5% at 1.25x) | 0.210% at 1.25x, worst buffer | `make ir-check` |
| clk_mm insertion from its pad | at most 3.5 ns | 1.25 to 2.10 ns slow, 0.56 to 0.92 ns fast | `make clk-mm-insertion` |
| core utilization | 52%, fixing the outline | 52.13% functional | `make utilization` |
| die area | at most 5,294,601 um2 | 5,294,601 um2 | sign-off goals |
| cells | planned 31,000, ceiling 62,000 | 26,285 placed, none added; 14 of 480 spares used | sign-off frozen, `make spares-1v2` |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | passed | sign-off mutants, coverage |
| DRC, LVS | clean | 0 markers; 26 of 26 | sign-off drc, lvs |
| power in the virus window | reported | 36.86 mW (1.1: 36.85) | sign-off power |
| base layers against 1.1 | unchanged | no difference on any front-end layer | `make gds-xor-1v2` |

The figures come from r12, the clean checkout of 0271cf7. The later commits
add the records, the sign-off figures of `idc-1v2` in `runs/signoff.csv` and
own-checks-1v2's wait for 1.2's database. Power, IR and the memories' timing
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
* Decap: 2.5 nF between VDD and VSS in releases 1.1 and 1.2, placed before the
  detailed route with DRC clean; where it sits is in `doc/power.rst` (*Decap*).
  The flow now places it tile by tile from the virus activity after the clock
  tree (`make cts-activity`), which no release has used yet.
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
  activity, the mutant proofs, the pad currents, the decap report, the decap
  of each tile against its switching power, the named timing paths, and the
  floorplan (with the spares) and placed-database checks
  of CI.

* Release 1.2: the RTL and bench change as `eco/status_truncated.patch` on a
  copy (`build/eco/source`), the ECO script and its scratch route
  (`flow/status_truncated.tcl`, `patch_route.tcl`, `patch_splice.py`,
  `patch_finish.tcl`), the sign-off configuration `signoff/idc_1v2.toml`, and
  own checks on 1.2 (`make own-checks-1v2`): base checksums, GDS XOR by layer,
  spares used and left, scan flush with 1.2's chains, four-state check, timed
  BIST, virus activity, IR maps, clk_mm insertion, pad currents and the named
  paths with the new ones.

### Open

Nothing is on the open list (`signoff/pending` is empty). Known weaknesses:

* Release 1.2's ECO takes the decoded register accesses of the base netlist by
  name, with a check of each driver's kind and inputs. Its fill is rerun over
  the whole die; that it changes only near the changed wires was seen in the
  XOR, not enforced. Its bench sees the bit's cycle only through `irq` and
  `SEGS` at the pins, with one strip type, period and seed.
* A transaction whose `spi_cs_n` falls before the third clk_core edge after
  `rst_n` is ignored (doc/interface.rst), a rule of 1.1's RTL that the 1.2
  bench found and that a metal-only release does not change.
* From 1.1, and not part of a metal-only release: decap is placed by the
  static drop map, with 0.74 pF and plain fill left at the SB2 hot spot, and
  1.1's hold ECO inserts about 540 buffers for a 0.13 ns margin.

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
* The released layouts' decap follows the slow-corner static drop map of VDD,
  not the power density, and fails `make decap-tiles`. No check measures
  dynamic supply noise.
* The pad currents come from sign-off's wire currents, which have no sense. A
  strap's sense is assumed, so the VSS pads' sum reads a few percent over the
  load.
* The SPI output's setup rests on its launch flop taking the clock one tree
  level early, a change by hand after the tree is built.
* Metal2 fill reaches 35.9% against the 35% minimum, and Metal1 fill also sits
  over the standard-cell rows, 0.42 um clear of the cells' metal.
* The hand-off Liberty models leave out the 5% OCV on clock-to-output, which
  the integrator applies with `set_timing_derate`.
* `tb/idc_tb.sv` keeps its own, fuller SPI task, and the dual-port memory
  model keeps its own copy of the stuck-bit logic.

## Releases

Releases 1.1 and 1.2 are rebuilt from commit 5551ba6 by that commit's own make,
in a worktree and build folder of their own under `build/release/`. The table
gives each synthesized netlist's SHA-256 and each routed DEF's MD5, which
`eco/base_1v1.sha256` and `eco/release.md5` hold for the rebuild checks. The
netlist of 1.2 is the golden of its ECO. It is rebuilt but not compared.

| Release | Commit | Sign-off configuration | Synthesized netlist (SHA-256) | Routed DEF (MD5) | Rebuild |
|---|---|---|---|---|---|
| 1.0 | 87b5d1c | `signoff/idc.toml` at 87b5d1c | | | none, superseded by 1.1 on the same RTL |
| 1.1 | f3dc8d1 | `signoff/idc.toml` at 5551ba6 | e210bec4644b8aad4724511e7ffd8a0feff079ceeddd1babc798413d0c01babd | ecafecd710e3bb879af24aee4d836689 | `make release-1v1-check` |
| 1.2 | 5551ba6 | `signoff/idc_1v2.toml` at 5551ba6 | e88bc313a07be57d71a9d137b8318aa06cf4f019120ffa2b52c589c61b01b750 | b82e27a74ca2f5b8fac70274a8c2947a | `make release-1v2-check` |
| 2.0 | in progress | `signoff/idc.toml` | | | `make gds`, `make signoff` |

## Building and testing

The tests are run by `bash .ci/run` (also `make test`), which installs what it
needs, runs the model's unit tests, sign-off's lock, design, bench, coverage
and mutant checks of release 1.2, synthesis, the layout through scan stitching and spares, the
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
| `make equivalence-1v2` | proves the synthesized netlist of `rtl/` equal to release 1.2's RTL (its release commit with its patch) |
| `make signoff-function`, `make signoff-early` | the sign-off checks that CI runs |
| `make signoff` | 1.1's base, the ECO of 1.2, the sign-off of 1.2 and `make own-checks-1v2`; fails if either does |
| `make signoff-1v1` | release 1.1's sign-off and own checks on the base |
| `make eco-layout`, `make eco-gds` | 1.2's patched database and GDS in `build/eco/` |
| `make signoff-function-1v2` | sign-off's function checks of 1.2, as CI runs them |
| `make handoff`, `make handoff-1v1` | the hand-off views of 1.2 (`build/eco/handoff/`) or 1.1 (`build/handoff/`) |
| `make bist-netlist` | memory BIST on the routed netlist with SDF, slow and fast |
| `make virus-activity`, `make virus-power` | SAIF of the power-virus window from the routed netlist, and its power |
| `make cts-activity` | the same window on the clock-tree netlist and the power of each instance, which the route stage places decap by |
| `make mutant-proofs` | proofs that the mutant survivors change no output |
| `make pad-table` | the pad ring table of the integration notes |
| `make timing-paths` | the named timing paths on a sign-off run's parasitics |
| `make pad-currents` | the current of each core supply pad from sign-off's drop analysis |
| `make decap-capacitance`, `make decap-report` | the decap cells' capacitance and where the decap sits |
| `make hold-classes` | the routed layout's hold and delay cells by the pins at the end of their chains, beside release 1.1's layout rebuilt in `build/release/build` when that is there (`HOLD_BASE_DEF`) |
| `make decap-tiles` | the decap of each 50 um tile against ten times what it switches per core cycle |

`build/` may be a link to a cache folder. Each layout stage restarts only when
the content of its inputs changes.

The project needs the `signoff` command, which is the project's sign-off, and
the tools named in [tools/README.rst](tools/README.rst), with their versions
and the step each one runs. Verilator, OpenROAD, KLayout and SymbiYosys serve
the bench, the pictures, the GDS and the proofs.
