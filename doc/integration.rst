LAPIDARY-FXAP integration notes
===============================

LAPIDARY-FXAP is a filtered-x affine-projection road-noise controller,
hardened flat in IHP SG13G2 at 129.024 MHz. It holds about 100,000 cells and
19 SRAM macros, with full scan in 16 chains, memory BIST and an IEEE 1149.1
TAP. The ports and registers are described in the interface description,
and the arithmetic and schedule in the design plan.

Outline and placement
---------------------

The die is 3329.28 um wide and 2079.00 um high (1.6:1). The core of
3195.84 um by 1995.84 um sits inside a margin of 41.58 um at the north and
south edges, which carries the TopMetal1 supply bars, and 66.72 um at the
west and east edges. The abstract declares no symmetry, so place the block
unrotated. The pin plan puts the sample stream on the west edge, the
anti-noise stream on the east, AXI on the north and the TAP and scan ports
on the south, with clk, rst_n and clock_phase at the southwest corner next
to the SoC's clock generator.

The abstract carries obstructions on Metal1 to Metal5 over most of the
die, and on TopMetal1 over both bar pairs (x 66.72 to 3262.56 um) and
the strap field between them, with the 12 supply squares cut out. Nothing
is drawn on TopMetal2. The block routes signals up to Metal5.

Pins
----

The 224 signal pins lie on the die edge as placed in the layout, only where
no macro faces the edge. The counts below were taken from the LEF abstract
of release 2.2 (``views/lapidary_fxap.lef``, layout ``r13_route``).

=======  =========  ====  ================================================================
Edge     Layer      Pins  Ports
=======  =========  ====  ================================================================
North    Metal2     114   Every AXI port (``axi_*``)
South    Metal2     39    The TAP (``tap_*``) and scan ports (``scan_*``)
West     Metal3     37    clk, rst_n, clock_phase and the sample stream (``sample_*``)
East     Metal3     34    The anti-noise stream (``antinoise_*``)
Bars     TopMetal1  12    6 VDD and 6 VSS squares of 14 um
=======  =========  ====  ================================================================

