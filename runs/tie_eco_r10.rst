Own tie cells for the constant outputs
======================================

Run ``r10_tie_eco`` in ``build/flow``: the tie-cell ECO (``make tie_eco``,
6 threads) on the database of ``r9_route``, which ``make final`` rebuilt
unchanged from the scripts of release 1.1 (setup and hold at the final
stage +0.035 / +0.050 ns, as recorded for ``r9_route``).

Cause
-----

antinoise_data[31:18] are zero by the interface description. Synthesis
drove all of them, and an internal buffer, from one sg13g2_tielo at the
east edge, so the routed DEF had one net with 14 pins::

    - antinoise_data[18] ( PIN antinoise_data[31] ) ... ( PIN antinoise_data[18] ) ( _3517_ L_LO ) ( rebuffer16233 A )

At the chip every SoC net that meets one of these pins would be joined to
the others through the block's metal, so the chip's LVS would report a
short wherever two of them go to different nets, and the chip's antenna
check would see 14 pins of wire on one tie output. The test top of the
first view trial found exactly that: its antenna check could not clear
antinoise_data[22], [27], [29] and [30], whose abstract gave 17.658 um2 of
Metal3 against 0.0129 um2 of gate (``runs/top_views_r9.rst``).

Fix
---

The release's RTL and scripts stay as they are. A stage after the final one,
``flow/tie_eco.tcl``, edits the final database:

1. Every net that holds more than one port is found, and its driver must be
   a tie cell. The net is renamed ``antinoise_data[18]_loads`` and keeps
   its tie and the internal load.
2. Each port, in the order of its pin along the edge, gets its own tie of
   the same master in the free run of filler cells nearest its pin,
   looking 100 um round the pins (``TIE_REACH``). The fillers under the
   tie are taken out, and a new net named after the port joins the tie to
   the port.
3. The freed rows are filled again. No placed cell moves.
4. The 14 port nets and the renamed net are routed again from
   incremental global routing. The router's checker and the antenna check
   follow, and the stage stops if any net still joins two ports.
5. The database, DEF, both netlists, the GDS with the merged SRAM layout
   and the extraction are written as the final stage writes them.

Results
-------

From ``build/flow/tie_eco/tie_eco.log`` (31 s)::

    tie_eco: antinoise_data[18] renamed antinoise_data[18]_loads, driven by _3517_ (sg13g2_tielo)
    tie_eco: antinoise_data[18] on tie_antinoise_data_18 at 3260.64 1780.38, 68.79 um from its pin
    ...
    tie_eco: antinoise_data[31] on tie_antinoise_data_31 at 3246.24 1799.28, 88.23 um from its pin
    tie_eco: 14 tie cells added, 22 fillers taken out
    tie_eco: 0 router markers, 0 antenna violations
    tie_eco: setup WNS 0.035 ns, TNS 0.000 ns (slow reading)
    tie_eco: hold WNS 0.050 ns, TNS 0.000 ns (fast reading)

The pins lie on the die edge, 66.72 um outside the core, so every tie sits
at least that far from its pin. The ties lie within 18 um of the core's east end, in seven rows
between y 1772.82 and 1810.62 um.

===============================  ================  ================
Figure                           r9_route          r10_tie_eco
===============================  ================  ================
Cells (fill aside)               132,502           132,516
Nets that join two or more pins  1 (14 pins)       0
Router markers                   0                 0
Antenna violations               0                 0
Setup / hold at the flow         +0.035 / +0.050   +0.035 / +0.050
===============================  ================  ================

.. image:: ../doc/images/constant_outputs.png
   :width: 640

The picture (``make pictures``) shows the east edge between y 1760 and
1820 um, with the wires of the 14 port nets running from their ties to the
pins at the die edge.

``make port_nets`` reads the PINS and NETS sections of the released DEF and
fails where two ports share a net. ``make port_nets_case`` runs it on the
final stage's DEF, where it fails as it should::

    port_nets: 226 pins on 213 nets
    port_nets: net antinoise_data[18] joins 14 pins: antinoise_data[18] ... antinoise_data[31]
    FAIL: 1 nets join more than one port

and on the ECO's DEF it passes with 226 pins on 226 nets.

Sign-off of the ECO
-------------------

``signoff/lapidary_fxap_eco.toml`` takes the same settings as the base
configuration (``signoff/block.toml``) with the ECO's DEF and GDS, a
``[frozen]`` table whose start is the final stage's DEF, and goals on the
ECO's figures. A partial run (``--only`` structure, equiv, rtl, routing,
antenna, placement, slack, electrical, goals and frozen, 6 cores, 18 min)
passed every check it ran but goals, whose locked bench figures need the
bench check, which was left out::

    PASS  frozen       8 of 8 items passed, 276 s
    PASS  slack        84 of 84 items passed, 460 s
    PASS  routing      6 of 6 items passed, 922 s
    PASS  rtl          7 of 7 items passed, 1064 s
    figures: cells_added 14, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 19

Ports, logic, placement, clock tree, pins, pin order, outline and the
TopMetal1 layer show 0 changes. Beside the 15 edited nets the router
changed 4 neighbours' wires. The whole runs on this layout are in
``runs/signoff_r10.rst``.

Not done
--------

The ties were placed by the nearest free run, not by wire length or
congestion, and the order along the edge decides which port gets the
nearer runs. The router still prints its DRT-9999 note on two SRAM pins
(bank 16 A_DIN[46] and bank 17 A_DOUT[29]) that the routed repair of
``r9_route`` printed before. The chip's LVS with the SoC's nets was not run.
