Area r12: the routed cells back to 62% in the locked outline
============================================================

The routed cells of release 2.0 (``r11_route``) took 65.3% of the
3,662,614 um2 beside the macros, against the specification's 62 +- 1%, where
release 1.2 (``r9_route``) took 61.8%. ``make area_classes`` sorts every
cell of each stage's DEF into a class by its name and master, and counts a
synthesized cell at its synthesized size, with the change that repair made
to it under upsizing or downsizing. The tables below are its final-stage
columns.

Where the area went
-------------------

===================  ==========  ==========  ==========  ==========  ===========
Class, um2           r9_route    r11_route   tA          r12_route   r12 - r11
===================  ==========  ==========  ==========  ==========  ===========
Logic                723,996     751,479     754,437     757,508     +6,029
Flip-flops           843,480     875,526     875,526     875,526     0
Scan (flop swap,     342,542     355,243     258,427     258,427     -96,816
lockups)
Setup repair         73,111      124,208     126,897     125,417     +1,208
(rebuffer)
Rebuilt logic        42,696      34,390      30,281      24,251      -10,139
Slew, fanout, cap    138,557     152,572     137,421     145,142     -7,430
and wire repair,
fanout trees
Hold                 37,115      34,804      51,573      37,885      +3,081
Clock tree           54,359      53,712      65,059      52,244      -1,468
Port cells, ties,    7,778       9,264       8,347       10,914      +1,650
gates, sizing,
diodes
**Total**            2,263,638   2,391,200   2,307,966   2,287,314   -103,886
**Utilization**      61.80%      65.29%      63.01%      62.45%      -2.84 points
===================  ==========  ==========  ==========  ==========  ===========

Against ``r9_route`` the cells of ``r11_route`` grew by 127,562 um2: the MBIST
and lane registers of the RTL (logic, flops and their scan, 72,200 um2), the
setup repair that the 0.15 ns placement margin calls for (51,100 um2, of
which 35,500 um2 already at detailed placement) and the repeaters of the
slew bound (11,500 um2).

What was changed
----------------

1. The scan flop. Every synthesized flop is an ``sg13g2_dfrbpq_1``, and the
   scan stage swapped each for ``sg13g2_sdfrbp_1`` (68.9 um2), whose Q_N
   output no flop of the design uses. ``sg13g2_sdfrbpq_1`` (63.5 um2) has the
   same scan mux and reset without it: 96,816 um2 less on 17,788 flops, 2.64
   points.
2. The clock tree (run record Clock tree r12). A bound of 0.1 ns on the
   builder's skew alone (trial ``tA``) added 11,300 um2 of clock buffers and
   16,800 um2 of hold cells, because the macros then came with the
   registers. The band branches need fewer levels than the builder's own
   tree, and the macros' lead takes the hold cells back to 37,885 um2.
3. The floorplan's and the placement check's growth factor is the measured
   one of ``r12_route`` (1.316), so ``make check`` expects 62.1% after
   placement.

What was not changed: the placement and tree margins of 0.15 ns. Trial ``tC``
(margins of 0.10 ns) stopped at global route with -2.764 ns in the lanes, on
a net that runs round a tier, so the setup repair that these margins buy is
kept. Hold repair already uses the kit's delay cells: only 303 buffers sit
in chains of hold cells (2,300 um2), so delay cells in their place gain
little. A recovery stage after routing was not needed and was not written.

Result
------

``r12_route``: 2,287,314 um2 of routed cells, 62.45% of the area beside the
macros (``make outline_check``), with the die area and aspect as locked. The
update-phase power at the typical corner is 138.9 mW in the whole run
``signoff_r12``, against 139.8 mW on ``r11_route`` in ``signoff_r11``.
