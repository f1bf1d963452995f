Hand-off views of the tie-cell ECO at a test top
================================================

Run ``top_views_r10``: the hand-off views of layout ``r10_tie_eco``, the
released layout in which each of antinoise_data[31:18] has its own tie
cell, rebuilt with ``make built_views PNR_THREADS=6`` into ``build/views``,
then ``make views_faults``, ``make top_views`` (4 threads a session,
``-j2``) and ``make top_views_cases`` with the scripts of ``top/`` and
``tools/top_synth.tcl``. The top and its placement are those of the first
trial (record Hand-off views of r9 at a test top, section The top).

The router connected all 224 block signal pins with no marker, the
antenna check ends with no violation and no diode, and the comparison of
the models with flat timing passes in all four modes at all three corners
with 0 failures and 276 known misses of two causes. Every check of the
views and of the top failed on its faulty input.

Changes since r9
----------------

Abstract
   The writer of the abstract merges the Metal2 and Metal3 wires near the
   edges into obstruction bands, and each band reaches into the pins. The
   band that the router marked in r9 (x 1273.82 to 1347.46 um, y 2078.305
   to 2078.68 um) lies over 58 north pins. In the block's DEF the only
   metal there is the pin nets' own vertical wires, which run up to
   y 2078.58 um and with their 0.1 um end extension reach y 2078.68 um,
   0.4 um into the pins (y 2078.28 to 2079 um), and their short jogs at
   the same height. Between them the band covers no metal at all, for
   instance the 4.6 um between axi_araddr[8] and axi_araddr[9]. The pin
   of axi_rresp[1] is the last one in the band, which ends flush with it,
   and that is where the router reported the spacing marker.

   The abstract's check now fails where an obstruction overlaps a signal
   pin or comes closer to it than the spacing of the pin's layer (0.21 um
   on Metal2 and Metal3, the kit's value for a run shorter than 1 um
   beside metal of any width). On the r9 abstract in ``views/`` it fails
   on 208 of the 224 signal pins, every one an overlap by the pin's own
   wire::

       FAIL: signal pin axi_rresp[1] overlaps the Metal2 obstruction 1273.82 2078.305 1347.46 2078.68
       error: 344 faults in the abstract

   The 16 pins that pass are the unread inputs, which have no wire inside
   the block. The writer's abstract of the ECO gives 362 faults on the same
   208 pins. ``scripts/views.py lef`` now cuts each signal pin, grown by
   that spacing, out of the obstructions on its layer, as it cut the supply
   pins before, and first reads the block's DEF to show that none of these
   cuts opens metal of another net or any cell::

       views_lef: 429 pieces of metal near the edges read from build/flow/tie_eco/lapidary_fxap.def
       views_lef: obstruction rectangles: Metal1 1029, Metal2 1741, Metal3 3159, Metal4 2899, Metal5 4938, TopMetal1 19; 2 cut round the supply pins, 39 round the signal pins

   The 39 cut rectangles became 1741 on Metal2 (from 1500) and 3159 on
   Metal3 (from 3013). The band over axi_rresp[1] now stops 0.21 um short
   of the pin at x 1347.05 um, and below the pin at y 2078.07 um.

Timing models of the test modes
   The models were written from the func constraints only, so in shift
   and capture they lacked the scan_out paths and the reset arcs that
   scan_mode makes. ``make views`` now also writes
   ``lapidary_fxap_shift_{slow,typ,fast}.lib`` and
   ``lapidary_fxap_capture_{slow,typ,fast}.lib``, each in a session of its
   own corner from that mode's SDC view without its set_driving_cell, as
   for func. The func models keep their names and serve func and mbist.
   A test-mode model has 393 arcs against func's 361: two clock-to-output
   arcs for each scan_out pin, two arcs from rst_n to axi_arready through
   the reset of its register, and none on scan_enable, which the mode
   holds. The Liberty check accepts rst_n as a related pin in shift and
   capture only. The top's model sessions read each mode's model.

AXI multicycle
   Flat sessions now apply no AXI multicycle, and the model sessions apply
   it in func and mbist only. In shift and capture clk itself clocks the
   block's AXI registers, so both timings capture on the next clk edge:
   with the multicycle added in shift at slow, the setup slack of
   axi_wdata[3] grows from 38.32 to 78.32 ns in the model and in flat
   timing alike, which would hide a whole period. ``make top_axi_flat`` is
   gone, since the main comparison now times flat without the multicycle.

