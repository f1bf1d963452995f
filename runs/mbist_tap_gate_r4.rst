TAP and memory test on the routed netlist
=========================================

Run ``r4_mbist_tap``: ``make mbist_tap_gate`` on a copy of the final netlist
of ``r4_route`` (``build/flow/final/lapidary_fxap.v`` of the layout of record,
MD5 ``94abc7743d1d7dacd8816d753e7e65a0``), given as ``GATE_NETLIST``. The
check ran from commit 0935a4c, which adds it to main at 897f6c0. The run
table lists ``r4_route`` at commit 6196e02 and its rebuild for
``r4_signoff`` at 6c6db2d with the same figures.

The harness drives only the ports, with clk at 7.7505 ns, tap_tck at 50 ns,
rst_n released and ``scan_mode`` and ``scan_enable`` low. Every step passed::

    PASS: IDCODE reads 0x1FA91001 after reset
    PASS: IDCODE is 32 bits long: tap_tdi reappears after 32 shifts (16 bits compared)
    PASS: every one of 6 IR scans captured 0101
    PASS: BYPASS captures 0 and delays 32 pattern bits by one tck cycle
    PASS: DONE read after 10348 clk cycles (319 polls), limit 50000
    PASS: MBIST_STATUS after the clean test: DONE 1, RUNNING 0, PASS banks 18..0 1111111111111111111
    PASS: MBIST_STATUS cleared by the rise of START: DONE 0, RUNNING 1, PASS banks 18..0 0000000000000000000
    PASS: DONE read after 10355 clk cycles (314 polls), limit 50000
    PASS: MBIST_STATUS after the test with FAIL_INJECT: DONE 1, RUNNING 0, PASS banks 18..0 0000000000000000000
    mbist_tap_gate: PASS, IDCODE, BYPASS and both memory tests (10348 and 10355 clk cycles)

Results
-------

A test's count runs from the tck edge into Update-DR of the scan that sets
START to the tck edge that captures the first DONE of 1, so it is up to one
poll (about 32 clk cycles) late.

=====================================  ==============================
Figure                                 r4_mbist_tap
=====================================  ==============================
Clean test, START to DONE              10,348 clk cycles (319 polls)
FAIL_INJECT test, START to DONE        10,355 clk cycles (314 polls)
Limit                                  50,000 clk cycles
Data register reads                    642 (633 polls, 9 full scans)
Instruction scans                      6
clk cycles simulated                   22,928
Simulation                             8.3 s
``make mbist_tap_gate``                9.5 s wall, 543 MB peak
=====================================  ==============================

The first run of the check took 12.8 s of simulation and the later ones
8.3 to 8.4 s, for reasons that were not looked into. The RTL testbench's ``mbist`` test, run on the same commit with
the kit's cell and SRAM models, reports ``FIGURE mbist_cycles 10367`` for
the clean test under the same definition. The 19 cycles between the two lie
within one poll, and the two benches start tck at different offsets
(13.37 ns and 17 ns).

Bad inputs
----------

``make gate_faults`` on the same netlist, from commit d872a50, took 2 min
14 s and passed all six cases. The two new faulty copies fail as they
should, each on one line::

    netlist_faults: D of u_mbist_ctrl.pass[7]$_DFFE_PN0P_ cut from \u_mbist_ctrl._0248_ and tied low
    FAIL: MBIST_STATUS after the clean test: DONE 1, RUNNING 0, PASS banks 18..0 1111111111101111111,
          expected DONE 1, RUNNING 0 and every PASS bit 1 (banks [7] differ)
    netlist_faults: D of u_mbist_ctrl.u_fail_sync.first$_DFF_PN0_ cut from _1806_ and tied low
    FAIL: MBIST_STATUS after the test with FAIL_INJECT: DONE 1, RUNNING 0, PASS banks 18..0
          1111111111111111111, expected DONE 1, RUNNING 0 and every PASS bit 0 (banks [0, 1, ...] differ)

The script exited with 2 on a missing netlist, on a netlist cut off after
300 kB (the simulator's compile error), on a simulator option that the
simulator refused, and on a 3 s time-out.

Not checked
-----------

The simulation has no delays and runs one phase of tck against clk, so it
shows the function of the TAP, both synchronizers and the march, but none
of their timing. The memory clear after each test is seen only as
sample_ready rising again. The pause states, the other instruction codes,
and a reset or tap_trst_n during the test are left to the RTL testbench and
were not run on the netlist.
