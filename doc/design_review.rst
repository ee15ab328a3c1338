=====================
Design review record
=====================

The plan was reviewed against the customer's requirements before any design
work, by reviewers who had no part in it and who worked concrete cases through
it. Each row below is a fault that they showed, with the fix that the
specification now carries and the test or run that covers it. A second reading
of the plan raised the cases S1 and S2. The plan of release 1.2, a change in
metal alone, was reviewed in the same way, and its faults are the rows E1 to
E4. The plan of release 2.0, a new layout that takes back the cells and area
that 1.1 spent on hold repair, was reviewed in one round by one reviewer with no
part in it, who showed the five faults H1 to H5. The plan of release 2.1, which
gates the idle registers and walks the scan chains by hold slack, was reviewed
the same way, and its three faults are the rows G1 to G3. The plan of release
2.2, a fast grade of the same chip with the core clock at 125 MHz, was reviewed
in one round as well, and its faults are the rows K1 to K3. The state column says
what has been run at the commit named in the README.

.. list-table::
   :header-rows: 1
   :widths: 5 9 40 30 24 10

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - R1
     - critical
     - A sizing pass from group maxima and D alone gives {5,0,0,0} and
       {5,1,1,1} the same length, although they code to 13 and 16 bits (a zero
       sends no sign). Every natural byte count, and each later ``mm_sync``,
       would be wrong.
     - The closed form also counts each group's nonzero coefficients. The code
       stays fixed.
     - model unit test (closed form against emitted bits); bench compares every
       header with the model on natural, noise, sparse and all-zero strips
     - passed in the model tests and every bench run
   * - R2
     - major
     - Counted from the ``clk_core`` pad, the SPI output leaves 0.3 ns for the
       clock pad and tree.
     - SPI is asynchronous and oversampled, so its 45% counts from the mean
       clock arrival at the registers. The MISO flop sits at its pad.
     - sign-off timing in ``func`` and ``bist``, slow and fast
     - passed in sign-off slack
   * - R3
     - minor
     - Without a frame height the framer learns that a strip is the last only
       when ``pix_fval`` falls, after the header has gone.
     - LINES register (8 to 512 in steps of eight). An early or late
       ``pix_fval`` is a framing error.
     - bench runs with 8-, 16- and 512-line frames and with framing errors
     - passed in the runs ``frames``, ``natural`` and ``framing`` and the 512-line regression
   * - R4
     - major
     - A soft reset in mid-segment leaves a cut segment in the FIFO, so counting
       bytes puts ``mm_sync`` on a data word.
     - Counts are exact. The pipeline reset implies the output reset, which
       flushes both FIFO sides, and the framer drops words until its next
       header.
     - bench: each reset in mid-segment, ``mm_sync`` checked on the next header
     - passed in the runs ``reset_out`` and ``reset_pipe``
   * - R5
     - major
     - A pixel reset alone moves the write pointer to 0 while the read pointer
       stays, so the core reads stale entries and a partial frame.
     - The pixel reset clears the FIFO's read side through a synchronized copy.
       Nothing is forwarded until the next rising ``pix_fval``.
     - bench: pixel reset in mid-line
     - passed in the run ``reset_pix``
   * - R6
     - major
     - The two-port macro's Liberty times ``B_DOUT`` from ``B_CLK`` only, so
       BIST reads at 116 MHz would cross clocks untimed.
     - ``idc_clock_mux`` puts clk_core on the read side while BIST runs.
     - sign-off timing in ``bist``; BIST on the final netlist, at zero delay
       in sign-off and with SDF at the slow and fast corners
       (``make bist-netlist``); crossings
     - passed in sign-off timing in ``bist``, crossings, and BIST on the final
       netlist at zero delay and with SDF (r09, r11)
   * - R7
     - minor
     - BIST started while frames flow overwrites the strip being coded.
     - A start needs both reset bits, else an error bit is set. Memory enables
       are low for a cycle around each BIST enable change.
     - bench: BIST pass, refused start, detected stuck bit
     - passed in the run ``bist``
   * - R8
     - minor
     - With ``scan_en`` held in every mode the scan enable tree and the capture
       cycle are never timed.
     - ``shift`` holds only ``test_mode``. ``scan_en`` and ``rst_n`` are timed.
     - sign-off timing in ``shift``; scan flush simulation
     - passed in sign-off slack in ``shift`` and the scan flush
   * - R9
     - major
     - The macro columns of the first plan did not fit between the strip-store
       bands or along the west edge.
     - SIG unrotated in the encoder band, OUT alone on the east edge, L1 over L3
       at the west edge and L2 in a second column.
     - floorplan script and the CI floorplan check
     - passed in the floorplan check
   * - R10
     - major
     - The 16-line virus run keeps every unit busy for only about 18% of its
       cycles, so whole-run power understates the hot spot.
     - The workload prints the window of the first segment's coding, and power
       and IR are taken over it.
     - sign-off power and IR; the project's 1.25x and clock-buffer IR script
     - passed in sign-off power and IR and the clock-buffer IR script (r09, r11)
   * - R11
     - major
     - The mm hold from the pad reaches zero at a 2.0 ns tree, and at 3.5 ns the
       output misses by 0.19 ns.
     - The pixel and mm budgets count from the clock pad. The tree aims at
       2.0 ns.
     - sign-off slack on ``mm_*``; the project's clock insertion script
     - passed in sign-off slack and the clk_mm insertion script (r09, r11)
   * - S1
     - major
     - A pipeline reset alone left pixel capture running, so its FIFO overflowed
       and the transform restarted mid-frame. A pixel reset alone left the
       transform's partial strip for the next frame to complete.
     - The pipeline reset implies the pixel reset. The pixel reset drops the
       partial strip in the transform and the assembler. After either, capture
       resumes at the next rising ``pix_fval``.
     - bench: each reset alone during a frame, the stream checked against the
       model
     - passed in the runs ``reset_pipe`` and ``reset_pix``
   * - S2
     - major
     - The reset bits that guard BIST were checked only at the start, so
       clearing them during a run let traffic meet macros still on their BIST
       ports and a switched clock mux.
     - The hardware holds the pipeline and output resets while BIST runs and
       until the clock mux is back on clk_mm.
     - bench: reset bits cleared during a BIST run
     - passed in the run ``bist``
   * - E1
     - critical
     - Release 1.2 edited ``rtl/idc_regs.v`` and ``rtl/idc_core.v`` in place.
       Every base stage reads ``rtl/``, so the base would have been
       synthesized with the new bits, the frozen start would have been a
       layout that was never released, and 1.1's bench and gate simulation
       would have run against 1.2's RTL.
     - The RTL, model and testbench of 1.1 stay as they are. 1.2's change is a
       patch in ``eco/`` that make applies to a copy, the golden of 1.2. The
       rebuilt base is compared with release 1.1's netlist, DEF and GDS.
     - base rebuild checksums against r11; sign-off of the 1.2 configuration
       (frozen, equiv, rtl, gatesim)
     - synthesized netlist and routed DEF equal to r11's (r12); frozen, equiv
       and rtl in r12
   * - E2
     - major
     - The settings registers' gated clock was thought to have four full
       leaves, and the reset and scan enable nets may be full too, so hanging
       ``IRQ_EN[2]`` on any of them would break the fanout limit while no cell
       may be added.
     - The ECO script lists the nets with room within reach in 1.1's final
       database and picks one, or moves the flop to a cluster nearer a net with
       room. The gated leaves had room; every clk_core leaf near the register
       file had 8 sinks, so ``STATUS[2]`` went to a cluster 170 um away beside a
       leaf with 7.
     - sign-off electrical; the ECO script's printed loads
     - the script's table (most loads 8), sign-off electrical in r12
   * - E3
     - major
     - The router, run on a routed database, moves neighbouring wires and clock
       trunks whatever FIXED or dont_touch says, so Metal5 and the clock tree
       could not both stay as they were, and clock arrivals near ``u_spi`` would
       move the SPI output path.
     - The patch's nets are routed in a scratch database in which every other
       net is special wiring, then spliced into the patched DEF. The GDS XOR
       by layer fails on any base layer and lists the metal masks that change.
     - GDS XOR against 1.1; sign-off frozen (clock tree) and slack
     - GDS XOR, frozen and slack in r12
   * - E4
     - major
     - ``IRQ_EN[2]`` on the gated clock with its scan input from an ungated
       leaf, or write data through a mux, can miss hold at the fast corner by
       the gated branch's skew, and a long branch of ``header_truncated`` into
       a small gate can break the antenna ratio. 1.1 fixed both by adding cells.
     - Each new flop joins its chain between two flops of its own leaf; the
       patch is routed with the router's layer bridges for antennas; no hold
       or antenna repair of 1.1 runs on 1.2. Hold of both new flops is timed in
       every mode at the fast corner.
     - sign-off slack (hold) and antenna; the named hold paths in the 1.2 record
     - sign-off slack and antenna in r12; named hold paths in r12
   * - H1
     - major
     - Decap was to be placed before the detailed route from the virus
       activity, which exists only for the routed netlist, so after the
       decap. The last hold repair also runs after the detailed route and
       needs free sites near the pins that it repairs, which the decap would
       take.
     - The route stage places decap from the virus activity of the netlist
       after the clock tree (``make cts-activity``). Each 50 um tile keeps a
       stated reserve of free sites for the last repair, twice the most that
       it took in one tile. ``make decap-tiles`` checks each tile on the
       routed layout with sign-off's power.
     - ``make decap-tiles`` on 2.0, seen failing on 1.1 (54 tiles); sign-off
       hold and drc
     - passed in r13: 355 of 531 tiles at ten times and 176 full to their reserve, none short with room; sign-off hold +0.121 ns and drc 0 markers
   * - H2
     - major
     - The tree builder ignores pin latencies, so an insertion delay given at
       the memories' clock pins would not lead their clocks. The memories would
       keep the arrival of the flops that feed them, and their hold arcs of up
       to 0.34 ns at the fast corner would keep the delay cells that 1.1 put
       on their inputs (526 cells).
     - Each single-port memory's clock pins move up the tree on a tap buffer,
       a level at a time, until hold into the memory meets the repair margin
       at both corners. Setup into the memory is timed at each level and
       never falls under 0.4 ns at the slow corner.
     - sign-off slack in every mode; ``make hold-classes``, 1.1 against 2.0;
       the named paths into each memory
     - passed in r13: sign-off slack in every mode (setup +0.452, hold +0.121 ns); single-port memory cells 526 to 44; setup into the memories +1.83 ns or more
   * - H3
     - major
     - A tap on the two-port memory's ``B_CLK`` would lead its read side. In
       ``bist`` that side runs on clk_core, and hold into the output FIFO's
       pointer synchronizer, 1.1's worst hold path, would break.
     - The read side stays as in 1.1, with delay cells on the ``B`` pins.
     - sign-off hold in ``func``, ``shift`` and ``bist`` at the fast corner
     - passed in r13: hold +0.121 ns in func, shift and bist at the fast corner
   * - H4
     - major
     - Releases 1.1 and 1.2 must stay buildable to their checksums, but this
       tree holds 1.2's function in ``rtl/`` and 2.0's flow, so it can build
       neither, and no checksum of 1.2's routed DEF had been recorded.
     - Both releases are rebuilt only in one worktree of 5551ba6 by that
       commit's make at four threads, as the recorded builds were made. 1.2's
       DEF checksum is the one that two clean builds gave. ``make signoff``
       rebuilds 1.1, whose DEF is the start of the frozen check, and 1.2 has a
       target of its own.
     - ``make release-1v1-check`` and ``make release-1v2-check``; the README's
       release table
     - passed in r13: both rebuilds gave the recorded checksums
   * - H5
     - major
     - 1.1's margin of the last repair (0.13 ns) was found by trial on the
       worst slack that sign-off read, not from how far each stage's timer
       reads from sign-off's at each endpoint. A margin too small leaves hold
       misses to sign-off, and one too large pads endpoints that need nothing.
     - The last repair takes 0.10 ns plus the most that its extraction reads
       above sign-off near failing endpoints (``make hold-difference``), and
       the earlier repairs take 0.10 ns plus the median of their estimates'
       difference.
     - sign-off hold; the margins and the table of hold cells in the run record
     - passed in r13: margin 0.126 ns, sign-off hold +0.121 ns, 336 hold and delay cells
   * - G1
     - major
     - 2.0's walk took the nearest flop that met its arrival rule and jumped to
       the latest arrival where none was left, so 101 hops over 200 um carried
       53 mm of its 138 mm of scan links. A bound on hop length under the same
       rule leaves no legal hop there, and gating adds leaves, so the wire
       would stay near 2.0's 1.877 m.
     - A hop may go to a later-clocked flop when the timer gives the link fast
       hold slack of at least the tree stage's margin in ``shift``; the walk
       takes the nearest such flop, and beyond 100 um the flop within reach
       with the most slack. The hold cells of the new hops count against 695.
     - routed wire against 1.1's 1.794 m; sign-off hold in ``shift``; ``make
       hold-classes``
     - passed in r14: routed wire 1.742 m against 1.794 m (2.0: 1.877 m); sign-off hold in shift +0.122 ns at fast; 549 hold and delay cells, 103 of them on scan inputs
   * - G2
     - major
     - 545 of the 1,305 enabled flops on free clocks switch in the virus window,
       so gating them saves little, while the 760 idle ones draw 3.64 mW. With
       gates of 1.9 uW each, a threshold of eight bits reaches about 34.0 mW
       with no margin.
     - Each group's saving is budgeted from 2.0's tree-stage power table before
       the layout (``make gating-budget``), idle groups are gated down to one
       bit, and the target is 34.5 mW. The scan saving stays out of the budget.
     - sign-off power in the virus window; the record's budget against the
       measured power by group
     - passed in r14: sign-off power 31.27 mW against 34.5 mW; the budgeted groups' flops fall from 5.93 to 1.35 mW at the tree stage against a budget of 4.46 mW (``make gating-measured``)
   * - G3
     - major
     - ``spi_miso`` is a one-bit register with an enable, idle in the window.
       Gated, it would lose its clock tap, since the tap procedure climbs
       buffers only, and its output path would fall from +0.56 ns to about
       +0.27 ns.
     - Every register whose clock pin takes a tap (the SPI launch flop and the
       memories' clock pins) stays on its free branch, listed with that reason.
     - sign-off slack of ``spi_*`` in ``func`` and ``bist`` at slow
     - passed in r14: ``spi_miso`` stays on its free branch and takes its tap three levels up; its output path keeps +0.584 ns in func and bist at slow
   * - K1
     - major
     - ``spi_miso`` at 8.0 ns must finish within 4.16 ns of the registers' mean
       clock arrival, 0.32 ns less than at 8.62 ns. 2.1's +0.584 ns, 0.29 ns of
       it from the launch flop's tap, becomes about +0.26 ns against +0.40 ns.
       The tree stage capped the lead at 0.4 ns, and the 30 mA pad is no faster
       than the 16 mA one into 5 pF.
     - The SPI output is budgeted for the fast grade: a lead of about 0.45 ns at
       the slow corner, inside sign-off's 0.5 ns window for port registers at
       every corner, from the tap on the tree net near the flop that gives it,
       and the flop's scan link to the flop beside it. The flop driving its pad
       with no buffer was tried and read 0.4 ns worse over the 270 um to the
       pad's pin, so synthesis's two inverters stay.
     - sign-off slack of ``spi_*`` in ``func125`` and ``bist`` at slow; sign-off
       ``clocks`` at every corner
     - passed in r15: ``spi_miso`` +0.454 ns in ``func125`` and +0.460 ns in ``bist`` at slow (2.1 at 8.0 ns: +0.261 ns); its flop 0.415 ns ahead of the mean at slow, 0.256 at typical and 0.162 at fast; the flop drives its pad through two inverters (*SPI output lead* in the specification)
   * - K2
     - major
     - BIST is started over SPI and runs on the board's core clock, so a fast
       part runs it at 125 MHz, while the plan timed ``bist`` at 8.62 ns only.
       The two-port macro's read on clk_core (6.56 to 6.70 ns at slow, about
       7.0 ns derated, against 7.76 ns) had no tap, and 2.1's ``bist`` worst
       bounds such a path only near -0.08 ns at 8.0 ns.
     - ``bist`` is timed at 8.0 ns, which covers BIST at 116 MHz too. The
       two-port read clock climbs its tree like the single-port memories', with
       hold kept by delay on the data inputs. Every memory's read is a named
       path in ``func125`` and ``bist``, and the timed BIST on the final netlist
       runs at both periods and both corners.
     - sign-off setup in ``bist``; the named memory paths; the timed BIST at 8.0
       and 8.62 ns
     - passed in r15: ``bist`` setup +0.460 ns at slow, +0.538 ns between registers; the output memory's read in ``bist`` +1.027 ns (2.1 at 8.0 ns: +0.335 ns); the timed BIST on the final netlist passed at 8.0 and 8.62 ns at both corners, 44 runs with their self-tests
   * - K3
     - moderate
     - The plan claimed a segment in about 85 us at 125 MHz, but the bench
       measures a segment to the mm port's last half-word, and the 40 MHz port
       drains a noise segment in about 91 us, so the run at 8.0 ns prints about
       11,450 cycles. No target fails, but the README would claim a gain that
       no run shows.
     - The plan gives the coding passes' gain (7,680 cycles, 61 us against
       66 us) and the measured figures of the run at 8.0 ns.
     - the workload run at ``+period_ns=8.0``
     - passed in r15: 11,358 segment and 47,065 workload cycles at 8.0 ns on the RTL and the routed netlist, in the specification; that target fails on the bench's ``spi`` run, which ``tb/pending`` lists
