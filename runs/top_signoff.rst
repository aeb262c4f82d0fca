Top sign-off checks
===================

The top is signed off with the slices as hardened blocks, timed by their views and simulated as their RTL.
The first checks below were run each with its own ``--only`` and ``--out``, before the whole runs.

First top
---------

``signoff run signoff/weq_top.toml --only slack,electrical,clocks`` on the top of commit ef4fe51 (main
build of commit 0e32e9e) passed slack and clocks and failed electrical::

    FAIL  electrical   10 of 13 items passed, 1331 s
            fail slew/func/SS: 18 pins over; worst rebuffer575/A 0.1716 ns (at most 0.15), wire26829/A 0.1704 ns (at most 0.15)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_rst_n
    PASS  slack        36 of 36 items passed, 1336 s
    PASS  clocks       16 of 16 items passed, 2754 s
    figures: period_ns=0.6779 setup_slack_ns=4.7e-05 hold_slack_ns=0.012203

The failing pins lay on the ring's nets from the north pins, whose port buffers had no row near their pins.
The top now has rows in the channel between the north slices (Top to GDS record).

Second top
----------

``--only slack,electrical`` on the top of commit 6fbf398 passed electrical, and slack failed on one
endpoint by 0.7 ps::

    PASS  electrical   13 of 13 items passed, 889 s
    FAIL  slack        35 of 36 items passed, 892 s
            fail setup/func/SS: -0.000685 ns (at least 0), u_slice1/grad_pg[416] to u_tap_accum.u_east.half_sum[52][8]$_DFF_P_/D; 1 of 33798 endpoints miss, by 0.000685 ns in all

The path is a spine crossing from a slice's partial gradient to the half-sum register beside it, which the
flow's own timing read at +1.0 ps. It stands in ``signoff/pending``. A scripted ECO stage on the routed
database, which the plan keeps for such last misses, is not written yet, and the clock check was not run
again on this top.

Not run at the top: the function checks on its netlists, equivalence and RTL checks in the command, the
layout checks (placement, grid, routing, antennas, DRC, LVS), power and IR with bump sites as sources, and
the levels and record checks.

First whole run
---------------

``signoff run signoff/weq_top.toml --record`` was run whole, in both modes at every corner, on the top of
the second checks above (main build of commit 6fbf398, with the configuration of commit fc266b5 and the bump
sites of commit 07c8732 as power sources). It took 61 minutes and ended ``SIGNOFF FAIL`` with 23 checks
passed. Bench, mutants, equivalence, crossings, placement, grid, routing, power, LVS, parasitics,
electrical, clocks and the port audit (sdc, constrained, exceptions) passed, at 53.9 mW for the workload::

    figures: synth_cells=80101 die_area_um2=84701 cell_area_um2=14040 wire_length_um=1.2538e+06
             power_mw=53.91 setup_slack_ns=-0.000685 hold_slack_ns=0.011531 clock_skew_ns=0.027083

These failed or stayed open:

=============  ==========================================================  ================================
Check          Sign-off's line                                             Cause and fix
=============  ==========================================================  ================================
gatesim        ``Assertion failed in weq_tb.dut.u_u_slice0.u_ring_stop.    The slices' reset inputs start
               core_done_in_access`` at time 0 in all 11 runs, from seeds  at random values at the top, so
               1 and 3                                                     the handshake assertions were
                                                                           armed before any reset. They now
                                                                           wait for a first reset of their
                                                                           domain (commit 3a73db3).
ir             ``drop/VDD: 2.3323 % (at most 2.2), 16.3 mV at              About 10 mV of drop was spread
               clkbuf_leaf_206_core_clk (317.898, 130.95)``;               over the spine's M1 rails. The
               ``drop/VSS: 1.9907 %`` passed                               spine now has M2 rails as well.
drc            ``rule/V1.S.3: 164 of 'Min. corner-to-corner spacing        The same V1s without an M2 end
               between two V1 instances'``                                 cap that the slice once had; the
                                                                           M2 rails cap them.
levels         ``weq_slice: no run of its own has judged this GDS``        The slice's GDS had changed since
                                                                           its last whole run, which had
                                                                           not passed. The slice runs whole
                                                                           again first.
slack          ``setup/func/SS: -0.000685 ns``, one endpoint (pending)     The ECO stage on the routed
                                                                           database now repairs with a
                                                                           5 ps setup margin.
coverage       lines 74.5%, branches 61.7% (pending)                       New cases and a ring reset run;
                                                                           100% of both since.
=============  ==========================================================  ================================

The Last misses record gives the fixes and their figures.