Sixteen inputs are read by no cell: axi_araddr[1:0], axi_awaddr[1:0],
axi_wstrb[3:0] and sample_data[31:24]. Every other input drives one
sg13g2_buf_4, and every output is driven by one, placed in the core row
nearest its pin, at most 74.4 um away, so every signal pin's net is short
(0.012 pF at most at the slow corner's extraction of the flow).
antinoise_data[31:18] are constant zero, each driven by a tie cell of its
own (sg13g2_tielo) placed the same way, so no two pins of the block share a
net. The abstract gives each of these pins the tie's diffusion area and no
gate area.

Supply
------

The block's grid uses Metal1 rails, Metal5 horizontal straps and TopMetal1
vertical straps. Two TopMetal1 bars run along the north edge and two along
the south edge, VDD outside and VSS inside. You feed each rail through six
taps, three on each bar pair, made from your TopMetal2 grid down onto the
14 um squares at these centres:

=====  ========  ========  ==================================
Rail   Edge      y (um)    x of the three tap centres (um)
=====  ========  ========  ==================================
VDD    South     10.0      599.36, 1664.64, 2729.92
VSS    South     28.0      599.36, 1664.64, 2729.92
VSS    North     2051.0    599.36, 1664.64, 2729.92
VDD    North     2069.0    599.36, 1664.64, 2729.92
=====  ========  ========  ==================================

The block's static IR-drop analysis takes these twelve points as its only
sources, so connect every one of them. The specification's limit on static
drop is 1.6% on each rail at the update-phase power, which is the requirement
of 2% at 1.25 times that power.

Because the block draws no TopMetal2, your straps may cross it anywhere.
Among your own TopMetal2 lines over the block keep the kit's rule TM2.bR,
a minimum space of 5.0 um where at least one line is wider than 5.0 um and
the two run parallel for more than 50.0 um. The block's own TopMetal2
spacing check finds no shape to measure, so it cannot check your grid.

Clocks
------

========  =====================================  ==========================  ==============
Clock     Source                                 Period                      Modes
========  =====================================  ==========================  ==============
clk       Port clk                               7.7505 ns (129.024 MHz)     func, mbist
clk       Port clk                               40 ns (25 MHz)              shift, capture
axi_clk   Gate in the clock and reset unit       15.501 ns (64.512 MHz)      func, mbist
tck       Port tap_tck                           50 ns (20 MHz)              all
========  =====================================  ==========================  ==============

Your clock generator must drive clock_phase high during the clk cycle
before each rising edge of your AXI clock, and your AXI clock must rise on
a rising edge of clk. The block registers clock_phase on clk and enables
its axi_clk gate with the inverse of that register, so axi_clk rises
exactly on the clk edges that end a cycle in which clock_phase was high.
These are your AXI clock edges. Every AXI input is captured, and every AXI
output launched, on such an edge, and the next transfer follows two clk
periods later. The clock_phase register has no reset, so axi_clk runs
through rst_n.

The timing models refer the AXI arcs to clk. In func and mbist, when you
time the block as its timing model, apply a multicycle of 2 for setup and
1 for hold to the paths between the AXI ports and your AXI registers, or
the timer will check them against the next clk edge. Use ``-end`` for your
registers that drive AXI inputs and ``-start`` for your registers that
capture AXI outputs::

    set_multicycle_path -setup 2 -end -from $axi_input_registers
    set_multicycle_path -hold 1 -end -from $axi_input_registers
    set_multicycle_path -setup 2 -start -to $axi_output_registers
    set_multicycle_path -hold 1 -start -to $axi_output_registers

Apply no AXI multicycle when you time the block flat, with its netlist and
the generated axi_clk of its SDC view, which already captures and launches
the AXI ports on every second clk edge, and none in shift and capture,
where clk itself clocks the block's AXI registers. The testbench checks
that every change of an AXI output follows one of your AXI clock edges (the
design review table, finding R14).

tap_tck is asynchronous to clk and axi_clk, so treat it as such at the top.
The MBIST start, done, running and fail-inject levels cross in two-flop
synchronizers, whose paths are bounded to one clk period inside.

The clk tree starts at a buffer beside the clk pin. The specification
limits its insertion delay to 3.0 ns and its skew to 0.6 ns over
flip-flop, latch and macro clock pins (the design review table, finding
R11). Allow for the insertion in your own tree. The timing models carry it
as the clock tree path of clk. In capture the 38 macro clock pins (A_CLK
and A_BIST_CLK of the 19 macros) get no clock.

Resets
------

==========  ===========================================  ======================  ==============================
Reset       Clears                                       Minimum low             Release
==========  ===========================================  ======================  ==============================
rst_n       All clk and axi_clk logic outside the TAP    4 clk cycles (31 ns)    Synchronizer, clk then axi_clk
tap_trst_n  The TAP, MBIST control and status copy       1 tck cycle (50 ns)     Asynchronous
==========  ===========================================  ======================  ==============================

Both are active low and asserted asynchronously. The first read is taken on
the second axi_clk edge after rst_n rises, or the third when rst_n rises in
a cycle in which clock_phase is high. A write, whose ready is registered, is
taken one axi_clk edge later. After rst_n the block clears all 19 memories
in 512 clk cycles with sample_ready low, and MODELS_VALID reads 0 until you
reload the models (the interface description, section Loading the models).
The TAP also reaches Test-Logic-Reset after five tck cycles with tap_tms
high. Test-Logic-Reset, however it is reached, clears MBIST_CTRL, so a
running memory test is aborted as when START falls. In shift and capture,
scan_mode bypasses the synchronizer and rst_n drives every register's reset
directly, so hold it still around the capture edge.

Time rst_n for setup only, in every mode. The timing models carry a setup
arc from rst_n to clk and no removal arc, so drop the removal check
through the block's pin at your top (``u_block`` is the block's
instance)::

    set_false_path -hold -through [get_pins u_block/rst_n]

In func and mbist the two-flop synchronizer takes a release at any point of
the clk cycle. In shift and capture the synchronizer is bypassed, but rst_n
is static test data that the tester holds still around the capture edge.
There the same line also drops the hold check of the models' reset arc
from rst_n to axi_arready.

