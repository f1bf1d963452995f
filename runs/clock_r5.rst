Clock tree r5
=============

Run ``r5_route`` rebuilt the layout from the clock tree to the GDS in
``build/flow`` (4 threads), on copies of the synthesis and of the stages
from the floorplan to ``dplace`` of ``r4_route``. Only the clock tree's
cells changed: the tree builder built the tree of ``clk`` from
``sg13g2_inv_8``, ``sg13g2_inv_16``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``,
where ``r4_route`` used ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``. The tree met the insertion goal, but setup did not close,
so the flow keeps the cells of ``r4_route`` and this tree stays open.
At 4 threads the stages of ``r4_route`` repeated its figures exactly up to
global route (cts +0.252 / +0.100 ns, grt -3.270 / -0.174 ns).

Why the lockup latch of chain 15 was the latest sink
----------------------------------------------------

On ``r4_route`` the latest sink at the slow corner is
``scan_lockup_15_565/GATE_N`` at (2472, 1554) um, in band 3 east of the
die's middle. It hangs on the gated clock of bank 11's read gate together
with the bank's read-data registers, which arrive within 15 ps of it. The
path from the root buffer at the clk pin (66.7, 41.6) um has 13 cells::

    clkbuf_0_clk          buf_16   (67, 42)      0.039 ns
    clkbuf_1_0_0_clk      buf_16   (561, 318)    0.210
    clkbuf_2_0_0_clk      buf_8    (1117, 790)   0.422
    clkbuf_3_0_0_clk      buf_16   (1673, 1134)  0.692
    clkbuf_4_1_0_clk      buf_4    (2705, 1089)  0.982
    clkbuf_5_3_0_clk      buf_8    (2960, 1130)  1.257
    clkbuf_6_7_0_clk      buf_4    (3020, 1584)  1.530
    clkbuf_7_10__f_clk    buf_16   (2962, 1693)  1.795
    clkbuf_leaf_14_clk    buf_16   (2817, 1769)  1.956
    u_read_gate (bank 11) slgcp_1  (2714, 1569)  2.147
    clkbuf_0_..._0066_    buf_16   (2691, 1550)  2.426
    clkbuf_2_0__f_..._0066_ buf_8  (2457, 1550)  2.626
    clkbuf_leaf_3_..._0066_ buf_4  (2470, 1550)  2.785
    scan_lockup_15_565    dllrq_1  (2472, 1554)  2.936

Two causes add up. The middle levels use ``sg13g2_buf_4`` on wires of
0.3 to 0.5 mm, and each of these stages takes 0.27 ns. The read gate
drives 65 registers spread along the 784 um edge of its macro, so the
builder puts three levels behind it, and the gate and these levels take
0.79 ns after the gate's clock pin, where a leaf buffer takes about 0.2 ns.
The builder feeds the gate only 0.2 ns earlier than the leaf buffers beside
it. The latch is the latest of these sinks because it is the farthest from
the gate.

The hand-built trunk
--------------------

A trunk was built in ``flow/cts.tcl`` as the architecture describes it: a
root ``sg13g2_buf_16`` at the clk pin, repeaters to the centre of the core
and an H-tree ending in taps, all ``sg13g2_buf_16`` with a non-default rule
of double width and spacing on Metal4 and Metal5. The sinks of each tap's
rectangle were moved onto the tap, and the tap nets, the nets behind the
clock gates and the tck nets went to ``clock_tree_synthesis -clk_nets``.
It lost to the builder's own tree in every form tried, so it was taken out
again:

======================================  ==============  ============  =================
Tree at the clock tree stage            Insertion, ns   Setup, ns     Buffers of repair
======================================  ==============  ============  =================
Builder, ``r4_route``                   2.830           +0.252        320
Trunk, 6 levels (58 taps), 600 um       3.832           +0.024        8,323
Trunk, 4 levels (16 taps), 1000 um,     3.247           -0.170        3,172
gated trees built first
The same with single-width wires        3.889           -0.415        7,179
======================================  ==============  ============  =================

Insertion is the latest clk arrival of ``latency.rpt`` (slow corner, late
derate, placement estimates). The trunk failed for three reasons. Each of
its stages took 0.26 to 0.34 ns over 0.5 to 0.85 mm, against 0.17 to 0.20
ns for the builder's top levels. The H-tree's nodes fall on macros and were
legalized up to 170 um away, so the trunk zigzags. And the trees below the
taps and below the gates are built one net at a time and not balanced
against each other (0.36 to 0.53 ns below the taps, and up to 0.9 ns behind
a read gate).

The builder's own tree
----------------------

The trunk's failure left the builder's tree, and the cause above pointed at
its cells. Without ``sg13g2_buf_4`` the latest sink came at 2.751 ns, again
behind a read gate (bank 13). ``-clone_clock_gates`` made no copy and
changed nothing. With inverters allowed beside the buffers, every stage
costs less, and the tree ended at 2.272 ns. The inverters come in pairs, so
every sink keeps the polarity of ``clk``.

