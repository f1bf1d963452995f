Hand-off views of the r7 layout
===============================

Run ``views_r7``: ``make views`` (3 threads) on the layout of ``r7_route``
in ``build/flow``, with the view scripts of commit deca184. The committed
views of commit a55bf19 are its output, and the sign-off's rebuilt check
passed 8 of 8 items on them (``signoff run signoff/lapidary_fxap.toml
--only rebuilt -j 1 --out build/so6/rebuilt``). ``make views_faults``
passed: the chain trace, the abstract check, the constraint comparison and
the merge of the two corner sessions each failed on their faulty copy. In a
clean clone of commit 52a752d, ``make final`` and then ``make views`` (3
threads) rebuilt the layout and wrote views equal to the committed ones
byte for byte (``git status`` clean in ``views/``).

The abstract has the outline of ``r4_route`` (3329.28 x 2079.00 um) and the
same pin plan: 114 pins on Metal2 on the north edge, 39 on Metal2 on the
south edge, 37 on Metal3 on the west edge and 34 on Metal3 on the east
edge. The scan chains hold 1,071 flops, or 1,072 in chains 5, 10 and 15,
and 20 lockup latches (3 in chain 0, 4 in chain 14 and 13 in chain 15).

Mode constraints
----------------

The first run of the target on this layout stopped at its own constraint
check::

    views_check: func at slow: worst setup_out port slack 0.621 ns with the source, 0.596 with the view
    FAIL: func at slow: worst setup_out port slack differs by -0.025 ns, more than 0.02

The view turns each delay against a reference register into a delay
against the clock's source. For an output it took the register's midway
arrival, an estimate of what the source's check credits back for the clock
path that the reference register shares with the launching one. On the
worst path (``u_sequencer.phase[0]`` to sample_ready) that credit was
0.147 ns, and the midway estimate 0.123 ns. A second cause was found on the
way: a session with both corners loaded can pick another reference register
than the sign-off's one-corner sessions do.

``flow/views_sdc.tcl`` now runs one session a corner and ``scripts/views.py
merge-sdc`` keeps the -max delays of the slow session and the -min delays
of the fast one. Each port delay is settled on the worst path through its
ports with the source's constraints loaded: the reference register's
arrival on that path, with the path's credit, less the arrival at the
clock's source. The view's own check credits the spread of arrivals at
axi_clk's gate, which the source's check does not, so the arrival at the
source is taken at the opposite edge.

==========================  ==============  ===================  ===================
func, worst port slack      Source          View before          View after
==========================  ==============  ===================  ===================
setup_in at slow            0.212 ns        0.212 ns             0.212 ns
setup_out at slow           0.621 ns        0.596 ns             0.621 ns
hold_in at fast             0.102 ns        0.127 ns             0.102 ns
hold_out at fast            0.158 ns        0.177 ns             0.158 ns
==========================  ==============  ===================  ===================

The mbist, shift and capture views passed the same check. The numbers stay
exact only for the worst path of each delay and at its binding corner.
Another path through the same ports shares a different length of clock
path with the reference register, so its slack with the view can differ by
up to the spread of that register's early and late arrivals (0.245 ns for
clk at the slow corner).

Timing models
-------------

Each corner's model was written in a session of its own. The clk arcs, at
the least slew and load:

==========  ===================  ====================  ===============
Corner      clk to output (ns)   Setup (ns)            Minimum period
==========  ===================  ====================  ===============
slow        2.993 to 7.506       -1.682 to 4.226       7.626 ns
typical     1.925 to 4.751       -1.109 to 2.424       4.809 ns
fast        1.319 to 3.198       -0.771 to 1.392       3.187 ns
==========  ===================  ====================  ===============