Port budgets
------------

Each figure is the ``-max`` delay in ns that the constraints give your side
of the port. The ``-min`` delay is 0 for every port. Inputs are driven by
an ``sg13g2_buf_4`` and outputs see 20 fF.

==========================================  =======  ========================  =========================
Ports                                       Clock    func, mbist in / out      shift, capture in / out
==========================================  =======  ========================  =========================
sample_*, antinoise_*, clock_phase          clk      3.1 / 3.5                 16.0 / 16.0
axi_*                                       axi_clk  6.9 / 6.2                 16.0 / 16.0, on clk
scan_in, scan_enable / scan_out             clk      one clk period / none     16.0 / 16.0
tap_tms, tap_tdi, tap_trst_n / tap_tdo      tck      20.0 / 20.0               20.0 / 20.0
rst_n                                       \-       one clk period            one clk period
==========================================  =======  ========================  =========================

Where the table gives one clk period, the constraints give your side no
budget and instead bound the block's path from the port to one clk period,
without clock latency. rst_n has no removal check (section Resets).
scan_mode is held by case analysis, low in func and mbist and high in
shift and capture.

The budgets count from the clock's arrival at the block register nearest
the mean arrival, not from the clock pin. The SDC views turn them into
numbers that count from the clock's source (the clk or tap_tck port, or
the gate's output for axi_clk). An input delay there is the budget plus
that register's arrival, and an output delay the budget less it, taken at
the slow corner for ``-max`` and at the fast corner for ``-min``. Each
number is set so that the worst path through its ports keeps the timing
that the source constraints give it, with the clock path that the path
shares with the reference register credited (run record Hand-off views of
the r7 layout).

Scan
----

Every clk flip-flop outside the TAP is a scan flop, stitched into 16
chains from scan_in[i] to scan_out[i] in placement order, with lengths
within 8 flops of each other. A lockup latch sits wherever a chain passes
from one clock-gate branch to another. The 74 TAP flops on tap_tck are not
scanned. The chain order is in the scan chain table and in the DEF's
SCANCHAINS section, which gives each chain a PARTITION.

For shift, hold scan_mode and scan_enable high. For capture, hold
scan_mode high and scan_enable low. In both, drive your 25 MHz test clock
on clk, since the block has no clock multiplexer. scan_mode is static
during test. It bypasses the reset synchronizer, holds A_MEN and A_BIST_MEN
of every macro low and opens the AND gates in front of scan_out, which are
low while scan_mode is low. scan_enable is the test
enable of every clock gate, so all gates are open in shift.

Scan leaves out the 19 macros, which get no clock in capture. The
read-data registers behind A_DOUT still capture, but they take whatever the
macro last drove, so your pattern set must treat them as unknown. MBIST
tests the macros, their input pins and their read path. The TAP and its
crossings are left to the testbench, and the reset release and the
scan_out gates to gate-level checks (the design plan, section Test). The
test enables of the 19 macro clock gates, and a macro gate's enable stuck
at 1, are tested by nothing.

Memory test through the TAP
---------------------------

The TAP has a 4-bit instruction register, which captures ``0101``, and no
boundary register. Data registers shift least significant bit first from
tap_tdi to tap_tdo, and tap_tdo changes on the falling edge of tck. Run the
test with scan_mode and scan_enable low and rst_n released.

======  ============  ====  ============================================
Code    Instruction   Bits  Data register
======  ============  ====  ============================================
0001    IDCODE        32    0x1FA91001, selected after reset
0100    MBIST_CTRL    2     Bit 0 START, bit 1 FAIL_INJECT
0101    MBIST_STATUS  21    Bit 0 DONE, bit 1 RUNNING, bits 20:2 PASS
                            for banks 0 to 18, read only
1111    BYPASS        1     Captures 0. Every other code selects it.
======  ============  ====  ============================================

1. Reset the TAP with tap_trst_n, or with five tck cycles of tap_tms high.
2. Shift out IDCODE and compare it with 0x1FA91001.
3. Load BYPASS and check the one-cycle delay from tap_tdi to tap_tdo.
4. Load MBIST_CTRL and write START 1 with FAIL_INJECT 0.
5. Load MBIST_STATUS and poll it until DONE is 1. RUNNING must then be 0
   and all 19 PASS bits 1.
