Hand-off views of r9 at a test top
==================================

Run ``top_views_r9``: ``make top_views`` (4 threads a session, ``-j2``),
``make top_views_cases`` and ``make top_axi_flat`` on the hand-off views of
release 1.1 (layout ``r9_route``) in ``build/views``, with the scripts of
``top/`` and ``tools/top_synth.tcl`` committed with this record. The test
top holds the block once, as an integrator would, and times every block pin
twice in each of the four modes at each of the three corners, once with the
block's timing model and once flat with the block's final netlist and its
extraction. The comparison passes with 0 failures and 480 known misses,
which fall into four causes described below. The three checks of the
comparison and the pin check each failed on their faulty input.

The top
-------

``top/soc_top.v`` puts one SoC register at each signal pin of the block:
129 registers drive the inputs and 92 capture the outputs. clk and tck come
from top ports, scan_mode from a top port held by case analysis, and the
SoC's own AXI clock from a register that divides clk by two and drives the
AXI registers through a buffer. A second register copies the divider
before it toggles, so clock_phase is high in the clk cycle before each
rising AXI edge, as the integration notes require (section Clocks). The
registers' other sides go to 219 top ports.

The die is 3489.60 x 2237.76 um. The block is placed unrotated at
(80.16, 79.38) um, on the track and row grids of the top, so that its pins
meet the top's tracks. The rows run in the 80 um ring round it, with a halo
of 1.92 um beside the block and one row above and below it. Each register
is placed on its pin's edge, level with the pin, and legalized. Each input
is driven through an sg13g2_buf_4 placed at the pin, the drive that the
integration notes assume (section Port budgets). Metal1 rails feed the
cells. The block's twelve TopMetal1 supply squares are left unconnected.
The tree builder made 92 buffers for clk and 10 for tck. It reads the
block's insertion from the model and lets the clk tree reach the SoC
registers at about the same time (up to 3.00 ns at slow). The divider's
clock pin is reached 2.27 ns before the last register, so that the AXI tree
below it ends with the others.

Routing
-------

The router connected all 224 block signal pins. ``top/check_pins.py``
rebuilds each block net from the routed DEF and finds every pin of the net
joined in one piece::

    check_pins: 224 of 224 block signal pins connected, 0 on no net, 0 faults, 1 router markers
    check_pins: router marker: Metal Spacing, srcs: net:_0076_ inst:u_block, bbox = (1427.4200, 2157.6850) - (1427.6200, 2157.8600) on Layer Metal2

The one marker lies on the pin of axi_rresp[1]. The abstract's Metal2
obstruction band at block coordinates x 1273.82 to 1347.46 um,
y 2078.305 to 2078.68 um overlaps the lower 0.4 um of the pins there and
ends flush with this pin's edge. In the block's DEF the only Metal2 there is
the pin's own wire (x 1347.36 um, up to y 2078.58 um), so the marker is most
likely against the same net's metal, which the obstruction does not name.
No DRC of a merged GDS was run to confirm this.

The closing notes ask for a diode beside each block input because an
abstract usually carries no antenna data. This abstract carries gate and
diffusion areas for the pins, so the top relies on the router's antenna
check and repair instead. The first check found 33 violations, three rounds
of repair placed 20 diodes, and 4 remain, on antinoise_data[22], [27], [29]
and [30]. These pins belong to the constant net that antinoise_data[31:18]
share inside the block. The abstract gives each of them 17.658 um2 of
Metal3 against a gate area of 0.0129 um2, a ratio of 1,368 before any top
wire, so no diode at the top can clear them. The integration notes already
warn that the antenna check cannot see this shared net (section Open
items).

Timing
------

Each session loads one corner. The model sessions read the corner's
Liberty view. The flat sessions read the final netlist and its SPEF with
``read_spef -path u_block`` beside the top's SPEF (238,154 cells; the only
drivers without parasitics are the 17,139 unconnected Q_N pins of the scan
flops). Both apply clk with the mode's period, the SoC's AXI clock as a
divide-by-two of clk, tck, the views' uncertainty and derates, case
analysis on scan_mode and scan_enable, tck asynchronous to the other clocks
and the AXI multicycle of the integration notes (section Clocks). The flat
sessions add the block's axi_clk and its case analysis from the mode's SDC
view with the instance path. For each pin the script reads the worst slack
at the one SoC pin on the block pin's net, which every path through the
block pin passes.

