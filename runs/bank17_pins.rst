Bank 17 pins on a Metal2 track
==============================

Run ``b17_route`` in ``build/flow``: the flow from synthesis to the mend
stage (``make mend``, 4 threads) with bank 17 moved 0.39 um east. Run
``b17_base`` is the flow of release 1.2 (d67757f) up to the route stage,
with the same threads, for comparison.

Bank 17 (RM_IHPSG13_1P_256x48_c2_bm_bist) is turned R90 into the west
strip, so its 266 signal pins form one column on its east edge. Each pin is
a Metal2 square of 0.26 um, and the pins of a data bit stand 0.51 um apart.
Metal2 runs north and south on a 0.48 um pitch from x = 0, and the router
reaches the 0.42 um horizontal grid from a pin over a short Metal2 jog on a
vertical track, because the macro blocks Metal3 over its whole area.

Cause
-----

At the core's west edge (x = 66.72 um) the macro's east edge lies at
185.50 um, and the first Metal2 track outside it at 185.76 um. A wire on
that track comes within 0.16 um of the pins, inside the 0.21 um spacing, so
the next pin only keeps a jog on it 0.14 um away in y (0.21 um across the
corner), and the router lets such jogs reach 0.11 um into the 0.25 um gap
between two pins. The neighbour's access wire on the same track ends at its
pin's edge or 0.06 um inside it, and the two wires end 0.20 um apart. The
route stages of the released layout (``r9_route``) and of ``b17_base`` left
the same two markers::

    violation type: Metal Spacing
        srcs: net:u_memory_banks.g_bank\[17\].u_bank._0024_ net:net4932
        bbox = (185.6600, 927.0600) - (185.8600, 927.2600) on Layer Metal2
    violation type: Metal Spacing
        srcs: net:u_memory_banks.g_bank\[17\].u_bank._0030_ net:net4934
        bbox = (185.6600, 1040.8600) - (185.8600, 1041.0600) on Layer Metal2

The mend stage of ``r9_route`` cleared the first by routing again and
edited the wire of the second by hand.

Trials on the routed layout
---------------------------

Each trial read the routed database of ``r9_route``, moved bank 17, tore up
the wires of its nets and of every net with a pin less than 15 um east of
it (572 nets), and routed them again with the flow's global and detailed
route settings. Only the track phase of the pin edge decided the outcome:

==================================  ======  =============  =====================
First Metal2 track past the edge    Trials  With a marker  With a 0.21 um gap
==================================  ======  =============  =====================
0.26 um (edge at 185.50, 185.98     10      6              10
and 186.46 um, y offsets to 0.35)
0.25, 0.28, 0.29 and 0.31 um        4       0              4
0.02 to 0.24 and 0.32 to 0.44 um    14      0              0
0.35 um, the pin column's middle    6       0              0
on a track (y offsets to 0.35)
==================================  ======  =============  =====================

A move along the edge alone left a marker in one of five trials and a
0.21 um gap in all five, because the pins of the 48 data bits already meet
the 0.42 um grid at every phase. A mirrored turn (MYR90) keeps the pins on
the east edge and the edge on the same track phase, and its one trial left
no marker but two 0.21 um gaps.

Fix
---

The floorplan now moves the bank east until the middle of its pin column
lies on a Metal2 track, which it reads from the track grid and the pins of
the macro::

    floorplan: bank 17 in the west strip, (67.11, 657.72) R90, pins on the Metal2 track at 185.76

The router then enters every pin on that track, and its jogs keep clear of
the neighbouring pins. The mend stage no longer edits wires.

With no antenna violation left, the ECO stage did not route again and wrote
no marker report, which stopped the mend stage (``no marker report``). The
mend stage now has the router check the routes that it reads in that case,
and writes that report as ``route_drc_0.rpt``.

Results
-------

=========================================  ============  =============
Figure                                     ``b17_base``  ``b17_route``
=========================================  ============  =============
Route markers at bank 17                   2             0
Route markers in all                       2             0
Antenna violations left after route        2             0
Least Metal2 gap between its pins' nets    0.20 um       0.22 um
Markers after the mend stage               not run       0
Setup / hold WNS after the mend stage      not run       +0.041 / +0.043 ns
=========================================  ============  =============

The mend stage of ``b17_route`` routed no net again and edited no wire::

    mend: round 1 starts with 0 antenna violations
    mend: 0 markers left after mending

For comparison, ``r9_route`` ended its mend stage at +0.035 / +0.050 ns
after one wire edit at bank 17. ``make check`` passed on ``b17_route``.

Not checked
-----------

The final, tie-cell ECO and sign-off stages were not run on ``b17_route``,
so its DRC deck, LVS, timing and power figures stand unchecked. The router
prints no access-point messages, so the cause is read from the wires that it
left and from the trials. The trials routed 572 nets again, not the whole
block, and the mirrored turn had one trial only.