6. Write MBIST_CTRL to 0, then START 1 with FAIL_INJECT 1, and poll again.
   At DONE every PASS bit must be 0.
7. Write MBIST_CTRL to 0 and reload the models.

Only tap_trst_n and the rise of START clear the status copy. The sequencer
grants the test between control samples, and sample_ready stays low from
the request, or from channel 13 of a control sample already begun, until
the memory clear after the test. The test ends with that clear and marks the
models invalid, so the output stays silent until you reload them. The
specification allows 50,000 clk cycles for the whole run.

Views
-----

``make views`` writes the hand-off views of the routed block into
``build/views`` from the final stage's files, without rebuilding the
layout, and copies the LEF, Liberty and SDC views into ``views/``. These
are committed, and the sign-off compares them with every rebuild.

=======================================  ============================================  =========
File                                     Contents                                      Committed
=======================================  ============================================  =========
``lapidary_fxap.gds``                    Merged stream of the final stage              no
``lapidary_fxap.v``, ``_pg.v``           Final netlist, without and with supply pins   no
``lapidary_fxap.lef``                    Abstract                                      yes
``lapidary_fxap_{slow,typ,fast}.lib``    Timing model of func and mbist at one corner  yes
``lapidary_fxap_shift_{corner}.lib``     Timing model of shift at one corner           yes
``lapidary_fxap_capture_{corner}.lib``   Timing model of capture at one corner         yes
``lapidary_fxap_{slow,typ,fast}.spef``   One extraction, capacitance times 1.12, 1,    no
                                         0.88
``lapidary_fxap_{mode}.sdc``             Self-contained constraints of each mode       yes
``lapidary_fxap_scan_chains.txt``        Scan chain order table                        no
``lapidary_fxap.def``                    Final DEF with a SCANCHAINS section           no
=======================================  ============================================  =========

Each timing model is written in a session with its own mode and corner
alone loaded. The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C)
and fast (1.32 V, -40 C). func and mbist share one model, since their port
paths are the same. In shift and capture scan_mode adds the scan_out paths
and takes rst_n to every register's reset, so these modes have their own.

The abstract's obstructions are cut back from every signal pin by the
pin layer's spacing (0.21 um on Metal2 and Metal3). The abstract writer
merges the pin wires at the edges into obstruction bands over the pins,
and the cuts uncover no metal of another net.

Models at a test top
--------------------

``make top_views`` builds a small top as you would: the block placed
unrotated from its abstract, one register of yours at each signal pin on
that pin's edge, driven through an sg13g2_buf_4, a divide-by-two of clk
for your AXI clock and clock_phase, and a tck port. The router reads the
abstract and connects all 224 signal pins with no marker and no antenna
violation. The top is then timed in all four modes at the three corners,
once with the timing models and once flat with the final netlist and its
extraction, with the exceptions of the sections Clocks and Resets only.

In the layout of release 2.2 every signal input of the block drives one
sg13g2_buf_4 in the core row nearest its pin, and every signal output is
driven by one or by its own tie cell, so every port net is short. On that
layout (run ``signoff_r13``, ``make top_views``) the model is at most
4.6 ps optimistic at any port against flat timing, and at most 10.7 ps
pessimistic. The worst of each, with the model's optimism positive:

==============  ======  ============================  =================================
Modes           Corner  Worst optimism                Worst pessimism
==============  ======  ============================  =================================
func, mbist     slow    +4.6 ps, tap_tdi setup        9.9 ps, antinoise_valid setup
func, mbist     typ     +4.2 ps, tap_tms setup        4.8 ps, tap_tdo setup
func, mbist     fast    +3.1 ps, tap_tms setup        4.4 ps, antinoise_valid setup
shift           slow    +4.6 ps, tap_tdi setup        10.7 ps, scan_out[15] setup
capture         slow    +4.6 ps, tap_tdi setup        10.6 ps, scan_out[15] setup
shift, capture  typ     +4.2 ps, tap_tms setup        7.5 ps, scan_out[15] setup
shift, capture  fast    +3.1 ps, tap_tms setup        4.4 ps, antinoise_valid setup
==============  ======  ============================  =================================

