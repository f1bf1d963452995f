First routed layout
===================

Run ``r3_route`` in ``build/flow``: synthesis at ``LANES=8`` and the flow
from the floorplan through the clock tree, global and detailed routing, the
routed ECOs and the GDS, with 6 threads (``make final``), at commit fbfe1bf.
Two earlier passes, ``r1_route`` on the placement-sized core and
``r2_route`` (commit 34d34a4) on the resized core, found the faults described
below. The comparison is ``l8_place``.

Placement
---------

The placement stage had no repair, so slews of over 1 ns and a 28-gate path
in the Gram and solve unit gave -5.14 ns. It now repairs slew, load and long
wires (``repair_design``, buffers every 1,400 um at most), then setup with
ideal clocks. Placed timing is met at the slow corner in func, before any
clock tree::

    dplace: setup WNS 0.285 ns, TNS 0.000 ns

The long path was not shortened in the RTL. Repair upsized and rebuffered
it, so it stays among the paths with the least slack.

Routing
-------

Global routing with the repair of setup and hold after it read setup 3.6 ns
worse than the extraction of the same layout did (-3.56 ns against +0.35
ns on ``r1_route``), and its hold repair added buffers that extraction did
not need. Global routing now repairs limits only, and setup and hold are
repaired on extracted wires after detailed routing, with a hold margin of
0.05 ns at both corners.

The first detailed route left 15,046 markers, all but one on TopVia1 under
the edge bars: each strap's cuts were single vias, which broke the two-cut
rule of wide Metal5, and the jumpers' cuts overlapped the stacks of the first
rail. The bars now use one array of cuts each, kept 0.6 um outside the core.
Short bar extensions (8 um wide, 4 um long) then stopped the extraction with
a fault on each supply net. The extensions now run 10 um into their straps.

Detailed routing left 446 antenna violations where global routing had
foreseen 15. Each routing now repairs them with diodes and routes again,
up to three rounds.

The first routed run filled 66.1% of the area beside the macros with the
clock tree and the hold buffers, against 62%. The core is now sized for the
routed cells, 1.36 times the synthesized area, which gave 62.3%.

Modes
-----

The whole sign-off of ``r2_route`` failed setup by 6.39 ns and hold by
0.60 ns in mbist, and setup by 0.12 ns in func::

    fail setup/mbist/slow_1p08V_125C: -6.3925 ns, u_mbist_ctrl.bist_men$_DFF_PN0_/Q to u_memory_banks.g_bank[11].u_bank.data_q[62]$_DFFE_PN0P_/D
    fail hold/mbist/slow_1p08V_125C: -0.60492 ns, u_mbist_ctrl.bist_mask[12]$_DFF_PN0_/Q to u_memory_banks.g_bank[4].u_bank.g_512x64.u_macro/A_BIST_BM[12]
    fail setup/func/slow_1p08V_125C: -0.11855 ns, u_fxap_core.u_gram_solve.factor_column[1]$_DFFE_PN0P_/Q to u_fxap_core.u_gram_solve.partial_store[61]$_DFFE_PN0P_/D

Every stage had repaired against func, whose case analysis holds the MBIST
selects at 0, so the BIST nets were never buffered and bist_men reached the
banks with slews of over 1 ns. The mbist constraints time the functional and
the BIST paths together, and every stage now repairs against them. An ECO
stage repairs hold in shift mode first (scan_in[2] to its first flop missed
by 0.02 ns at the fast corner). The sign-off extracts the slow corner with
1.12 times the nominal capacitance, which the flow's own extraction does not,
so the routed repair now aims at 0.2 ns of setup and 0.08 ns of hold. The
electrical check also asked for a buffer at every port (137 had none) and
found four pins over their slew or load limit. The flow now buffers the ports
and keeps 10% of each limit in hand.

Results
-------

Figures of ``r3_route``::

    route: 0 markers left after mending
    route: 0 antenna violations left
    eco: setup WNS 0.209 ns
    eco: hold WNS 0.081 ns
    final: setup WNS 0.210 ns, TNS 0.000 ns
    check: utilization  ok   routed cells, 2262642 um2, fill 61.8% of that area, target 62 +- 1%
    clock: func     slow      17196         0     2.749    2.303  0.446  ok
    hold: ok hold buffers take 1.578% of the cell area (35704 of 45253 um2 allowed at 2.0%)
    hold: 1579 SRAM input nets (2412 pins) behind a hold buffer

==============================  =================  =================  =================  =================
Figure                          l8_place           r1_route           r2_route           r3_route
==============================  =================  =================  =================  =================
Die (um)                        3257.76 x 2037.42  3270.24 x 2044.98  3329.28 x 2079.00  3329.28 x 2079.00
Synthesized cells               106,746            106,724            106,724            106,724
Routed cells (area, mm2)        \-                 132,241 (2.274)    132,168 (2.281)    131,947 (2.263)
Share beside the macros         62.9% placed       66.1%              62.3%              61.8%
Constraints of the flow         func               func               func               mbist
Setup WNS at placement (ns)     -5.14              +0.23              +0.29              +0.28
Setup WNS routed, slow (ns)     \-                 +0.06              +0.08              +0.21
Hold WNS routed (ns)            \-                 +0.06              +0.05              +0.08
Router markers                  \-                 1                  0                  0
Antenna violations              \-                 0                  0                  0
Clock insertion, skew (ns)      \-                 \-                  2.60, 0.48         2.75, 0.45
Hold buffers                    \-                 \-                  1.64% of area      1.58% of area
==============================  =================  =================  =================  =================

The routed timing figures are the flow's own, with one extraction read for
both corners. The clock figures come from ``make clock_tree_check`` with the
flow's SPEF for every corner, and the sign-off's extraction stands in for
them in the whole sign-off record.

Not done or not met
-------------------

1,579 SRAM input nets got a hold buffer, against the design review's bound
of about 1,100 (R10). The hold buffers stay under 2% of the cell area, but
neither remedy of the review (repair at the shared root, or launch on the
falling edge) was built. The bands are sized from unit areas, but the placer
is not fenced, so the Gram and solve unit spreads over the west half of
band 2 and the west strip. The clock tree is the tree builder's own, with a
non-default rule on its upper levels, not a hand-built trunk.

Outline at RTL freeze
---------------------

The RTL is frozen at commit d2155f9, the last to change ``rtl/``. Its
measured areas set the outline:

===================================  ========================================
Figure                               Value (``r3_route``)
===================================  ========================================
Synthesized cell area                1.672 mm2 (106,724 cells)
Routed cell area, fill aside         2.263 mm2 (131,947 cells)
Macro area                           2.716 mm2 (19 macros)
Core at 62% and 1.6:1                6.38 mm2, 3195.84 x 1995.84 um
Die                                  3329.28 x 2079.00 um (6.92 mm2)
Measured share beside the macros     61.8%
===================================  ========================================
