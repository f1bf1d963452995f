Clock tree r12: skew, the macro tiers and the macro clocks
==========================================================

Release 2.0 (``r11_route``) missed the specification's clock skew target:
0.792 ns at the slow corner in func, mbist and shift against 0.6 ns, where
release 1.2 (``r9_route``) had 0.481 ns. This record compares the two trees
sink by sink, gives the cause, and lists the trials that led to the tree of
``r12_route``. Arrivals are late arrivals at the slow corner with the
constraints' derates, as ``make clock_tree_check`` reads them.

The two trees sink by sink
--------------------------

``make clock_sinks`` traces each clock sink of a routed layout back to the
clk pin: the levels, the clock gates on the way, the leaf buffer and the
Manhattan length of the path through the tree's cells. Its rows were joined
with each sink's arrival from the sign-off's slow extraction
(``sinks.tsv`` of ``make clock_tree_check``):

=====================================  =============  =============  =============
Sinks, ns or as given                  r9_route       r11_route      r12_route
=====================================  =============  =============  =============
Tree at the tree stage (builder)       2.149-2.531    1.959-2.346    2.010-2.161
Registers, no gate on the path         2.510-2.773    2.245-2.842    2.151-2.466
Registers behind a clock gate          2.668-2.827    2.421-2.701    2.197-2.428
Bank 11's address registers            2.592-2.597    2.486-2.842    2.193-2.223
Macro clock pins (19 macros)           2.346-2.481    2.050-2.314    1.964-2.289
Levels to a register / to a macro      13-15 / 12-14  12-13 / 11     11-13 / 10-11
Path length through the tree, mean     5.27 mm        4.60 mm        4.23 mm
Skew (sign-off slow extraction)        0.481          0.792          0.502
=====================================  =============  =============  =============

The macros did not move earlier against the registers. In ``r9_route`` and
``r11_route`` the macros' clock pins come about 0.17 to 0.20 ns before the earliest register,
because the builder balances each macro's clock gate with the registers'
leaf buffers but not the gate's own delay and the buffer behind it. The
whole tree of ``r11_route`` is about 0.2 ns shorter, one or two levels
fewer, so the macros came earlier with it.

What moved the latest registers later is the wiring round the macro tiers.
The four latest sinks of ``r11_route`` (bank 11's ``addr_q[0,2,5]`` and
``data_q[28]`` at 2.842 ns) hang on a leaf buffer at (2645, 1565) um in band
3, whose driver stands at (2650, 1115) um in band 2, straight south across
the tier 4 and 5 macros. The builder's estimate takes that wire as 450 um.
No clock wire can run north to south over a macro: the macros close Metal1
to Metal4, and Metal5, the only signal layer above them, runs east to west.
The router takes such a wire round through a channel between the macro
columns. Their arrival was 2.441 ns at the tree stage and 2.842 ns routed,
where the median register moved by 0.13 ns. ``make clock_sinks`` counts the clock
loads that no L-shaped route reaches from their driver without a north-south
run over a macro: 15 in ``r9_route`` and 16 in ``r11_route``. In
``r11_route`` four of them sit at levels 5 and 6, where each feeds a branch
of several hundred sinks, one on bank 3's read gate and the rest on leaf
buffers, bank 11's among them. The register spread grew from 0.32 to
0.60 ns.

A bound on the builder's skew alone does not cure this. Trial ``tA`` (skew
bound 0.1 ns) balanced the tree at the tree stage to 0.13 ns, but on global
routes its skew was 0.909 ns and its latest register 3.388 ns. Routed, its
skew was 0.658 ns with insertion 3.112 ns, over the specification's 3.0 ns.
The crossing nets stood out in the path reports: ``clkbuf_6_7_0_clk`` drove
0.373 pF where the builder had drawn 480 um, and the stage after it took
0.533 ns.

Trials
------

Each trial is a clone with its own build folder, from the stages of
``r11_route`` up to detailed placement (``tA`` and later also with the new
scan flop, from the scan stage).

=======  ==============================================  ==========  ==========  ========  =========================
Trial    Tree                                            Skew ns     Insertion   Hold      Result
=======  ==============================================  ==========  ==========  ========  =========================
tA       Skew bound 0.1 ns                               0.658       3.112       2.10% at  routed; insertion and
                                                                                 the tree  skew over their limits
tB       tA, macros 0.1 ns ahead of the registers        -           -           -         stopped at global route
                                                                                           (lanes -1.157 ns)