The comparison fails at more than 10 ps of optimism unless the port is
listed with its cause in ``top/known_misses.txt``, which lists none on
this layout. It also fails where either timing reports a hold path
through rst_n, which the section Resets drops. The top gets no timing
repair, and it is not streamed or checked with the kit's decks.

Results
-------

The figures of the released layout, ``r13_route``, come from the whole
sign-off run ``signoff_r13`` and the own checks that followed it
(``runs/signoff_r13.rst``).

=================================================  =====================================  ==========  ============
Figure                                             Value                                  Limit       Run
=================================================  =====================================  ==========  ============
Setup / hold slack, four modes, three corners      +0.219 / +0.039 ns                     0           slack
Clock insertion / skew, slow                       2.809 / 0.442 ns                       3.0 / 0.6   own
Clock insertion / skew, typical                    1.823 / 0.297 ns                       3.0 / 0.6   own
Clock insertion / skew, fast                       1.270 / 0.235 ns                       3.0 / 0.6   own
Clock insertion / skew, capture, slow              2.809 / 0.240 ns                       3.0 / 0.6   own
Worst clock slew, slow                             0.222 ns                               none set    own
Worst clock-pin slew, typical                      60.4 ps                                150 ps      clocks
Mean clk arrival at the port registers, slow /     2.563 / 1.146 ns                       \-          clocks
fast
Port skew at the slow corner, clk / axi_clk / tck  0.115 / 0.023 / 0.004 ns               0.5 / 0.5   clocks
                                                                                          / 1.5
Scan chain lengths                                 1,111 flops (chains 0, 4, 8 and 12),   \-          own
                                                   1,112 (the other 12), 17,788 in all
Lockup latches                                     20: 3 in chain 0, 4 in 14, 13 in 15    \-          own
MBIST through the TAP, START to DONE, clean /      10,348 / 10,355 clk cycles             50,000      own
FAIL_INJECT
Update-phase power, typical                        143.4 mW, 7.378 mW of it in the SRAMs  \-          power
                                                   (estimate)
Static IR drop, VDD / VSS                          0.719% / 1.225%                        1.6%        ir
=================================================  =====================================  ==========  ============

The macros' clock pins arrive from 2.367 ns at the slow corner, about
0.20 ns before the earliest register (2.569 ns), on purpose: an SRAM input
then needs less hold delay. The sign-off's setup and hold slack include the
macros' paths with these arrivals.

The clock insertion and skew come from the project's clock check on the
sign-off's extraction, and the slew, arrival and port skew from the
sign-off's clocks check. mbist and shift give the func figures. The power
and the drop include the SRAMs' access power, which the power analysis
leaves out of their clock pins, as an estimate: each macro draws the
figure of its type's busiest instance in the update window, 0.394 mW for
the 512x64, 0.600 mW for the 256x48 and 0.046 mW for the 256x64 macro
(run record SRAM access power on the update window).

Open items
----------

* Below one buffer for each logic band the clock tree is the tree
  builder's own. Its insertion follows the placement, so a new layout of
  the block can bring it anywhere up to the 3.0 ns limit (2.842 ns on
  release 2.0, 2.466 ns on release 2.1, 2.809 ns on release 2.2).
* The timing models leave out exceptions with ``-through`` or ``-to``, so
  the bounds on the crossings between tck and clk are missing from them and
  their arcs there may be too tight.
* Each SDC view is exact only for the worst path of each port delay, at
  the slow corner for ``-max`` and at the fast corner for ``-min``. Other
  paths through the same ports, and other corners, can differ by up to the
  spread of the reference register's early and late arrivals (0.245 ns for
  clk at the slow corner), run record Hand-off views of the r7 layout.
* rst_n during a memory test drops A_BIST_EN without park cycles. The
  memory clear after the release repairs any word this corrupts.
* The test enables of the 19 macro clock gates are not tested by scan,
  MBIST or any other test, and the macros are not exercised in capture.
* The sign-off state of this layout is given in the README.
