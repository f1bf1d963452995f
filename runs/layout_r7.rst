Layout after the AXI change: frozen outline and last repairs
============================================================

Runs ``r6_route`` and ``r7_route`` in ``build/flow``: the flow from
synthesis to the GDS (``make final``, 6 threads) on the RTL with the
read-turn change of the AXI slave (design review R18). ``r6_route`` is
commit 3c70879 as it stood; ``r7_route`` adds the frozen outline and the
``mend`` stage described below.

Outline
-------

The floorplan sized the core from the synthesized area. The AXI change
added four cells, which was enough to move the core by one site and one
row, to 3199.68 x 1999.62 um. The die of ``r6_route`` was then 3333.12 x
2082.78 um, 6,942,156 um2, over the specification's 6,930,000 um2. The
core is now fixed at the outline of the RTL freeze (``CORE_WIDTH`` and
``CORE_HEIGHT``), 3195.84 x 1995.84 um, and the floorplan reports the
utilization that the area gives in it::

    floorplan: the area gives a core of 3199.68 x 1999.62 um, the frozen outline 3195.84 x 1995.84 um
    floorplan: 62.3% of the area beside the macros expected after scan and repair
    floorplan: die 3329.28 x 2079.00 um, core 3195.84 x 1995.84 um (6.3784 mm2), aspect 1.6013

Antenna violations on port nets
-------------------------------

Both layouts left antenna violations that three rounds of diode repair in
the route and ECO stages did not mend, five in ``r6_route`` and seven in
``r7_route``. The repair reported ``GRT-0243 Unable to repair antennas on 5
net(s), axi_wdata[25] among them``. All but one are input ports (axi_wdata
on the north edge, scan_in on the south edge) whose first buffer sits at the
far edge of the macro row under the pin, so a Metal5 wire of about 250 um
reaches one buffer gate. The cumulative ratio on Metal5 was up to 1,624
against 200. The flow marks port nets don't-touch to keep their buffers,
and the repair may connect no diode to such a net.

The new ``mend`` stage (``flow/mend.tcl``) reads the antenna report, places
one diode beside each gate that still breaks the rule, connecting it with
the net's don't-touch mark lifted for that one connection, legalizes only
the new diodes and routes the touched nets again. One diode of the kit's
cell has 2.0 um2 of diffusion, which lifts the allowed ratio above 3,000. A
second round mends what the new routes break (one net into two macros'
A_BIST_BM or A_BIST_DIN pins).

Spacing at the turned macro's pins
----------------------------------

Both layouts left Metal2 spacing markers at the east edge of bank 17, the
macro turned into the west strip, whose pins stand 0.51 um apart::

    violation type: Metal Spacing
        srcs: net:u_memory_banks.g_bank\[17\].u_bank._0024_ net:net4961
        bbox = (185.6600, 927.0600) - (185.8600, 927.2600) on Layer Metal2

The router enters A_DOUT[23] and A_BM[23] from the same first track outside
the macro, so that two short stubs on that track end 0.20 um apart, against
0.21 um. Routing both nets again, a different seed, routing one of them
first, vias inside the pins and a blockage on the gap all gave the same
marker back, since the router enters each pin the same way. ``mend``
therefore edits the wire of the upper net at such a marker: it moves the
net's stub up into its pin's row, which keeps 0.31 um to the other net. The
edit is made only at a marker of that exact shape, and the stage stops if
the wires around it are not of a shape it knows.

Results
-------

Both runs took 6 threads. Setup is on the slow reading and hold on the fast
reading as the final stage reports them, and the sign-off's slack check on
``r7_route`` gave +0.063 / +0.028 ns (run ``timing`` in
``runs/signoff_checks_r7.rst``).

==========================================  ====================  ====================
Figure                                      ``r6_route``          ``r7_route``
==========================================  ====================  ====================
Die, um                                     3333.12 x 2082.78     3329.28 x 2079.00
Die area, um2 (limit 6,930,000)             6,942,156             6,921,573
Cells, fill and macros aside                132,948               132,074
Setup WNS at global route, ns               -1.494                -2.398
Setup / hold WNS at final, ns               +0.036 / +0.010       +0.057 / +0.028
Antenna violations after the ECO stage      5                     7
Markers after the ECO stage                 3                     2
Antenna violations, markers at final        5, 3                  0, 0
Diodes placed by ``mend``                   \-                    10
Hold buffers, share of cell area            1.624%                1.573%
Clock insertion / skew, slow, ns            \-                    2.737 / 0.450
==========================================  ====================  ====================

The ``mend`` stage took about 7 minutes at 6 threads, most of it in the
three routing rounds and the two extractions of its timing report. The
clock figures of ``r7_route`` are the project's clock check on the
sign-off's extraction. ``r6_route`` was not judged further, since its die
broke the specification's limit. The whole flow from the floorplan to the
GDS took 27 minutes (07:50 to 08:18).
