Hand-off views of the r4 layout
===============================

Run ``views_r4``: ``make views BUILD=build/flow`` (3 threads) at commit
f1a6297, on a copy of the layout of record in ``build/flow/final``. Its
final log gives setup WNS 0.137 ns on the slow reading and hold WNS 0.044 ns
on the fast reading, the figures of ``r4_route`` and ``r4_signoff``, and its
nominal extraction is the sign-off's typical SPEF of ``r4_signoff`` byte for
byte but for the date line. From an empty ``build/views`` the target took
308 s and at most 1.9 GB. At commit 5bf014d, before the extraction moved
to the sign-off's extractor, a clean run took 227 s, and 202 s with ``make
-j3`` and one thread a session.

The rebuild left the committed views unchanged, and the sign-off's rebuilt
check passed 8 of 8 items (``signoff run signoff/lapidary_fxap.toml --only
rebuilt -j 2 --out build/so_rebuilt``, SIGNOFF PARTIAL as expected with
``--only``). At commit 5bf014d, with one SDC view edited by 0.1 ns, the same
check failed, as it should. ``make views_faults`` passed: the chain trace, the abstract check and
the constraint comparison each failed on their faulty copy.

Views
-----

=====================================  =========================================  ==========
File in ``build/views``                Contents                                   Committed
=====================================  =========================================  ==========
``lapidary_fxap.gds``                  Merged stream of the final stage           no
``lapidary_fxap.v``, ``_pg.v``         Final netlist, and with supply pins        no
``lapidary_fxap.lef``                  Abstract                                   yes
``lapidary_fxap_{slow,typ,fast}.lib``  Timing model of each corner                yes
``lapidary_fxap_{slow,typ,fast}.spef`` Parasitics of each corner                  no
``lapidary_fxap_{mode}.sdc``           Constraints of func, mbist, shift and      yes
                                       capture
``lapidary_fxap_scan_chains.txt``      Scan order table                           no
``lapidary_fxap.def``                  Final DEF with a SCANCHAINS section        no
=====================================  =========================================  ==========

Abstract
--------

The outline is 3329.28 x 2079.00 um. The 224 signal pins lie on the edges
as placed, and the supply pins are the 14 um squares of the taps on the
TopMetal1 bars, at the points of ``[power]`` in the sign-off settings.

=====================  ==========  ======
Edge                   Layer       Pins
=====================  ==========  ======
North                  Metal2      114
South                  Metal2      39
West                   Metal3      37
East                   Metal3      34
North and south bars   TopMetal1   6 VDD, 6 VSS
=====================  ==========  ======

Obstructions cover Metal1 to Metal5 (796, 1,403, 3,365, 2,486 and 4,183
rectangles) and TopMetal1 (19 rectangles after the 12 supply pins were cut
out of the two bar strips), and nothing is drawn on TopMetal2. The file is
674 kB.

Timing models
-------------

Each model has 224 pins and 361 timing groups, all related to ``clk`` or
``tap_tck``. Values are the first table entry, at the least input slew and
load, in ns.

==========================  ======  ======  ======
Arc                         slow    typ     fast
==========================  ======  ======  ======
clk to antinoise_data[0]    4.843   3.019   1.971
clk to sample_ready         5.537   3.516   2.348
clk to axi_rdata[0]         3.681   2.326   1.544
clk to axi_arready          7.989   5.167   3.524
tap_tck fall to tap_tdo     0.847   0.541   0.365
sample_data[0] setup        0.240   0.017   -0.101
sample_data[0] hold         0.919   0.713   0.552
axi_wdata[0] setup          -1.530  -1.024  -0.736
axi_wdata[0] hold           2.000   1.317   0.923
clock_phase setup           -1.165  -0.855  -0.682
tap_tdi setup               0.590   0.335   0.193
clk minimum period          7.542   4.746   3.177
clk tree path, late         2.726   1.782   1.267
==========================  ======  ======  ======

The sessions that wrote the models read setup WNS 0.209 ns at slow and hold
WNS 0.032 ns at fast in func mode, where the sign-off's slack check of
``r4_slack`` read +0.210 and +0.032 ns. Their hold at slow (-0.923 ns) and
typical comes from the view SDC's port numbers away from their corner (see
below), which the models do not use: on the first extraction, a slow model
written with every port delay changed was identical to the one before.