========  ======  ========  ==================================  ===================================  =====  ========
Mode      Corner  Compared  Worst optimism                      Worst pessimism                      Known  Failures
========  ======  ========  ==================================  ===================================  =====  ========
func      slow    349       +70.2 ps, scan_in[8] hold           +15559.7 ps, axi_wdata[27] setup     23     0
func      typ     349       +42.3 ps, scan_in[8] hold           +15546.5 ps, axi_wdata[27] setup     23     0
func      fast    349       +26.7 ps, scan_in[8] hold           +15532.2 ps, axi_wdata[27] setup     23     0
mbist     slow    349       +70.2 ps, scan_in[8] hold           +15559.7 ps, axi_wdata[27] setup     23     0
mbist     typ     349       +42.3 ps, scan_in[8] hold           +15546.5 ps, axi_wdata[27] setup     23     0
mbist     fast    349       +26.7 ps, scan_in[8] hold           +15532.2 ps, axi_wdata[27] setup     23     0
shift     slow    347       +6668.4 ps, rst_n setup             +80.0 ps, scan_in[8] setup           57     0
shift     typ     347       +4047.1 ps, rst_n setup             +56.6 ps, scan_in[8] setup           57     0
shift     fast    347       +2642.1 ps, rst_n setup             +35.5 ps, scan_in[8] setup           57     0
capture   slow    347       +6668.4 ps, rst_n setup             +80.0 ps, scan_in[8] setup           57     0
capture   typ     347       +4047.1 ps, rst_n setup             +56.6 ps, scan_in[8] setup           57     0
capture   fast    347       +2642.1 ps, rst_n setup             +35.5 ps, scan_in[8] setup           57     0
========  ======  ========  ==================================  ===================================  =====  ========

Optimism is the model's slack less the flat slack. Apart from the ports
of the four causes below, every compared setup and hold slack of the model
lies within -7.1 and +7.3 ps of the flat one, at every corner and in every
mode. func
and mbist give the same port slacks, and so do shift and capture, because
the constants that tell them apart do not reach the port paths. The top's
own worst slacks are the same in both timings: at slow in func, setup
-0.24 ns at u_block/scan_enable, whose model setup constraint of 4.75 ns
the SoC register cannot meet from its balanced tree, and hold -1.13 ns at
the SoC's clock_phase register behind the early divider. The top got no
timing repair.

No path in either timing, as expected: antinoise_data[31:18], which are
constant; axi_araddr[1:0], axi_awaddr[1:0], axi_wstrb and
sample_data[31:24], which no cell reads; scan_out in func and mbist, held
low by scan_mode; scan_enable in shift and capture, held by case analysis.
clk and tap_tck are clock pins and scan_mode is held, so these three are not
compared. Their timing shows in the clock arrival of every other path.

Known misses
------------

``top/known_misses.txt`` lists each with its figure and cause.

Lumped port wire
   24 inputs (scan_in except 6 and 7, axi_wdata[31:24]) are optimistic
   for hold by 12.8 to 70.2 ps and pessimistic for setup by 15.3 to
   80.0 ps. The block's wire from each pin to its first buffer is long, and
   the model carries it as 0.12 to 0.27 pF of pin capacitance. The SoC's
   driver is then timed into all of it. For scan_in[8] at slow the
   sg13g2_buf_4 takes 342 ps in the model and 244 ps flat, where the wire's
   resistance shields its capacitance::

       model  0.2706  0.3587  0.3423  3.2107 v port_drive249/X (sg13g2_buf_4)
       flat   0.2706  0.3535  0.2440  3.1125 v port_drive249/X (sg13g2_buf_4)
              0.4999  0.1771  3.2896 v u_block/load_slew44/A (sg13g2_buf_1)

   A Liberty pin cannot carry the wire's resistance, so the view writing
   cannot mend this. Buffers next to these pins inside the block would.
   The drive of the SoC moves the figure:

   ==================================  ========  ========  ========
   Worst hold optimism, func           slow      typ       fast
   ==================================  ========  ========  ========
   SoC register drives the pin         68.4 ps   64.8 ps   53.8 ps
   Through an sg13g2_buf_4             70.2 ps   42.3 ps   26.7 ps
   ==================================  ========  ========  ========

