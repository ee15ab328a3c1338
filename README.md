# Didsburo-IDC

Didsburo-IDC is a satellite-camera image compressor on IHP SG13G2. It takes
the 12-bit pixels of a 512 x 512 staring detector, runs a three-level integer
9/7 wavelet transform on strips of eight rows, codes each strip bit plane by
bit plane and sends the coded segments to the payload's mass memory over a
16-bit port at 40 MHz. The core runs at 116 MHz, or at 125 MHz in the fast
grade. The chip has 64 pads, nine
SRAM macros and about 23,000 standard cells after layout, on a 2,301 um die,
and is signed off flat as one level, `idc`.

![Layout](doc/images/layout.png)

The picture is the routed chip, drawn by `make doc-picture`. The IR maps at
1.25 times the virus power (`doc/images/ir_vdd.png`, `ir_vss.png`) and the
power-virus activity (`doc/images/activity.png`) are drawn by `make ir-check`
and `make activity-map` from the release run, and `doc/images/pad_straps.png`
shows the straps of the north VDD and VSS pads to the core ring.

## Status

**Release 2.5.** Release 2.5 is a new mask set of 2.4's design, in 2.4's two
speed grades, with one mend in the core's supply grid: the top TopMetal2 strap
keeps the kit's 5 um space (rule TM2.bR) to the core ring beside it, which
2.4's did not (4.24 um). The RTL is 2.4's, in which a strip captured after the
write that clears `CTRL.OUT_RST` or `CTRL.PIPE_RST` is kept and sent, also when
that reset was written and cleared while `clk_mm` was stopped. The layout signs
off with the core clock at the nominal 116 MHz (8.62 ns, mode `func`) and at
125 MHz (8.0 ns, mode `func125`), and `bist` is timed at 8.0 ns for either
grade. It keeps the die, pad ring, pins, pin order and ports of 1.1 to 2.4, so
it drops into the same package and board (sign-off's `[frozen]` against 2.3's
rebuilt DEF). `make signoff` on a clean checkout of commit 7592a98 rebuilt 2.3
to its checksum and gave SIGNOFF PASS with 31 checks passed, and `signoff run
--release` on the records commit c510658 gave SIGNOFF PASS with 32 checks passed
([r18](runs/r18_release_2_5.rst)). Every own check of that run passed but
`make bench-runs-125` and `make bench-netlist-125`, where the locked bench's
`spi` run fails at 8.0 ns for a reason of the bench's own (*Open*, below).
`make wide-space`, the own check of TM2.bR, gives no marker on 2.5 and 2.4's
one marker on 2.4. The release notes are in [doc/release.rst](doc/release.rst).
Releases 1.1 to 2.4 are rebuilt from their release commits (*Releases*,
below).