tC       tA, placement and tree margins 0.10 ns          -           -           -         stopped at global route
                                                                                           (lanes -2.764 ns)
tD       Band branches, crossing buffers moved, macros   0.500       2.485       1.641%    routed; one clock buffer
         0.1 ns ahead                                                                      with 9 loads
tE       tD, a macro gate stays below a full net         -           -           -         stopped at global route
                                                                                           (lanes -0.779 ns)
tE2      tE, the global-route repair repeated while it   0.511       2.479       1.656%    routed; equal to
         gains                                                                             ``r12_route``
=======  ==============================================  ==========  ==========  ========  =========================

Skew and insertion of the routed trials are from the flow's slow
extraction, func and shift. ``make clock_tree_check`` on the tree stage's
DEF with placement estimates (``ESTIMATE_RC``, func) read ``tA`` at 0.443 ns
of skew and 3.253 ns of insertion, and the tree of ``r12_route`` at 0.607
and 3.076 ns: with no routes it sees none of the detours, and its wire
values overstate the routed insertion by about 0.6 ns. The trials were
therefore judged on global routes: each tree was routed globally, without
repair, and read on the routes' parasitics (``tA``: skew 0.909 ns; the
band tree before the crossing buffer was moved: 0.501 ns; after: 0.323 ns). The trials that stopped at global route did so
on lane paths with a net that runs round a tier, the same fault as the
clock's: in ``tE`` an ``sg13g2_inv_4`` drove 0.494 pF there and the next
stage took 1.539 ns. The repair at global route had met the path on its
estimate (+0.28 ns), and its new buffers' routes then took detours.
Repeating the pass on ``tE``'s routes gave -0.779, +0.222, +0.203, -0.025
and -1.120 ns, so the flow now repeats it while it gains and takes back a
pass that loses. On ``tE`` the third pass gained (+0.222 ns), and the
fresh clone's ``make final`` rebuilt that layout byte for byte as
``r12_route``.

The tree of r12
---------------

* The sinks of each logic band, and of the strips and channels nearest to it,
  hang from one ``sg13g2_buf_16`` in the band's middle (``flow/cts.tcl``,
  ``flow/clock_bands.tcl``). The builder keeps these buffers and balances
  the three branches and everything behind the clock gates.
* A tree buffer that the builder leaves across a tier from its driver or its
  loads is moved to a place that reaches all of them, above its loads or in
  the nearest channel (one buffer in ``tD``).
* The tree stage stops if any clock load still lies across a tier from its
  driver.
* The skew bound is 0.1 ns. Under about 0.17 ns the builder balances the
  whole tree and spends no skew on timing.
* Each macro's clock gate moves up the tree a level at a time until the
  macro's clock leads the registers' 5th percentile by 0.1 ns, never onto a
  net that is full or that lies across a tier. With the macros on time the
  SRAM inputs need about 0.3 ns of hold delay at the fast corner: in ``tA``
  the hold cells took 47,597 um2 at the tree stage, and with the lead
  35,956 um2 on the same tree (tree trial with 0.2 ns: 29,747 um2).

What was not tried: a hand-built trunk (run record Clock tree r5 found the
builder's tree faster), clock routing on TopMetal1 (the specification's
limits keep signal routing at or below Metal5), and moving macros.

Result
------

On ``r12_route`` (whole run ``signoff_r12``, sign-off's extraction) the
clock of clk reaches its sinks between 1.964 and 2.466 ns at the slow corner
in func, mbist and shift, a skew of 0.502 ns, and between 2.151 and
2.466 ns in capture, where the macros get no clock (0.315 ns). At the
typical corner the skew is 0.278 ns and the insertion 1.563 ns, at the fast
corner 0.164 and 1.055 ns. The hold cells take 1.656% of the cell area,
setup is +0.224 ns and hold +0.037 ns, and ``make clock_sinks`` finds no
clock load across a tier.

The router marker of t6b and t6c
--------------------------------

The one marker that the mend stage of ``t6b`` and ``t6c`` left was not a
spacing fault. The router's wiring check on ``t6c``'s mended database finds
one fault, a loop of Metal1 on the net ``u_memory_banks.g_bank[12].u_bank._0463_``
at (914.2, 1812.3) um, 32 um south of bank 12's pins, which the router's
last mending counts as a marker and could not open. The router's own
design-rule check finds no violation there. It did not recur: ``tD``,
``tE2`` and ``r12_route`` end with 0 markers at every routed stage, and the
ECO stage now writes a marker report wherever markers remain.