Routing and antennas
--------------------

``top/check_pins.py`` rebuilt every block net from the routed DEF::

    check_pins: 224 of 224 block signal pins connected, 0 on no net, 0 faults, 0 router markers

=================================  ================  ==========
Figure                             r9                r10
=================================  ================  ==========
Block signal pins connected        224 of 224        224 of 224
Router markers                     1 (axi_rresp[1])  0
Antenna violations after routing   33                0
Diodes placed                      20                0
Antenna violations left            4                 0
=================================  ================  ==========

The detailed route was clean after its second pass, and the router's own
antenna pass then found 33 violations and cleared them in three steps by
moving wire of those nets to other layers, so the repair rounds that
place diodes found nothing to do. In r9 the route kept its one marker and
the log shows no such pass, which is the most likely reason that diodes
were needed there. The 4 violations that r9 could not clear, on the
shared constant net of antinoise_data[31:18], are gone: in the ECO's
abstract these pins carry only the diffusion of their own tie cell and no
gate area.

Timing
------

The sessions are those of r9: each reads one corner, the model sessions
read the mode's model, and the flat sessions read the released netlist
with its SPEF under ``u_block`` beside the top's SPEF. For each block pin
the worst setup and hold slack at its one SoC pin is compared. Optimism is
the model's slack less the flat slack.

========  ======  ========  ===============================  ===============================  =====  ========
Mode      Corner  Compared  Worst optimism                   Worst pessimism                  Known  Failures
========  ======  ========  ===============================  ===============================  =====  ========
func      slow    349       +70.4 ps, scan_in[8] hold        +80.1 ps, scan_in[8] setup       23     0
func      typ     349       +42.3 ps, scan_in[8] hold        +56.6 ps, scan_in[8] setup       23     0
func      fast    349       +26.8 ps, scan_in[8] hold        +35.5 ps, scan_in[8] setup       23     0
mbist     slow    349       +70.4 ps, scan_in[8] hold        +80.1 ps, scan_in[8] setup       23     0
mbist     typ     349       +42.3 ps, scan_in[8] hold        +56.6 ps, scan_in[8] setup       23     0
mbist     fast    349       +26.8 ps, scan_in[8] hold        +35.5 ps, scan_in[8] setup       23     0
shift     slow    380       +3803.2 ps, rst_n hold           +80.1 ps, scan_in[8] setup       23     0
shift     typ     380       +2427.7 ps, rst_n hold           +56.6 ps, scan_in[8] setup       23     0
shift     fast    380       +1627.5 ps, rst_n hold           +35.5 ps, scan_in[8] setup       23     0
capture   slow    380       +3803.2 ps, rst_n hold           +80.1 ps, scan_in[8] setup       23     0
capture   typ     380       +2427.7 ps, rst_n hold           +56.6 ps, scan_in[8] setup       23     0
capture   fast    380       +1627.5 ps, rst_n hold           +35.5 ps, scan_in[8] setup       23     0
========  ======  ========  ===============================  ===============================  =====  ========

Apart from the 22 lumped inputs and rst_n's hold below, every compared
slack of the model lies within -8.3 and +7.3 ps of the flat one, in every
mode and at every corner. The AXI ports other than the lumped
axi_wdata[31:24] lie within -7.9 and +1.8 ps for setup and -2.1 and
+7.3 ps for hold. shift and capture now compare 33 more checks than in
r9: setup and hold of the 16 scan_out pins, and rst_n's hold, which now
has a path in the model. func and mbist give the same port slacks, and so
do shift and capture.

The causes that r9 listed for the test modes are closed:

===================================  ====================  ==================
Check, shift and capture             r9                    r10
===================================  ====================  ==================
rst_n setup, worst optimism          +6668.4 ps            +0.8 ps
axi_arready setup, worst optimism    +971.6 ps             -7.7 ps
scan_out[15:0] setup and hold        flat only             -8.3 to +5.6 ps
AXI setup pessimism, func            up to +15559.7 ps     up to +7.9 ps
===================================  ====================  ==================

The top's own worst slacks are the same in both timings and as in r9: at
slow in func, setup -0.24 ns at u_block/scan_enable and hold -1.13 ns at
the SoC's clock_phase register behind the early divider. The top got no
timing repair.

