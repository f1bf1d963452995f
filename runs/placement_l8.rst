Placement at 8 lanes
====================

Run ``l8_place`` in ``build/flow_l8``: synthesis of 106,746 cells at
``LANES=8``, the flow through ``dplace`` with 6 threads, then ``make report``
and ``make check``. The comparison is ``l16_place`` in ``build/flow``.

Sizing
------

The core is sized for the placed cells. On the 16-lane run the placed cells
were 1.274 times the synthesized ones (scan flops, buffer trees, repair), so
the floorplan multiplies the synthesized area by ``PLACED_GROWTH`` before it
divides by the 62% target. At 8 lanes the growth came out at 1.293, because
registers are a larger share of the cells::

    check: utilization  ok   119600 placed cells of 2163013 um2 fill 62.9% of that area, target 62 +- 1%

The same check fails on the 16-lane layout, whose core was sized from the
synthesized area::

    check: utilization  FAIL 156147 placed cells of 2760793 um2 fill 79.0% of that area, target 62 +- 1%

Causes and fixes
----------------

Band 1 was sized from its own units only (90 um) and overflowed horizontally
under the buses of six banks; it now keeps a floor of 150 um. The channels
beside the back-to-back tiers are the only way between bands, and cells
placed there took their tracks; they are now placement blockages. Global
route still overflows, mostly in those channels and in band 1 (tightest
gcell 130% of capacity, 3.3% of the die above 100%).

Synthesis buffered the reset with inverter pairs at each kept module, so the
reset became three wide nets in series, each with its own buffer tree, and
its recovery missed by 2.25 ns. The stitch step now joins such pairs (503 of
them) before it builds the trees; the reset now has one tree of 17,136 loads
and meets recovery with 0.44 ns to spare.

With the MBIST case analysis, func and mbist now differ (TNS -10,230 ns
against -10,497 ns)::

    report: func slow setup WNS -5.137 ns, TNS -10230.273 ns
    report: mbist slow setup WNS -5.137 ns, TNS -10497.380 ns

Worst paths
-----------

Every failing setup path left is inside ``u_gram_solve``, from
``tag_product[25]`` to ``factor_accumulator[48]`` and
``back_accumulator[48]`` (-5.14 and -4.98 ns): 28 gates with several slews
over 1 ns. That is an RTL path. The sequencer fan-out into the adder tree of
the 16-lane run no longer appears. ``scan_enable`` to ``u_axi_slave.ar_addr``
meets with 0.35 ns.

The SRAM reads (R13) are the closest met paths, 6.77 ns from A_CLK to the
capture register::

    0.415  u_memory_banks.g_bank[16].u_bank.g_512x64.u_macro -> ...rdata_q[4]
    0.415  u_memory_banks.g_bank[6].u_bank.g_512x64.u_macro -> ...rdata_q[14]
    1.646  u_memory_banks.g_bank[17].u_bank.g_256x48.u_macro -> ...rdata_q[8]

Hold is -0.665 ns with ideal clocks before any hold repair, which belongs
to the clock-tree step.

Comparison
----------

============================  ===============  ===============
Figure                        l16_place        l8_place
============================  ===============  ===============
Synthesized cells             141,729          106,746
Placed cells (area)           156,147 (2.76)   119,600 (2.16)
Placed share beside macros    79.0%            62.9%
Setup WNS / TNS (ns)          -9.36 / -43,211  -5.14 / -10,230
Hold WNS (ns)                 -0.674           -0.665
Worst SRAM read slack (ns)    0.410            0.415
Overflow (total congestion)   115,284          49,978
Die above 100%                10.4%            3.3%
Band 1 / 2 / 3 density        92 / 85 / 88%    80 / 76 / 74%
============================  ===============  ===============

Not done or not checked
-----------------------

The layout was not routed, so there is no DRC. The early sign-off
(``make early``) stopped after 60 minutes: its func and mbist timing
sessions never finished, while shift and capture did. The same two modes
had also left empty logs in an earlier run on the 16-lane layout, so the
cause lies in the functional-mode constraints and is not found yet, so CI
leaves the early check out. The RTL default of ``LANES`` is 8 from commit
d2155f9 on, and the bench passes at 8 lanes there. The ``ci`` target passed
as a whole on a clean copy of commit f153a0f.
