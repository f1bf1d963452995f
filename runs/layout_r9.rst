Layout with the SRAM tiers apart: n-well spacing and routed setup repair
=========================================================================

Runs ``r8_route`` and ``r9_route`` in ``build/flow``: the flow from the
floorplan to the GDS (``make final``, 6 threads) after the first run of the
kit's DRC deck on the block. ``r8_route`` raised tier 3 by a whole row;
``r9_route`` raises it by two horizontal track pitches and changes the
routed repair, as described below.

N-well spacing between stacked tiers
------------------------------------

With the SRAM cells streamed once (``runs/gds_cells.rst``), the sign-off's
drc check ended in 24 minutes on the layout of ``r7_route`` and failed on
one rule of the kit's deck::

    FAIL  drc          3 of 4 items passed, 1418 s
            fail rule/NW.b1: 780 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (2414.76, 573.84) ...

Every marker lies in the gap between tier 2 (banks 3 to 5, upright) and
tier 3 (banks 13 to 15, turned over), whose edges without pins face each
other there. The kit's SRAM layouts carry n-well to their outline, so the
gap between the tiers is the p-well width between two n-wells. The
floorplan asks for 3.78 um (``TIER_GAP``) but snapped each tier down to the
row grid, which left 1.44 um between tiers 2 and 3 and 5.22 um between
tiers 4 and 5. The floorplan now raises a tier above a gap by horizontal
track pitches (0.42 um) until the gap is at least 2.1 um (``WELL_GAP``: the
rule's 1.8 um and a margin)::

    floorplan: tier 3 is 2.28 um above tier 2
    floorplan: tier 5 is 5.22 um above tier 4

A raise of less than a row keeps the rows that the halo leaves free. The
first try, ``r8_route``, raised tier 3 by a whole row (5.22 um), which also
cut band 2 by a row.

Routed setup repair
-------------------

Both new layouts missed setup after the routed repair: ``r8_route`` by
1.085 ns (TNS -23.6 ns) and the first ``r9_route`` by 0.777 ns, where
``r7_route`` had come out at +0.057 ns. The worst paths are the MBIST
broadcast of expected and write data to the banks and a few lane and Gram
paths. Their repeaters from placement are weak cells on long wires (a
``sg13g2_buf_1`` driving 0.216 pF with a 1.36 ns slew). The routed repair
left them alone. Its log showed why (the excerpts are in ``tools/README.rst``,
section Routed repair): while any slew or load limit is broken the repair
spends each round on the limits, and the 1,200 A_DOUT pins of the SRAMs
carry a load limit of 6.4e-14 pF in the kit's Liberty, which no wire meets.
Every round was undone, and no setup round was made. With the limits left
out of the setup passes, the repair still made no round, since it judged a
miss of several percent of the period too far from its target for new
wires to pay.

The routed repair (``tools/hooks/eco_repair.tcl``) now runs its two setup
passes without the limits and with rounds for any gain, and a fourth pass
for the limits, which the repair keeps only if it gains. ``r7_route`` met
setup without these rounds because its placement did.

Results
-------

==========================================  ====================  ====================  ====================
Figure                                      ``r7_route``          ``r8_route``          ``r9_route``
==========================================  ====================  ====================  ====================
Tier 3 above tier 2, um                     1.44                  5.22                  2.28
Setup WNS at global route, ns               -2.398                -1.737                -2.148
Setup WNS after the routed repair, ns       +0.056                -1.085                +0.035
Setup / hold WNS at final, ns               +0.057 / +0.028       -1.085 / +0.041       +0.035 / +0.050
Markers, antenna violations at final        0, 0                  3, 0                  0, 0
Standard cells, fill aside                  132,074               \-                    132,502
Hold buffers, share of cell area            1.573%                \-                    1.640%
==========================================  ====================  ====================  ====================

``r8_route`` ran with the old routed repair and was not judged further. The
first ``r9_route``, with the old repair, ended at -0.777 ns after the routed
repair; the table gives the run with the new one. The setup and hold figures
are the flow's slow and fast readings at final; the sign-off's figures are
in the whole run (``runs/signoff_r9.rst``). Hold buffers stand in front of
1,574 SRAM input nets, and take 1.640% of the cell area, under the 1.8% at
which design review R22 asks for a remedy.

The flow from the floorplan to the GDS took 27 minutes for ``r8_route``
(17:52 to 18:19). With the new repair, the stages of ``r9_route`` from
``eco_shift`` to ``final`` took 29 minutes (19:21 to 19:50), 11 of them in
the eco stage.
