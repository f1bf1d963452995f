Placement by unit on r4_route
=============================

The routed layout of run ``r4_route`` (commit 6196e02) does not follow the
band table of the design plan. This run measures each unit on that layout
and decides whether the units should be fenced into their bands. It reads
the final stage's DEF, database and slow-reading SPEF, and writes nothing
into that folder::

    make unit_report UNIT_LAYOUT=<final folder of r4_route> PNR_THREADS=2

``flow/unit_timing.tcl`` times the layout in func mode on the slow reading
and writes the worst path into each of the 71,451 constrained endpoints
(11 s, 1.5 GB). ``flow/unit_report.py`` then reads the DEF (23 s, 0.35 GB).
It finds the bands, strips and channels from the macro columns, puts every
cell in a region by its centre, joins nets through the flow's buffers and
inverters, and sums the routed wire of each joined net inside one unit or
between units::

    unit_timing: setup WNS 0.137 ns (func.sdc, lapidary_fxap_slow.spef)
    unit_report: band 2: (389.8 765.9 1174.2 1149.1), (1347.4 765.9 2131.8 1149.1), (2305.0 765.9 3089.4 1149.1)
    unit_report: 133489 nets joined into 100572 logical nets through 32917 buffers
    unit_report: logical nets sorted: between units 4944, clock 42, inside one unit 95530, other 32, reset and scan enable 24

What the placement does
-----------------------

The placer has no fences and shortens the wire of the whole netlist, so
each unit stays in one piece but not in its band. The Gram and solve unit lies 90% west of the die's middle (29% in
band 2, 24% in band 3, 38% in the west strip), and the lane array lies
wholly east of it (31% in band 2, 29% in band 3, 21% in the east strip and
14% in the channels).

The band table cannot be met at this die size. The bands were sized from
the synthesized areas, but the strips and channels hold 41% of the free
rows, and the table gives them almost nothing::

    region         free um2  cells um2  density planned um2    load
    band 1           293508     228985    78.0%      113727   38.7%
    band 2           844948     656080    77.6%      913371  108.1%
    band 3           723394     564796    78.1%      751964  103.9%
    west strip       552309     377292    68.3%      112259   20.3%
    east strip       333625     196637    58.9%        7493    2.2%
    channels         405128     241925    59.7%           0    0.0%

``planned`` is the own cells of the units that the flow's band settings
assign to a region, and of the bank wrappers that face it, without any
buffer of the flow.

Decision
--------

The placement stands. Fencing the units would need bands 2 and 3 at least
139 um and 102 um taller at the bands' present 78%, about 12% more die.
That figure is worked out from the table above, and no fenced layout was
made. The wire that a fence could shorten is small: 33 mm between the Gram
unit and the lanes, against 1,989 mm and 2,538 mm inside them. Most of the
3,750 mm between units is the memory buses, which follow the macros
(1,780 mm from MBIST to the wrappers and 893 mm from the crossbar). Every
unit meets setup, and the worst path, 0.137 ns from the sequencer into
``g_lane[3]``, crosses units whatever the bands hold.

============================  ==================  ========================
Figure                        Plan (band table)   r4_route as placed
============================  ==================  ========================
Gram and solve unit           band 3              band 2 west 29%, band 3
                                                  west 24%, west strip 38%
Lane array                    band 2              band 2 31%, band 3 29%,
                                                  east strip 21%, channels
                                                  14%
Load of band 2 / band 3       108% / 104%         78% / 78% (all cells)
Wire inside / between units   \-                  6,254 / 3,750 mm
Gram to lanes wire            \-                  33 mm on 411 nets
Worst setup slack, lanes      \-                  0.137 ns (from sequencer)
Worst setup slack, Gram unit  \-                  0.173 ns (inside), 0.324
                                                  ns from the sequencer
============================  ==================  ========================

The plan's Floorplan section keeps the band table and now states this
outcome beside it. Its Test section now lists the logic that scan does not
reach (the macros, their inputs after the last register, the A_DOUT capture,
the macro clock gates, the tck domain, the reset release and the
``scan_out`` gates) and what tests each. That list comes from reading the
RTL and the scan stage's log of ``r4_route``
(``17138 flops of clk swapped ... 74 flops of tap_tck kept``). No
simulation was run for it.

Bad input
---------

``make unit_report_case`` deletes the COMPONENTS section from the DEF and
expects the report to stop::

    unit_report: reading BLOCKAGES (23 declared)
    unit_report: reading NETS (133489 declared)
    unit_report: FAIL build/flow/layout_checks/units/case/no_components.def: no COMPONENTS section

The first run also stopped on real input, at the ``TAPER`` keyword of the
clk net, which the parser now skips. The report stops in the same
way when the band settings of ``flow/config.mk`` are not in the environment,
or when the endpoint file has no rows. A missing database stops the timing
step (``ORD-0007``).

Not checked
-----------

- Slack is on the flow's slow reading in func mode only. The mbist, shift
  and capture modes and the fast corner were not split by unit. The
  sign-off's own extraction of this layout gave +0.210 ns (run
  ``r4_slack``).
- Wire is the length of the routed segments' centre lines. Vias and patches
  are left out.
- Scan data pins are ignored when a net is sorted, so a chain hop counts as
  wire inside the driving unit. The 3,954 logic cells that the repairs made
  have no unit in their names, so each takes the unit of most of its
  neighbours.
- The 12% cost of fencing is a lower bound from area alone. A fence was not
  tried, and neither routability nor timing with one was measured.
- The test enables of the 19 macro clock gates, and a macro gate's enable
  stuck at 1, are tested by nothing. This is listed in the plan.