| Target | Specification | Measured | From |
|---|---|---|---|
| setup, `func125` and `bist` (8.0 ns) | at least +0.40 ns, 5% OCV, 3% uncertainty, at the slow corner | +0.418 ns (`spi_miso`, func125), +0.515 ns between registers; bist +0.427 ns; 2.4: +0.418 ns | sign-off slack |
| setup, `func` (8.62 ns) | at least +0.43 ns | +0.740 ns (`spi_miso`), +1.005 ns between registers; 2.4: the same | sign-off slack |
| hold, every mode and corner | at least +0.10 ns | +0.124 ns (fast); 2.4: +0.124 | sign-off slack |
| hold and delay cells | at most 695 | 504 (2.4: 503), 131 of them on scan inputs and 233 on memory inputs | `make hold-classes` |
| power in the virus window, 116 MHz | at most 34.5 mW | 31.26 mW (2.4: 31.26) | sign-off power |
| virus power at 125 MHz | an estimate beside sign-off's | 31.02 mW by the timer's memory model (2.4: 31.02) | `make virus-power-125`, `doc/power.rst` |
| routed wire | at most 1.1's 1.794 m | 1.736 m (2.4: 1.736) | the layout's last route |
| core utilization | at most 52% with 1.1's outline | 51.29% functional | `make utilization` |
| segment time | at most 16,384 core cycles | 10,622 at 8.62 ns, 11,358 at 8.0 ns | bench `workload` |
| workload run | under 50,000 core cycles | 43,761 at 8.62 ns, 47,065 at 8.0 ns | bench `workload` |
| static IR drop per rail | 1.6% at the virus power (2% at 1.25x) | VDD 0.187%, VSS 0.059% (2.4: the same) | sign-off ir |
| IR drop at clock buffers | 1.2% at the virus power (1.5% at 1.25x) | 0.299% at 1.25x, worst buffer | `make ir-check` |
| SPI launch flop's lead | within 0.5 ns of the mean at every corner | 0.390 ns slow, 0.226 typical, 0.138 fast | sign-off clocks |
| clk_mm insertion from its pad | at most 3.5 ns | 1.466 to 2.316 ns slow, 0.611 to 0.967 ns fast | `make clk-mm-insertion` |
| die area | at most 5,294,601 um2 | 5,294,601 um2 | sign-off goals |
| decap by tile | ten times the switched capacitance where room allows | 428 of 518 tiles at ten times, the other 90 full to their reserve; 3,030 pF | `make decap-tiles` |
| mutants, coverage | 26 of 30 and 14 of 20; 90% | 28 of 30 and 20 of 20; 100% of lines and branches | sign-off mutants, coverage |
| DRC, LVS | clean | 0 markers; 26 of 26 | sign-off drc, lvs |
| TopMetal2 space beside wide lines (TM2.bR) | at least 5 um | 0 markers, 5.24 um at the top strap (2.4: 1 marker, 4.24 um) | `make wide-space` |

The figures come from r18, the clean checkout of 7592a98; the later commits add
the records, the sign-off figures in `runs/signoff.csv`, the documents, and a
tidy of a comment in `flow/pdn.tcl` and of `scripts/wide_space.py` (721c5e4),
after which the working build gave r18's routed DEF and GDS byte for byte, and
the kit's rule table passed to that script by make (ea73525), after which
`make wide-space` and its self-test gave r18's result on that GDS again.
Power, IR and the memories' timing rest on the SRAMs' abstract views, and their
power on typical-only data, so those figures are estimates.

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
* Constraints for `func`, `func125`, `shift` and `bist`, the three functional
  modes from one file with the core period and the BIST select as parameters.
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
* Decap between VDD and VSS, placed before the detailed route with DRC clean:
  2.5 nF by the static drop map in releases 1.1 and 1.2, 2,974 pF tile by tile
  in 2.0; where it sits is in `doc/power.rst` (*Decap*).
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
  of each tile against its switching power, the named timing paths, the
  TopMetal2 space beside wide lines in the GDS (`make wide-space`), and the
  floorplan (with the spares) and placed-database checks
  of CI.

* Release 1.2's change (`STATUS[2]`, `IRQ_EN[2]`) in `rtl/` and `tb/`; the
  bench is the locked one. `rtl/idc_sram_1p.v` writes its memory's port list
  once. `make equivalence-1v2` proved the synthesized netlists of 2.0 to 2.2
  equal to 1.2's golden (its release commit with its patch); 2.3 to 2.5
  change the function, so the job stays outside CI for those releases.
