LAPIDARY-FXAP design review
===========================

The plan was reviewed from the requirements alone by working concrete cases
through it: cycle counts against the control sample, number ranges, clock
phases, resets in the middle of transfers, mode changes, and the area, timing
and power budgets. Every finding below changed the plan. The last column
names the testbench run, model test or layout run that shows the fault is
gone. Findings R14 to R17 come from a second reading of the corrected plan.
Findings R18 to R23 come from a reading of the routed layout and its results,
R24 and R25 from the stream's cell counts and the first run of the kit's
DRC deck on the block, and R26 to R28 from a reading of the signed-off
database and power reports as an integrator would read them, and from a test
top built on the hand-off views. R29 to R35 come from the worst paths of
release 1.2's layout read by class at placement and global route, and from
a reading of the RTL changes that followed against the requirements and the
plan by a reviewer who had not seen them.
Some of them changed the design or a check, and the others are answered by a
measurement that is recorded with its run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A weight update that feeds one filtered sample a cycle into a lane
       chain reloads ``LANES + 7`` samples for every filter, tap block and
       microphone but multiplies for only 8 cycles with them. At 16 lanes that
       is 35,328 cycles, longer than the 32,256-cycle control sample.
     - high
     - A shadow window is filled one bank word (4 samples) a cycle during the
       previous microphone's 8 cycles, so a block of ``LANES`` weights takes
       65 cycles, 12,480 at 16 lanes.
     - Testbench workload run: ``update_cycles`` and ``sample_cycles``
       against the schedule's budgets.
   * - R2
     - Running the filtered-x on a shifting chain keeps only one lane busy a
       cycle (12,288 cycles), and the Gram rows need 768 words through a
       crossbar of one word a cycle, not 192 cycles.
     - high
     - Each lane holds one model coefficient while the six reference samples
       of that lag are broadcast into six accumulators. The Gram phase is
       budgeted by words read (5 a stream, 1,000 cycles in all).
     - Workload run: ``filterx_cycles`` and ``gram_cycles``.
   * - R3
     - With 135 slots a stream, ``xf(n)`` overwrites ``xf(n-135)`` before the
       downdate of lag 7 reads it. The Gram matrix then drifts and becomes
       indefinite within about a minute of operation.
     - high
     - 136 slots a stream (34 words, 6,528 of 6,656).
     - Model Gram test over 100,000 control samples; every Gram word checked
       in the workload run.
   * - R4
     - The next output was to be accumulated from the new weights, but no
       reference sample or weight reached the lanes for it and nothing summed
       across the lanes.
     - medium
     - Each lane holds the reference sample of its tap and multiplies it by
       the upper 24 bits of its new weight. An adder tree sums the lanes into
       four speaker totals.
     - Workload run: every anti-noise word and ``antinoise_latency_cycles``.
   * - R5
     - 32-bit Gram entries overflow (the diagonal reaches ``2^41.6``), a
       saturated entry leaves an offset that the recursion never removes, and
       random memory contents after reset or MBIST do the same. A
       regularization of 0 gives the reciprocal unit a zero pivot.
     - high
     - Row 0 is an exact 48-bit sum that wraps, older rows are rounded
       copies. All memories are cleared after rst_n and after MBIST. The
       regularization has a nonzero reset value and a floor of 64, and ``D``
       is clamped at 1.
     - Burst case in the workload run (Gram checked every sample), resets run
       (Gram checked after a reset in mid-traffic), axi run (0 reads back as
       64).
   * - R6
     - The AXI clock's phase was guessed from the release of reset. If the
       SoC's divider and the block's differ by one clk cycle, AXI inputs keep
       0.32 ns instead of 8.6 ns, and sign-off cannot see it.
     - high
     - New input ``clock_phase`` from the SoC's clock generator enables the
       axi_clk gate. rst_n no longer stops axi_clk.
     - Resets run releases rst_n in both phases of ``clock_phase`` with AXI
       transfers checked.
   * - R7
     - MBIST could start during a control sample. A_BIST_EN then rose while
       the sequencer wrote weights, the march overwrote every memory, and the
       lanes drove full-scale anti-noise. tap_trst_n in mid-march and rst_n
       with the start bit set repeat the fault.
     - high
     - A start is a request that the sequencer grants between control
       samples. Macros are parked around every A_BIST_EN change, the output is
       muted, the memories are cleared on exit and the models are invalid
       until reloaded.
     - Mbist run (request in mid-traffic, tap_trst_n mid-march, rst_n with
       start set) and the wrapper's assertion on every access near an
       A_BIST_EN change.
   * - R8
     - rst_n during a TAP status read clears done and fail on clk while the
       tck copy of done is still 1, so Capture-DR can read a failed test as
       passed.
     - medium
     - The status is copied into tck registers on the synchronized rise of
       done and is cleared only by tap_trst_n or a new start.
     - Resets run asserts rst_n in each tck cycle around Capture-DR of the
       status read.
   * - R9
     - Equal 240 um bands put the lane array at 66% of band 2 before the
       crossbar, sequencer and macro registers, above 77% in total, while
       band 1 sits at 11%.
     - high
     - Bands are sized from the synthesized unit areas (first estimate 150,
       330 and 240 um), and the lanes continue into the channels.
     - Placement run: band densities and global-route overflow in runs/.
   * - R10
     - SRAM input hold was budgeted from the control pins (0.38 ns). Data,
       mask and address pins need 1.05 ns at the slow corner, so about 5,100
       pins would take a delay cell each, 4.7% of cell area against the 2%
       limit.
     - medium
     - Shared input nets are repaired at their root, or the registers beside
       each macro launch on the falling edge, chosen from the hold-buffer
       count at the first clock tree. At most about 1,100 repaired SRAM nets.
     - Hold-buffer area script at the first clock tree and every later
       layout. Run r4_route: 1.57% of the cell area, but 1,584 repaired
       SRAM nets, so the bound of about 1,100 is not met and neither remedy
       is built yet.
   * - R11
     - Skew counted over clock-gate pins exceeds 0.6 ns by construction,
       because a gate that feeds more than eight flip-flops needs buffer
       levels below it.
     - medium
     - Skew is measured over flip-flop, latch and macro clock pins. Gates are
       tree nodes, and the levels under each gate are budgeted.
     - Insertion and skew script over every mode and corner on the routed,
       extracted layout. Run r4_signoff, on the sign-off's extraction:
       2.937 ns and 0.445 ns at the slow corner.
   * - R12
     - The grid could not be drawn: both rails' bars on one layer cross, and
       the turned reference-history macro's Metal4 supply stripes run parallel
       to Metal5.
     - medium
     - Both bars on TopMetal1 with Metal5 jumpers. The turned macro is fed
       from TopMetal1 through stacked vias.
     - Sign-off grid and ir checks on the first routed layout, with six taps
       per rail as the only sources.
   * - R13
     - The SRAM read path keeps about 0.38 ns, not 0.63 ns, for wire and
       skew at the slow corner.
     - medium
     - Budget corrected. The capture register sits beside each macro, and the
       macro clock may be scheduled up to 0.2 ns early.
     - Placed timing of every SRAM read path at the slow corner, in runs/.
   * - R14
     - The axi_clk gate was enabled from the register of ``clock_phase``
       itself. That register is high in the cycle after the one in which
       ``clock_phase`` is high, so axi_clk rose one clk cycle late, in
       antiphase to the SoC's AXI clock. Inputs launched 6.9 ns after the
       SoC's edge then had 0.85 ns to the block's edge, and a transfer taken
       on the wrong edge could be repeated by the SoC. Port delays refer to
       the internal axi_clk, so sign-off stays clean.
     - high
     - The gate is enabled from the inverse of the registered
       ``clock_phase``.
     - The testbench makes the SoC's AXI clock itself and checks that every
       change of an AXI output follows one of its rising edges.
   * - R15
     - After rst_n the memory clear left the model bank alone, so random
       power-up contents acted as secondary-path models once software set the
       step size, and the weights adapted in wrong directions. An rst_n in
       mid-MBIST did the same with march data, and the invalid flag stopped
       nothing.
     - high
     - The clear includes the model bank and clears MODELS_VALID. While
       MODELS_VALID is 0 every weight is written as 0, so the output is
       silent until software marks the load complete.
     - Resets run (outputs zero until the models are reloaded), mbist run.
   * - R16
     - With fail flags, rst_n could clear done and fail after the tck
       synchronizer had taken done, so the TAP copied an all-zero status and
       reported a finished test with no failures.
     - medium
     - Per-macro pass flags reset to 0 and are set only when a complete test
       ends without a mismatch, so a reset during the copy can only read as
       not passed.
     - Resets run, rst_n around Capture-DR with FAIL_INJECT set.
   * - R17
     - No production test reached the SRAMs' functional input pins. Scan
       holds A_MEN low and MBIST uses the separate BIST pins, so a stuck hold
       cell on a functional data pin passed both tests.
     - medium
     - After the march, MBIST writes and reads short address, data and mask
       patterns through every macro's functional port from its normal input
       registers, checked by the same comparators.
     - Mbist run (all pass flags set with the functional-port test included).
   * - R18
     - A master that keeps offering writes could hold off a MEM_DATA_LO read
       without bound, because the slave always took a waiting write first.
     - medium
     - Reads and writes take turns when both wait. Between the read address
       and read data handshakes at most one write response is given, as the
       interface description's same-resource table states.
     - Axi run, case ``read_among_writes``: ID, STATUS and MEM_DATA_LO reads
       among back-to-back writes to STEP_SIZE each return within 64 axi_clk
       cycles with at most one write response before the read data.
   * - R19
     - rst_n during a march drops A_BIST_EN and every other macro input at
       once, without the park cycles, so the access under way can corrupt the
       addressed word or word 0.
     - medium
     - No design change. The interface description, section Test access
       port, states what a macro can hold then and why the clear after the
       release makes it harmless.
     - Mbist run, rst_n in mid-march: words 0, 384 and 511 of every bank
       (0, 128 and 255 in banks 17 and 18) read 0, CONTROL reads 0, the
       first sample is silent, and reloading the models restores the Gram
       words.
   * - R20
     - The clock check timed mbist and shift with the func constraints, so the
       BIST multiplexers on the macro clock paths were never measured.
     - medium
     - The clock check loads each mode's own constraints and case analysis
       and times insertion and skew in that mode.
     - Clock run r5: the check confirms that each session timed its own
       mode. Mbist and shift give the func figures because no BIST
       multiplexer lies on a clock path.
   * - R21
     - In capture the 38 SRAM clock pins get no clock, so the registers behind
       A_DOUT capture data that no pattern controls.
     - low
     - No RTL change. The plan's test section lists what scan does not test
       (the macros, their inputs beyond the last register, the A_DOUT capture
       inputs, the test enables of the macro clock gates) and what covers
       each.
     - The march and the functional-port test of R17 (mbist run). The test
       enables of the macro clock gates stay untested and are listed as a
       weakness.
   * - R22
     - Hold buffers sit on 1,584 SRAM input nets against the bound of about
       1,100 nets that R10 set, at 1.57% of the cell area.
     - low
     - Keep the hold-buffer area under 2% of the cell area, and build one of
       R10's remedies if it passes 1.8%.
     - Hold-buffer check on each routed layout. On ``r9_route`` 1,574 SRAM
       input nets are behind a hold buffer, and the hold buffers take 1.640%
       of the cell area (1.573% on ``r7_route``), so no remedy was built.
   * - R23
     - The placement does not follow the plan's band table. The Gram and
       solve unit fills the west halves of bands 2 and 3 and the west strip,
       and the lanes fill the east halves.
     - low
     - The placement stands. By the band table, bands 2 and 3 would be 108%
       and 104% full, the wire from the Gram unit to the lanes would grow to
       33 mm, and every unit meets setup where it is placed.
     - Placement run ``placement_units_r4``: wire length and slack by unit,
       recorded in the plan's section Units as placed.
   * - R24
     - The stream added the copies of every cell that the kit's three SRAM
       files share, so each macro in the GDS flattened to 79 to 150 times
       its own shapes. Every flat operation on a macro, the DRC deck and
       the chip-level checks of the integrator among them, paid for it.
     - high
     - The build merges the SRAM files into one layout, each shared cell once
       after an XOR check that its copies are equal, and the stream takes
       that layout.
     - Own check ``make gds_cells`` on each stream, with its bad-input cases
       (``runs/gds_cells.rst``).
   * - R25
     - The floorplan snapped each SRAM tier down to the row grid, so the
       gap of 3.78 um planned between tiers 2 and 3 became 1.44 um. The
       macros' n-wells reach their edges, and the kit's deck found 780
       NW.b1 markers (p-well under 1.8 um between n-wells) along that gap.
     - high
     - A tier above a gap is raised by horizontal track pitches (0.42 um)
       wherever the snap leaves less than 2.1 um. Tier 3 now sits 2.28 um
       above tier 2, and tier 5 stays 5.22 um above tier 4. A raise by a whole
       row moved the placement enough to lose 1.1 ns of setup (``r8_route``).
     - The sign-off's drc check on the layout of ``r9_route``
       (``runs/layout_r9.rst``).
   * - R26
     - Synthesis drove the 14 constant outputs antinoise_data[31:18] and an
       internal buffer from one tie cell, so the 14 ports shared one net.
       The chip's LVS would report a short wherever the SoC takes two of
       them to different nets, and the chip's antenna check would see all
       14 pins' wire on one tie output.
     - high
     - An ECO on the signed-off database gives each port its own tie cell
       in free filler space beside its pin and routes only the changed nets
       again. No placed cell moves.
     - Own check ``make port_nets``, which fails on the DEF before the ECO;
       the sign-off's frozen check and goals on the ECO
       (``runs/tie_eco_r10.rst``).
   * - R27
     - The power analysis gave the 19 SRAMs 0.034 mW together. It weighs
       the access energy on A_CLK by the enables' separate probabilities,
       while A_CLK only pulses with A_MEN high, so the access power, about
       6 mW, was missing from the power and IR-drop figures.
     - medium
     - Accesses are counted on the update window of the workload and priced
       from the typical Liberty. Each macro type's worst instance goes to the
       sign-off as a fixed power for every instance of that type.
     - ``make sram_power`` and its cases; the sign-off's power and ir checks
       with the figures (``runs/sram_power.rst``).
   * - R28
     - The abstract's obstruction bands covered 208 of the 224 signal pins,
       which gave a router marker at a test top, and the timing models were
       written from func only, so in shift and capture they missed the
       scan_out paths and the reset arcs (rst_n setup up to 6.7 ns
       optimistic).
     - medium
     - The abstract cuts each signal pin free by its layer's spacing after a
       check against the DEF, and shift and capture have models of their own.
       22 inputs with long wires inside the block stay up to 70 ps optimistic
       for hold in the model, which needs buffers in a new layout.
     - ``make top_views``, its cases and ``make views_faults``
       (``runs/top_views_r10.rst``).
   * - R29
     - 22 inputs ran 0.12 to 0.27 pF of wire to their first buffer, because
       the port buffers were placed beside their loads. The SoC's driver saw
       that load, and the timing models were up to 70.4 ps optimistic for
       hold on these pins.
     - medium
     - Every signal input drives one buffer and every signal output is
       driven by one, or by a tie cell of its own, each placed in the free
       site nearest its pin and fixed before global placement. Pins stay off
       the edges that macros face.
     - Own check ``make port_load`` (0.030 pF at most, fails on r9_route,
       ``runs/port_load_r9.rst``); ``make top_views`` with no known miss.
   * - R30
     - Setup stood at -2.148 ns at global route and closed only in the routed
       repair. Repeaters were sg13g2_buf_1 driving 0.2 pF at 1.2 ns of slew,
       nets that went round the macros were longer than placement saw, and
       one detoured net alone cost 2.4 ns.
     - high
     - Repeaters meet a 0.6 to 0.75 ns slew bound, placement and the tree
       repair with margin, and global route repairs setup twice on its own
       estimate. The flow stops before detailed routing where setup at
       global route is worse than -0.388 ns.
     - The global route stage's figures and class report in every run
       (``runs/layout_r11.rst``).
   * - R31
     - The MBIST expected word and the port-test bus were broadcast from
       single registers in the controller to all 19 wrappers, the worst
       setup paths at release 1.2's sign-off (+0.036 ns).
     - medium
     - The controller sends a short descriptor one cycle earlier and each
       wrapper registers and expands it, so a compare keeps its cycle; the
       port-test operation passes a local copy and reaches its macro one
       cycle later, with a longer flush. The BIST-port pins stay on the
       shared registers, where hold is repaired once at the root.
     - Bench runs mbist and tap (10,367 cycles), mutants and ``make
       mbist_tap_gate`` on the final netlist.
   * - R32
     - The locked bench checks only all-pass and all-fail, so a flush one or
       two cycles short, which drops the last port-test compares, would pass
       it.
     - medium
     - An assertion in the controller requires every compare to have reached
       the mismatch flags when the pass flags are taken.
     - Bench run mbist, which fails on a copy of the RTL whose flush ends
       two cycles early.
   * - R33
     - The operand selects and the accumulate controls left one register in
       the sequencer for the multipliers and accumulators of all eight
       lanes, the worst routed paths of the next layout (+0.029 ns).
     - medium
     - The sequencer sends them one cycle early and every lane registers its
       own copy.
     - Bench, all eight runs; equivalence of the final netlist.
   * - R34
     - The released setup margin was 0.036 ns, so any later ECO started with
       none.
     - medium
     - The block's configuration holds a goal of 0.155 ns of setup slack in
       every mode at the slow corner, and the routed repair aims at 0.19 ns.
     - The sign-off's goals check in the whole run.
   * - R35
     - The mend stage edited wires by hand at the turned bank 17, where the
       first Metal2 track ran 0.16 um outside the pin column and the
       router's jogs on it ended 0.20 um apart.
     - low
     - The floorplan moves the bank 0.39 um so that a Metal2 track runs
       through its pin column, and the mend stage edits no wire.
     - The route stage's marker count (``runs/bank17_pins.rst``).
   * - R36
     - The tree builder hung clock branches across the macro tiers, where no
       wire can run north to south, and the router took them round through
       the channels: skew 0.792 ns against 0.6 ns on release 2.0, and up to
       0.8 ns late branches on global routes with a tighter skew bound.
     - high
     - Each logic band's sinks hang from a buffer of their own, a tree
       buffer left across a tier is moved clear, the tree stage stops on any
       clock load still across a tier, and the skew bound is 0.1 ns.
     - ``make clock_tree_check`` on the sign-off's extraction and ``make
       clock_sinks`` (run record Clock tree r12).
   * - R37
     - With the macros clocked on time with the registers, every SRAM input
       needs about 0.3 ns of hold delay at the fast corner, and the hold
       cells passed 2% of the cell area.
     - medium
     - Each macro's clock gate moves up the tree until the macro's clock
       leads the registers' 5th percentile by 0.1 ns.
     - ``make hold_buffers`` and the sign-off's slack check in every mode
       and corner.
   * - R38
     - The scan flop carried a Q_N output that no flop uses, 5.4 um2 on
       each of 17,788 flops, and the routed cells took 65.3% of the area
       beside the macros against 62 +- 1%.
     - medium
     - The scan stage swaps each flop for ``sg13g2_sdfrbpq_1``, the same
       scan flop without Q_N.
     - ``make outline_check``, equivalence of the final netlist, scan shift
       through all 16 chains (run record Area r12).