No path in either timing: antinoise_data[31:18], which are constant;
axi_araddr[1:0], axi_awaddr[1:0], axi_wstrb and sample_data[31:24], which
no cell reads; scan_out in func and mbist, held low by scan_mode;
scan_enable in shift and capture, held by case analysis. clk, tap_tck and
scan_mode are not compared.

Known misses
------------

``top/known_misses.txt`` holds the figures of this run, each with its
cause.

Lumped port wire
   22 inputs (scan_in except 6 and 7, axi_wdata[31:24]) are optimistic for
   hold by 12.9 to 70.4 ps and pessimistic for setup by 15.2 to 80.1 ps,
   at slow for the largest figures. The block's wire from each
   pin to its first buffer is long, and the model carries it as 0.12 to
   0.27 pF of pin capacitance, into which the SoC's sg13g2_buf_4 is timed
   whole, where flat timing sees the wire's resistance shield it. A
   Liberty pin cannot carry the resistance. Buffers at these pins inside
   the block would close it, which is a layout change that this release
   does not make.

rst_n removal
   The block's constraints drop rst_n's hold check, so the models have no
   removal arc on rst_n, and the integration notes do not drop it at the
   top. Flat timing checks the removal at the reset synchronizer
   (+1.12 ns at slow, +0.56 ns typical, +0.29 ns at fast), which the func
   model does not see at all. In shift and capture the model's only hold
   path through rst_n is its new arc to axi_arready (+4.93 ns at slow,
   +4.93 ns flat on the same path), so the port reads 3.80 ns better than
   flat there. This is the same missing check, not a fault of the new arc.

Checks of the checks
--------------------

``make views_faults`` ran every check of the views on a faulty input, and
each failed as it should. The new cases are:

===================  ==========================================  ================================================
Case                 Fault                                       Result
===================  ==========================================  ================================================
writer_abstract      The writer's abstract before any cut        ``FAIL: signal pin axi_rresp[1] overlaps the
                                                                 Metal2 obstruction ...``, 362 faults, exit 1
pin_covered          Obstruction over the inner half of          ``FAIL: signal pin axi_rresp[1] overlaps the
                     axi_rresp[1] in the finished abstract       Metal2 obstruction 1347.26 2078.28 1347.46
                                                                 2078.64``, exit 1
pin_crowded          The same obstruction 0.1 um below the pin   ``FAIL: signal pin axi_rresp[1] is 0.100 um from
                                                                 the Metal2 obstruction ...``, exit 1
pin_moved            axi_rresp[1] drawn where axi_awready is     ``FAIL: the cut round signal pin axi_rresp[1]
                                                                 would uncover Metal2 of axi_awready ...``, exit 1
===================  ==========================================  ================================================

``make top_views_cases`` failed each of its four cases as in r9: a cut
route at tap_tdi, the slow func model made 20 ps optimistic at
sample_data[3] (``FAIL: func slow sample_data[3] setup: model 4.6780 ns,
flat 4.6563 ns, optimism 21.7 ps``), a garbled report and a missing one.

Not done
--------

The top was not streamed, and no DRC, LVS or antenna deck of the kit was
run on it, so the cut abstract is judged by the router and by the DEF
check above only. The top's supply reaches only the cell rails, and the
top got no timing repair. The 22 lumped inputs need buffers inside the
block, which is a layout change. The committed views in ``views/`` are
still those of r9: ``make views`` was not run, so until it is, the
sign-off's rebuilt check will find the new Liberty files and the cut
abstract only in ``build/views``.

Run times
---------

=====================================  ==========================  =========
Step                                   Target                      Time
=====================================  ==========================  =========
Views of the ECO, 6 threads            built_views                 2 min 40 s
Checks of the views on faulty inputs   views_faults                56 s
Synthesis of the top                   build/top/synth             0.7 s
Layout, global and detailed route      build/top/layout            1.9 s
Pin check                              pins.txt                    0.9 s
Extraction and scaling                 soc_top_{corner}.spef       1.8 s
12 model and 12 flat sessions, -j2     build/top/timing            21.0 s
Comparison                             top_views                   1.0 s
Cases                                  top_views_cases             2.4 s
=====================================  ==========================  =========

The views were rebuilt in full, because ``scripts/views.py``, which every
view rule reads, had changed. Reading the DEF for the abstract takes about
12 s of that. A flat session takes 1 to 3 s, a model session under 1 s.