rst_n removal
   Flat timing checks the removal of the block's reset synchronizer from
   the SoC's rst_n register (+1.12 ns at slow, +0.29 ns at fast), and the
   model has no hold arc on rst_n. The block's constraints drop that check
   (section Port budgets), but the exceptions that the notes give the
   integrator do not include it.

Test modes
   The model is written from the functional constraints only. In shift and
   capture the flat timing has paths from all 16 scan_out pins, which the
   model lacks because scan_mode holds them low in func. scan_mode also
   takes rst_n straight to every register's reset, so rst_n's setup is
   2.6 to 6.7 ns worse flat than in the model, and axi_arready's setup
   0.27 to 0.97 ns worse through the reset arc of its register. Models
   written for each test mode would close this.

AXI multicycle
   The multicycle of the notes is needed with the models, whose AXI arcs
   refer to clk. Flat timing captures the AXI inputs on the block's own
   axi_clk, which already has the period of the SoC's AXI clock, so the
   multicycle adds one more AXI period (15.501 ns) to every AXI setup check
   and hides any real miss there. The model is reported pessimistic by that
   amount, which is no failure of the script. ``make top_axi_flat`` times
   func flat without the multicycle at slow and fast: the model with the
   multicycle then agrees with it within -6.2 and +1.8 ps for setup and
   -2.0 and +7.3 ps for hold, but for the eight lumped axi_wdata pins
   above. The integration notes should say that the multicycle is for
   timing with the models only.

Checks of the checks
--------------------

``make top_views_cases`` ran each check on a faulty input:

=====================  =========================================  ==========================================================
Case                   Fault                                      Result
=====================  =========================================  ==========================================================
cut_route              Route of the net at tap_tdi cut            ``FAIL: net port_drive258 of u_block/tap_tdi: wires and
                                                                  pins fall into 2 pieces``, exit 1
optimistic_model       Setup tables of sample_data[3] in the      ``FAIL: func slow sample_data[3] setup: model 4.6474 ns,
                       slow model lowered by 20 ps                flat 4.6256 ns, optimism 21.8 ps``, exit 1
garbled_report         Slacks cut off a port line                 ``error: ...: cannot parse ...``, exit 2
missing_report         Flat report left out                       ``error: cannot read ...``, exit 2
=====================  =========================================  ==========================================================

Not done
--------

The top was not streamed, and no DRC, LVS or antenna deck of the kit was
run on it. Its supply reaches only the cell rails. The top got no timing
repair. No model was rewritten, since none of the causes lies in
``flow/views_liberty.tcl`` or in the model constraints of
``scripts/views.py``. The layout ECO that adds tie cells at the east edge
will need ``make top_views`` again, with its views in the same place.

Run times
---------

=====================================  ==========================  =========
Step                                   Target                      Time
=====================================  ==========================  =========
Synthesis of the top                   build/top/synth             0.7 s
Layout, global and detailed route      build/top/layout            4.6 s
Pin check                              pins.txt                    0.9 s
Extraction and scaling                 soc_top_{corner}.spef       2.0 s
12 model and 12 flat sessions, -j2     build/top/timing            21.9 s
Comparison                             top_views                   0.7 s
Cases                                  top_views_cases             1.6 s
AXI without the multicycle             top_axi_flat                5.1 s
=====================================  ==========================  =========

A flat session takes 2 to 3 s and 0.59 GB, a model session under 1 s.

The second round, on the views of the tie-cell ECO, is recorded in Hand-off views of the tie-cell ECO at a test top.