Parasitics
----------

==========  ============  ===========  =============
Corner      Capacitance   Nets         Unit in SPEF
==========  ============  ===========  =============
slow        2160.0 pF     133,473      1.12 PF
typ         1928.6 pF     133,473      1 PF
fast        1697.1 pF     133,473      0.88 PF
==========  ============  ===========  =============

The layout tool's own extraction with the scaled rules had read 2203.3,
1967.2 and 1731.1 pF (2% more), and setup WNS 0.137 ns where the sign-off
reads 0.210.

Mode constraints
----------------

Each view is read beside its source on the final netlist at slow and fast.
The timer's constraint warnings must be equal, and the worst port slacks
must agree within 0.02 ns at the corner where they bind.

=======  ===========================  ===========================
Mode     Setup in / out at slow       Hold in / out at fast
         (source, view)               (source, view)
=======  ===========================  ===========================
func     0.332, 0.332 / 0.737, 0.756  0.105, 0.111 / 0.148, 0.158
mbist    0.332, 0.332 / 0.737, 0.756  0.105, 0.111 / 0.148, 0.158
shift    4.120, 4.120 / 4.260, 4.264  0.077, 0.077 / 0.106, 0.112
capture  4.120, 4.120 / 4.260, 4.264  0.077, 0.077 / 0.116, 0.112
=======  ===========================  ===========================

The warnings agree in every mode (func: 18 inputs without an input delay
and 17,209 unconstrained endpoints) but for the 16 inputs that no cell reads
(``axi_araddr[1:0]``, ``axi_awaddr[1:0]``, ``axi_wstrb``,
``sample_data[31:24]``). The timer lists these as unconstrained endpoints
only while their input delay has a reference pin, so the comparison allows
them to drop out of the view's list and names them.

A port number stands for its reference pin at one corner only. At slow the
view's hold on input ports reads -0.956 ns in func, where the source reads
+0.374 ns, and at fast its setup on input ports reads 1.237 ns where the
source reads 2.791 ns.
These are the spread of the clock latency between the corners (the mean
clk arrival is 2.66 ns at slow and 1.18 ns at fast), not faults of the
layout.

Scan chains
-----------

Every chain closes from ``scan_in[i]`` to ``scan_out[i]``. Chains 7 and 15
have 1,072 flops and the others 1,071, 17,138 flops in all. The 20 lockup
latches sit in chain 0 (3), chain 14 (4) and chain 15 (13), each between
two clock branches that the table names. OpenROAD's DEF reader took the
DEF with its SCANCHAINS section and found 16 chains of 17,158 elements, as
the table gives; without a PARTITION on each chain it had crashed. That
read-back was run once by hand and is not part of the target.

AXI clock edge
--------------

``axi_clk`` is ``clk`` gated on the inverse of ``clock_phase`` registered
one cycle earlier. It rises exactly on the clk rising edges that end a clk
cycle in which ``clock_phase`` was high, which are the SoC's AXI clock
edges. ``axi_phase_tb`` confirmed it on 30 of 60 edges with no wrong edge,
and failed as it should when ``clock_phase`` stayed high for two cycles.
Every AXI input is captured, and every AXI output launched, on such an edge,
and the next transfer is timed two clk periods (15.501 ns) later. The
timing models refer the AXI arcs to ``clk``, so the top must time them with
a multicycle of 2 for setup and 1 for hold from and to the SoC's AXI clock,
or it will check them against the next clk edge.

Open points
-----------

- The timing models leave out exceptions with ``-through`` or ``-to``, so
  the crossing bounds between tck and clk are not in them and their arcs
  may be too tight there.
- ``antinoise_data[31:18]`` share one constant net inside the block. LEF
  cannot state that, so an antenna check at the top can miss a violation on
  them.
- The abstract was not read by a router at a top, and the models were not
  compared with flat timing of a top.
- The SDC views are exact only at the slow corner for ``-max`` and at the
  fast corner for ``-min``, as described above.