* Release 2.0's hold recovery (`doc/plan.rst`, *Clock tree and hold*): every
  scene of the last repair reads its corner's extraction, hold repair pads
  only the ends that miss the margin (a hook of the layout tool in `tools/`),
  the single-port memories and the SPI launch flop take their clock from taps
  up the tree, flop pairs join one leaf where there is room, the scan chains are
  walked again by clock arrival after the tree (`pnr/scan_chains.txt`), and
  the three repairs' margins come from `make hold-difference`. `make
  hold-classes` counts the hold cells by the pins they protect, and `make
  hold-classes-1v1` compares the count with 1.1's.
* Decap by switching current, tile by tile, from the virus run of the netlist
  after the clock tree (`make cts-activity`), checked on the routed layout by
  `make decap-tiles`.
* Releases 1.1 and 1.2 rebuilt from their release commit and compared with
  their checksums (`make release-1v1-check`, `make release-1v2-check`). The
  metal-change scripts (`make eco-layout`, `make eco-gds` with
  `flow/patch_route.tcl`, `flow/patch_splice.py` and `flow/patch_finish.tcl`,
  and `make gds-xor`) stay in the tree, outside the build and CI: they run at
  commit 5551ba6, where `make release-1v2` builds 1.2's ECO with them, and were
  not run on the layouts of 2.3 to 2.5. `make spares-report` still reads the
  spares of every layout.
* Release 2.1's clock gating (`doc/plan.rst`, *Clock gating*): a budget by
  register group from 2.0's tree-stage power table (`make gating-budget`,
  `runs/r14_gating_budget.tsv`), 83 new gates behind the clock-gate wrapper,
  every group left on a free clock listed with its reason, the tree stage's
  report of the gate enables and of setup across gated and free branches
  (`cts_gating.rpt`), and the budget against the measured power by group and
  the coverage by unit (`make gating-measured`). `make equivalence-1v2` proved
  2.1's gated netlist equal to 1.2's golden with each gate taken as an enable.
* The scan walk by hold slack after the tree (`doc/plan.rst`, *Modes and test*),
  the ECO stage's setup repair by sizing, and release 2.0 rebuilt from a352739
  and compared with its checksum (`make release-2v0-check`), whose DEF is the
  start of `[frozen]`.
* Release 2.2's fast grade (`doc/plan.rst`, *Clocks*, *Budgets*, *Clock tree and
  hold*): synthesis, placement and every repair in all four modes; each clock
  gate balanced against the flops that exchange data with it
  (`pnr/gate_balance.txt`), with the skew and class of every path under 1 ns of
  setup in `cts_gating.rpt`; the two-port memory's read clock on a tap; the SPI
  launch flop's tap chosen for the fast grade's budget (`pnr/spi_lead.txt`); the
  ECO stage's delay cells that hold does not need taken out or shortened, with
  decap in their sites; the hold margins from `make hold-difference` on 2.2's
  layout; the named paths in `func`, `func125` and `bist` with every memory's
  read and the SPI port (`make timing-paths-modes`); the locked bench at
  8.0 ns on the RTL and the routed netlist (`make bench-runs-125`, `make
  bench-netlist-125`), the timed BIST at both periods and both corners, and the
  fast grade's virus power and drop estimate (`make virus-power-125`, `make
  ir-estimate-125`). Release 2.1 is rebuilt from 3820154 and compared with its
  checksum (`make release-2v1-check`), and its DEF was the start of 2.2's `[frozen]`.
* Sign-off's fault `gate_finishing_shut` shows that the scan flush of the routed
  netlist catches the strip assembler's gate with its test enable stuck at 0, and
  `make hold-classes-1v1` compares the hold cells with 1.1's rebuilt layout.
* Release 2.3's mends (`doc/plan.rst`, *Resets*, *Modes and test*): the output
  reset reaches clk_mm through two clk_mm flops and clears the mm port
  synchronously, at the fourth to sixth `clk_mm` edge after the write, with the
  FIFO's read side reset before its write side, so no output of clk_mm's
  domain moves between `clk_mm` edges on a soft reset or BIST's hold; `scan_en`
  passes an AND with `test_mode` beside the pads; every crossing and exception
  has its true reason. The locked bench's monitor of the mm port's edges and its
  `scan_en` check pass on the RTL and the routed netlist at both periods. The
  new mutant survivor has a proof and sign-off's fault `out_ram_bypass_low`
  (`tb/README.rst`), and `make equivalence-selftest` shows that the equivalence
  job of the stitched netlist catches a changed reset value. Release 2.2 is
  rebuilt from 9e92061 and compared with its checksum (`make
  release-2v2-check`), and its DEF was the start of 2.3's `[frozen]`.
* Release 2.4's mend (`doc/plan.rst`, *Clocks*, *Resets*): the framer abandons
  a segment only while the output or pipeline reset is requested
  (`out_abandon`), and while the reset only waits for clk_mm to reach the
  output FIFO's read side it holds its FIFO write as a full FIFO does, so a
  strip captured after the clearing write is sent once clk_mm runs. The locked
  bench's `reset_out` run, which ends with that case, passes on the RTL and the
  routed netlist at both periods. Release 2.3 is rebuilt from 01ad0e3 and
  compared with its checksum (`make release-2v3-check`), and its DEF is the
  start of `[frozen]`.
* Release 2.5's mend (`flow/pdn.tcl`, *core grid*): the TopMetal2 straps start
  19 um above the core's lower edge, so the top VDD strap, which crosses the
  core's upper edge, keeps 5.24 um from the 10 um inner VSS ring, over the
  5 um of the kit's rule TM2.bR. `make wide-space` checks that rule on the
  chip's GDS and is one of the own checks. Release 2.4 is rebuilt from a0b24ab
  and compared with its checksum (`make release-2v4-check`).

### Open

`tb/pending` lists the locked bench's `spi` run at 8.0 ns (`make bench-runs-125`
and `make bench-netlist-125`). Its part `truncated_timing` takes the core cycle
at which `irq` rises after the strip's last pixel in its first frame and aims
the later frames' accesses from it. That edge repeats only where `clk_pix` is a
whole number of core periods, as at 8.62 ns. At 8.0 ns it moves by up to a pixel
period from frame to frame, and eight checks miss by as much (r18). The other
eleven runs, and the `spi` run's own parts with its `scan_en` check, pass at
8.0 ns, and the bench is locked. No locked limit misstates the requirements.
Known weaknesses:

* Sign-off's DRC passed 2.4 with its TM2.bR fault, and the kit's deck, run on
  its TopMetal2 table alone, deep and flat, printed no marker on 2.4's GDS.
  `make wide-space` checks that one rule by its own reading of the kit's rule
  table. Whether the deck misses other recommended rules in the same way was
  not examined, and no other rule has an own check.
* The SPI output's flop drives its pad through the two inverters of synthesis,
  not directly as the design review asked: over the 270 um from the core's last
  row to the pad's pin, the flop alone read 0.4 ns slower at the tree stage.
* The layout's timer reads the SPI output about 0.11 ns below sign-off, because
  it takes the budget from the reference register's early clock, so the tap is
  chosen on a pessimistic figure (+0.307 ns at the ECO stage, +0.418 ns at
  sign-off, r18). At 8.0 ns the output keeps 0.018 ns over its target.
* The gate balancing only moves late gates up the tree. Gates whose flops are
  early, as `u_row2.u_gate_s1` under the transform's `issue` paths (about 0.2 ns),
  stay, and the worst register path at 8.0 ns is one of them (+0.515 ns, r18).
* The scan walk still estimates each link's hold with the stitched link's load
  (11 links under the margin by its estimate, 29 by the timer, r17; r18's tree
  stage is the same). It was not
  mended, because the scan inputs' hold cells (131 in 127 chains, r18; 2.4: 130) are
  mostly single `sg13g2_buf_1` (114) added on the routed wires, where the
  walk's estimate plays no part.
* The fast grade's virus power reads about the same as the nominal one by the
  timer's model of the memories' clock energy (31.02 mW by `make
  virus-power-125` and by `make virus-power`, r18), and about 0.5 mW more with
  the memories' energy of the
  nominal run (r15). Both figures and the drop scaled from sign-off's are
  estimates (`doc/power.rst`).
* The gating budget's load rate is read from the outputs that toggle, a lower
  bound of each enable's rate, so its saving is an upper bound for groups that
  load in the window. `mm_valid` and `mm_sync` stay on a free clock.
* The two-port output memory's read clock now takes a tap six levels up its
  read side's tree, and hold at its inputs is kept by delay cells on them
  (113 of the hold and delay cells, at its write and BIST inputs as well, r18).
* The hold margins were measured on 2.2's dry-run layout (`make
  hold-difference`, r15) and not again on the release layouts of 2.2 to 2.5.
  Sign-off hold of 2.5 reads +0.124 ns against the 0.10 ns target.
* The SB2 tile with the most power holds no decap (r18), because the cells at
  SB2's pins and the channel's blockage leave 44 free sites, under the 60-site
  reserve; its neighbours hold 2.8 to 6.5 pF. No check measures dynamic supply noise.
  Decap fills each tile to four sites under the 60-site reserve at the route
  stage, because the last repair can free a few sites in a tile.
* The two mutant survivors (a clock gate's test enable stuck at 0 in the strip
  assembler, and the bypass input of the output macro's read-capture reset
  synchronizer stuck at 0 in `idc_reset_sync`) are proved equivalent at their
  module's outputs under assumptions that `tb/README.rst` lists: `scan_en` is 0
  for the first, `test_mode` is 0 for the second. Each is seen only in test
  mode, and sign-off's faults `gate_finishing_shut` and `out_ram_bypass_low`
  show that the scan flush of the routed netlist catches them.
* On an output or pipeline reset, the output FIFO's read side enters reset
  through an asynchronous clear that starts at a `clk_mm` edge, and the timer
  does not time that clear arc to the read side's flops; it has a full `clk_mm`
  period, 25 ns, before the next edge samples them.
* The worst VDD point of 2.5 (0.187%, r18), a clock buffer of clk_core's
  tree, is the single spot beside the pixel interface's clock gate
  `u_gate_valid` that also held the worst points of 2.3 and 2.4, well above the core around it
  (`doc/power.rst`); its cause was not traced, since it stays far under the
  1.6% limit.
* The mm port stops at the fourth to sixth `clk_mm` edge after the write's 24th
  rising `spi_sck`, by the two clocks' phase; the bench's runs saw the fourth
  and the fifth, so the sixth is argued, not seen.
* The scan flush checks one bit per falling-edge tail flop per capture. It runs
  without delays, and no ATPG patterns exist.
* The timed BIST run scales one extraction by 1.12 and 0.88 for its corners, as
  sign-off does, and times the memories only at their pins.
* A transaction whose `spi_cs_n` falls before the third clk_core edge after
  `rst_n` is ignored (doc/interface.rst), a rule of the RTL since 1.1.
* The pad currents come from sign-off's wire currents, which have no sense. A
  strap's sense is assumed, so the VSS pads' sum reads a few percent over the
  load.
* Metal2 fill reaches about 36% against the 35% minimum, and Metal1 fill also
  sits over the standard-cell rows, 0.42 um clear of the cells' metal.
* The hand-off Liberty models leave out the 5% OCV on clock-to-output, which
  the integrator applies with `set_timing_derate`, and are written at `func`'s
  period; the fast grade is integrated with `idc_func125.sdc` on the netlist
  and SPEF (`doc/integration.rst`).
* `tb/idc_tb.sv` keeps its own, fuller SPI task, and the dual-port memory
  model keeps its own copy of the stuck-bit logic.

## Releases

Releases 1.1 and 1.2 are rebuilt from commit 5551ba6 by that commit's own make,
in a worktree and build folder of their own under `build/release/`. The table
gives each synthesized netlist's SHA-256 and each routed DEF's MD5, which
`eco/base_1v1.sha256` and `eco/release.md5` hold for the rebuild checks. The
netlist of 1.2 is the golden of its ECO. It is rebuilt but not compared. 2.0's
synthesized netlist is byte for byte 1.2's golden netlist, and its routed DEF
repeated in three builds at four threads (r13). Release 2.0 is rebuilt from its
release commit a352739 in `build/release20/`, release 2.1 from 3820154 in
`build/release21/`, release 2.2 from 9e92061 in `build/release22/`, and
release 2.3 from 01ad0e3 in `build/release23/`, whose routed DEF is the start of
2.5's `[frozen]` as it was of 2.4's, and release 2.4 from a0b24ab in
`build/release24/`. 2.5's synthesized netlist is 2.4's.

| Release | Commit | Sign-off configuration | Synthesized netlist (SHA-256) | Routed DEF (MD5) | Rebuild |
|---|---|---|---|---|---|
| 1.0 | 87b5d1c | `signoff/idc.toml` at 87b5d1c | | | none, superseded by 1.1 on the same RTL |
| 1.1 | f3dc8d1 | `signoff/idc.toml` at 5551ba6 | e210bec4644b8aad4724511e7ffd8a0feff079ceeddd1babc798413d0c01babd | ecafecd710e3bb879af24aee4d836689 | `make release-1v1-check` |
| 1.2 | 5551ba6 | `signoff/idc_1v2.toml` at 5551ba6 | e88bc313a07be57d71a9d137b8318aa06cf4f019120ffa2b52c589c61b01b750 | b82e27a74ca2f5b8fac70274a8c2947a | `make release-1v2-check` |
| 2.0 | 113ead8 (records a352739) | `signoff/idc.toml` at a352739 | e88bc313a07be57d71a9d137b8318aa06cf4f019120ffa2b52c589c61b01b750 | 99a9befb5683a631dd513019ef0fd4be | `make release-2v0-check` |
| 2.1 | 3820154 | `signoff/idc.toml` at 3820154 | 412b1acc9950da16c2066adcbdc92f09f8910ea179449a3b4b87b598c9660749 | 826ff81fb03a6d794b78d2b127efafe6 | `make release-2v1-check` |
| 2.2, both grades | 9e92061 (records 19a0c38) | `signoff/idc.toml` at 9e92061 | 3a3d5898752bb31148f477770862de99ab36aaf1c3a17a3770f49c172634736a | ee792b2b9a084f8d84d99ffa0406d685 | `make release-2v2-check` |
| 2.3, both grades | 01ad0e3 (records b7e7429) | `signoff/idc.toml` at 01ad0e3 | f0f650bfd1f5302c284d678391f1b23c13a190f61a50225a76464fafde5d00c6 | a81d04849bcc3caca4d2c0fda67eb118 | `make release-2v3-check` |
| 2.4, both grades | a0b24ab (records 53c4d13) | `signoff/idc.toml` at a0b24ab | 4e07a8d945885623e8590fb811229118f16fae2549468745030c8f4dfb96ccd9 | 5d042c4a5416f85e0791ff89fb42f9ed | `make release-2v4-check` |
| 2.5, both grades | 7592a98 (records c510658) | `signoff/idc.toml` | 4e07a8d945885623e8590fb811229118f16fae2549468745030c8f4dfb96ccd9 | a18c96fe9291129047f8e944c19232c1 | `make gds`, `make signoff` |

## Building and testing

The tests are run by `bash .ci/run` (also `make test`), which installs what it
needs, runs the model's unit tests, sign-off's lock, design, bench, coverage
and mutant checks, synthesis, the layout through scan stitching and spares, the
placed-database check in every mode and the floorplan and scan check, each
with its self-test, equivalence of the stitched netlist and its spares with the
RTL and its self-test on a changed copy of the RTL, and early sign-off.
It ends with a line `ci: N passed, N failed`.

| Command | Result |
|---|---|
| `make model-test` | the model's unit tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make bench bench-runs` | builds the testbench and runs its twelve runs |
| `make bench-runs-125`, `make bench-netlist-125` | the same runs at the fast grade's 8.0 ns on the RTL and on the routed netlist (`tb/README.rst`) |
| `make regress` | the 512-line frame and every case, outside sign-off |
| `make synth` | synthesized netlist in `build/synth/` |
| `make spares`, `make gds` | the layout to the stitched placement with its spares, or to the filled GDS |
| `make check-place`, `make check-floorplan` | the placed database against the constraints and the floorplan and scan targets |
| `make equivalence` | proves the stitched netlist with its spares equal to the RTL |
| `make equivalence-selftest` | the same job on a copy of `rtl/` with `LIMIT`'s reset value changed, which must answer not equivalent |
| `make equivalence-1v2` | compares the synthesized netlist of `rtl/` with release 1.2's RTL (its release commit with its patch); it held for 2.0 to 2.2 and does not apply to 2.3 to 2.5, whose function differs, so it is outside CI |
| `make signoff-function`, `make signoff-early` | the sign-off checks that CI runs |
| `make signoff` | the rebuild of 2.3 (the `[frozen]` start), sign-off of 2.5 and `make own-checks`; fails if any part does |
| `make handoff` | the hand-off views of 2.5 (`build/handoff/`) |
| `make release-1v1-check`, `make release-1v2-check` | rebuild releases 1.1 and 1.2 from 5551ba6 and compare their checksums |
| `make release-2v0-check`, `make release-2v1-check`, `make release-2v2-check`, `make release-2v3-check`, `make release-2v4-check` | rebuild releases 2.0 to 2.4 from a352739, 3820154, 9e92061, 01ad0e3 and a0b24ab and compare their checksums |
| `make gating-budget`, `make gating-measured` | the clock-gating budget by register group from 2.0's tree stage, and this layout's power by group and coverage by unit against it |
| `make eco-layout`, `make eco-gds` | a metal-only change by the edit script `ECO_EDIT` on a base database (`flow/README.rst`); last run at 5551ba6 for release 1.2, not on the layouts of 2.3 to 2.5 |
| `make hold-difference` | each stage's hold of every endpoint against sign-off's, which sets the repair margins |
| `make bist-netlist` | memory BIST on the routed netlist with SDF, slow and fast, at 8.0 and 8.62 ns |
| `make virus-activity`, `make virus-power` | SAIF of the power-virus window from the routed netlist, and its power |
| `make virus-activity-125`, `make virus-power-125`, `make ir-estimate-125` | the same at 8.0 ns, and the fast grade's IR drop scaled from sign-off's (`doc/power.rst`) |
| `make cts-activity` | the same window on the clock-tree netlist and the power of each instance, which the route stage places decap by |
| `make mutant-proofs` | proofs that the mutant survivors change no output |
| `make pad-table` | the pad ring table of the integration notes |
| `make timing-paths` | the named timing paths on a sign-off run's parasitics |
| `make pad-currents` | the current of each core supply pad from sign-off's drop analysis |
| `make decap-capacitance`, `make decap-report` | the decap cells' capacitance and where the decap sits |
| `make hold-classes` | the routed layout's hold and delay cells by the pins at the end of their chains |
| `make hold-classes-1v1` | the same count beside release 1.1's layout, which `make release-1v1` rebuilds in `build/release/build` (`HOLD_BASE_DEF`); it fails without that layout |
| `make decap-tiles` | the decap of each 50 um tile against ten times what it switches per core cycle |
| `make wide-space` | TopMetal2 space beside lines wider than 5 um (the kit's TM2.bR) in the chip's GDS |

`build/` may be a link to a cache folder. Each layout stage restarts only when
the content of its inputs changes.

The project needs the `signoff` command, which is the project's sign-off, and
the tools named in [tools/README.rst](tools/README.rst), with their versions
and the step each one runs. Verilator, OpenROAD, KLayout and SymbiYosys serve
the bench, the pictures, the GDS and the proofs.
