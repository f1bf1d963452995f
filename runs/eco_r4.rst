Routed repair on the sign-off's readings
========================================

Run ``r4_route`` in ``build/flow``: the flow from the floorplan to the GDS
(``make final``, 6 threads) at commit 6196e02, on the synthesis of
``r3_route``. It follows the whole sign-off ``r3_signoff``
(``runs/signoff_r3.rst``), which failed setup by 0.056 ns and hold by
0.009 ns at one endpoint each, and found two inputs that met logic beside
their buffers.

Why the flow's slack differed from the sign-off's
--------------------------------------------------

The sign-off extracts the routed layout with the kit's nominal rules and the
technology LEF's cut resistances (20 ohm a Via1 to Via4 cut, 22 ohm a
contact), and reads 1.12 times the capacitance at the slow corner and 0.88
times at the fast one. The flow's extraction took the nominal capacitance
and the cut resistances that the database holds, which the LEF reader does
not fill in. ``make readings`` times one layout in func mode on each
extraction (``flow/compare_readings.tcl``). On the layout of ``r3_route``,
with the sign-off's parasitics of ``r3_signoff``
(``make -o build/flow_r3/final/lapidary_fxap.odb readings BUILD=build/flow_r3
READINGS_SPEF_DIR=build/signoff_full/parasitics``)::

    readings: nominal slow setup WNS 0.0996 ns, hold WNS 0.1398 ns
    readings: reading slow setup WNS -0.1220 ns, hold WNS 0.1739 ns
    readings: spef slow setup WNS -0.0555 ns, hold WNS 0.1576 ns
    readings: nominal fast setup WNS 2.2074 ns, hold WNS -0.0228 ns
    readings: reading fast setup WNS 2.3240 ns, hold WNS -0.0083 ns
    readings: spef fast setup WNS 2.3176 ns, hold WNS -0.0096 ns

``spef`` reads the sign-off's own SPEF and gives its figures (-0.056 and
-0.009 ns). ``reading`` is the flow's copy of the sign-off's extraction:
the kit's rules with the capacitance scaled (``flow/scale_rules.py``) and
the LEF's cut resistances. It reads setup 0.067 ns worse than the sign-off
and hold within 0.002 ns. ``nominal`` here includes the cut resistances;
without them (the flow's former extraction, ``final.log`` of ``r3_route``)
the same layout read +0.210 ns of setup and +0.129 ns of hold on one
extraction for both corners. The cut resistances alone take hold from
+0.081 ns (the routed ECO's figure of ``r3_route``) to -0.023 ns.

What changed
------------

- The routed repair extracts with the slow reading for setup and limits and
  with the fast reading for hold, in three passes (setup, hold, setup
  again), with margins of 0.03 ns and 0.04 ns.
- The final stage reports setup on the slow reading and hold on the fast
  one.
- After the placement repairs, an input whose net reaches more than one
  pin, or a pin of logic, gets a buffer of its own (two did:
  ``sample_data[13]`` and ``tap_trst_n``), and every port net is kept from
  later repairs.

Results
-------

::

    dplace: 2 input ports buffered again
    eco: after pass 1, setup WNS 0.136 ns
    eco: after pass 2, hold WNS 0.044 ns
    eco: after pass 3, setup WNS 0.137 ns
    eco: 0 antenna violations left
    eco: 0 markers left after mending
    final: setup WNS 0.137 ns, TNS 0.000 ns (slow reading)
    final: hold WNS 0.044 ns, TNS 0.000 ns (fast reading)
    check: utilization  ok   routed cells, 2265714 um2, fill 61.9% of that area, target 62 +- 1%
    hold: 1584 SRAM input nets (2407 pins) behind a hold buffer
    hold: ok hold buffers take 1.570% of the cell area (35579 of 45314 um2 allowed at 2.0%)
    scan_shift: PASS, 16 chains of 1071 to 1072 flops shift
    reset_xcheck: PASS, 9 control outputs known in every sample after reset
    equiv: pass in 24 s

A sign-off run of the slack and electrical checks alone on this layout
(``signoff run ... --only slack,electrical``, run ``r4_slack``) passed both,
and failed only on the pending rows that no longer had a miss under them::

    figures: period_ns=7.7505 setup_slack_ns=0.20981 hold_slack_ns=0.03201

The flow's slow reading was again 0.07 ns pessimistic on setup (+0.137
against +0.210), and its fast reading 0.012 ns optimistic on hold (+0.044
against +0.032). The 0.04 ns hold margin leaves 0.032 ns at the sign-off.

Clock tree (``make clock_tree_check SPEF=build/flow/final/lapidary_fxap.spef``,
the flow's nominal extraction for every corner)::

    clock: func     slow      17196         0     2.708    2.256  0.452  ok
    clock: func     fast      17196         0     1.223    1.031  0.193  ok
    clock: capture  slow      17158        38     2.708    2.423  0.285  ok

In capture the check finds 38 SRAM clock pins (34 on the 512x64 banks, 2
each on the 256x48 and 256x64 banks) that no clock reaches under the capture
constraints' case analysis (scan_mode 1, scan_enable 0). The check reports
them and does not fail on them; why the case analysis stops those clocks was
not traced.