=============================================  =============  ==========  ===============
Tree at the clock tree stage                   Insertion, ns  Setup, ns   Clock cells
=============================================  =============  ==========  ===============
buf_4, buf_8, buf_16 (``r4_route``)            2.830          +0.252      3,131
buf_8, buf_16                                  2.751          +0.296      3,230
inv_8, inv_16, buf_8, buf_16 (``r5_route``)    2.272          +0.110      3,145
=============================================  =============  ==========  ===============

Results
-------

Figures of the final layouts. Clock figures come from ``make
clock_tree_check`` on the flow's own SPEFs of each final layout (the slow
and fast readings, and the nominal extraction for the typical corner), since
``r5_route`` has no sign-off extraction. Setup is on the slow reading and
hold on the fast reading, as the final stage reports them.

=====================================  ====================  ====================
Figure                                 ``r4_route``          ``r5_route``
=====================================  ====================  ====================
Insertion / skew, slow, ns             2.947 / 0.448         2.397 / 0.491
Insertion / skew, typical, ns          1.774 / 0.288         1.419 / 0.266
Insertion / skew, fast, ns             1.360 / 0.278         1.130 / 0.247
Capture, slow, ns                      2.947 / 0.279         2.397 / 0.310
Latest sink at the slow corner         scan_lockup_15_565    bank 10 rdata_q[23]
Setup WNS, slow reading, ns            +0.137                -0.798 (TNS -48.4)
Hold WNS, fast reading, ns             +0.044                +0.046
Router markers, antenna violations     0, 0                  2, 1
Cells, fill and macros aside           132,157               131,383
Hold-buffer area                       1.570%                1.675%
Run time cts, grt, route               90, 34, 134 s (6 t)   117, 43, 330 s
Run time eco_shift, eco, final         73, 107, 30 s (6 t)   566, 546, 31 s
=====================================  ====================  ====================

mbist and shift give the figures of func in both layouts. On the sign-off's
SPEFs ``r4_route`` reads 2.937 ns at the slow corner. The whole flow from
``dplace`` to ``final`` took 7 min 48 s for ``r4_route`` (6 threads, from
the logs' times) and 27 min 13 s for ``r5_route`` (4 threads), most of it
in the routed repairs, which spent minutes on two Metal2 spacing markers
beside the turned history macro (bank 17) at x = 185.7 um.

What failed
-----------

Setup failed by 0.798 ns after the routed repair. The failing paths run in
the Gram and solve unit, from ``history.step[1]`` to ``gram_data[39]``,
whose 28-gate logic was already the longest path of the design. The new
tree launches them at 2.250 ns and captures them at 1.957 ns, 0.29 ns of
skew against the path. The old tree's skew on these paths was not read.
The clock tree stage reported +0.110 ns and global route -0.814 ns, so the
loss came after the tree was built and was not repaired. The cause was not
found within this run: the next step is to read the launch and capture
branches of these registers in both trees and to bound the skew between
them, for example by building the tree with a smaller ``-max_skew``.

Not run: the sign-off's extraction and slack check of ``r5_route``, and
``make equiv`` and ``make scan_shift`` on it. The flow's trunk script and
the inverter tree are in the history of this branch, not in the flow.

Mode check
----------

The project's clock check was said to read mbist and shift as func. It does
not. Every session reads its own mode's constraints, but on this design the
clock paths pass only buffers, inverters and clock gates, and both clock
pins of each macro hang on the macro's one gate, so the BIST selects never
reach a clock path. In shift, scan_enable opens every gate through SCE and
the arcs through the gates are the same as in func. mbist and func
therefore give exactly the same arrivals, and shift gives them too, with
the AXI registers on clk instead of axi_clk. Capture differs because its
case analysis closes the macros' gates (38 macro clock pins get no clock).

The check could not tell a correct reading from a wrong one, because it
printed no sign of the constraints that it read. Each session now records
the mode that its constraints set, their clocks and their case analysis,
and the check fails where a mode's constraints set another mode or two
modes hold the same constraints. On ``r4_route`` with the r4 sign-off's
SPEFs it prints::

    clock: mode func from constraints/func.sdc: clocks axi_clk clk tck, case analysis on 23 pins at 0 and 0 at 1
    clock: mode mbist from constraints/mbist.sdc: clocks axi_clk clk tck, case analysis on 1 pins at 0 and 0 at 1
    clock: mode shift from constraints/shift.sdc: clocks clk tck, case analysis on 0 pins at 0 and 2 at 1
    clock: mode capture from constraints/capture.sdc: clocks clk tck, case analysis on 1 pins at 0 and 1 at 1

The figures did not change with the fix:

=======  ==========  ===============  ===============  ===============
Mode     Sinks       Slow, ns         Typical, ns      Fast, ns
=======  ==========  ===============  ===============  ===============
func     17,196      2.937 / 0.445    1.914 / 0.301    1.355 / 0.274
mbist    17,196      2.937 / 0.445    1.914 / 0.301    1.355 / 0.274
shift    17,196      2.937 / 0.445    1.914 / 0.301    1.355 / 0.274
capture  17,158      2.937 / 0.281    1.914 / 0.196    1.355 / 0.195
=======  ==========  ===============  ===============  ===============

Each cell gives insertion / skew. Three cases in ``tests/cases/layout``
show the new rule: constraints that set another mode and two modes with the
same constraints fail, and two modes with their own constraints pass
(``make layout_check_cases``, 29 passed).
