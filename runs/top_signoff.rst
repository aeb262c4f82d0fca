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


Second whole run
----------------

After the slice's third whole run had passed, ``signoff run signoff/weq_top.toml --record -j 12`` was run
whole on the top of the main build of commit e659a51. It took 38 minutes and ended ``SIGNOFF FAIL`` with
27 checks passed. The gate-level runs, DRC, levels (the slice's own run judged the same GDS), slack,
electrical, clocks, coverage and mutants passed::

    PASS  gatesim      22 of 22 items passed, 796 s
    PASS  slack        36 of 36 items passed, 891 s
    PASS  drc          3 of 3 items passed, 2232 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: synth_cells=80101 die_area_um2=84701 core_area_um2=55232 cell_area_um2=14103
             wire_length_um=1.2566e+06 power_mw=291.01 setup_slack_ns=0.002039 hold_slack_ns=0.012972

Setup slack was +2.0 ps at SS, on u_slice2/grad_pg[1120] to a west half-sum register, and hold slack
+13.0 ps at FF. The worst slew was 122.6 ps at SS on a load buffer, and the worst port skew 8.1 ps against
33.9 ps. These failed:

=============  ==========================================================  ================================
Check          Sign-off's line                                             Cause and fix
=============  ==========================================================  ================================
ir             ``drop/VDD: 4.3524 % (at most 2.2), 30.5 mV at u_slice2     This run was the first to count
               (85.698, 46.623)``; ``drop/VSS: 4.4033 %, 30.8 mV at        the slices' power, 246.8 mW of
               u_slice3``                                                  blocks in 291 mW, because the
                                                                           slice's own run now judged the
                                                                           same GDS. The M8/M9 mesh of
                                                                           1.6 um straps every 21.6 um
                                                                           could not spread about 9 mA a
                                                                           bump; the spine's east end read
                                                                           24.8 mV as well. The straps are
                                                                           now 2 um, the widest the rules
                                                                           allow, every 10.8 um.
routing        ``rules/Lef58EolKeepOut/M5: 3584``, ``rules/Lef58EolKeepOut  The slice abstract's edge shapes
               /M4: 352``, each between a top net and ``inst:u_sliceN`` at  had been written ungrown to clear
               the slices' pin edges                                       six router markers (Last misses
                                                                           record). Sign-off's router check
                                                                           holds the top's wire ends to the
                                                                           slices' own wires beside each
                                                                           pin. They now grow by a factor
                                                                           of 1.
=============  ==========================================================  ================================

Both fixes were judged on trial tops built from the same commit with ``signoff run --only``:

=====================================  ==================  ==================  ==================
Item                                   Second whole run    Denser mesh         Growth factor 1
=====================================  ==================  ==================  ==================
IR drop VDD (at most 2.2%)             4.35%               1.24%               -
IR drop VSS (at most 2.2%)             4.40%               1.17%               -
sign-off router check markers          3,936               3,926               0
flow router markers                    0                   0                   2
=====================================  ==================  ==================  ==================

With the denser mesh the worst VDD point moved to the spine's east end, 8.69 mV at (333.99, 143.91) um.
A trial at the default factor also passed sign-off's routing check, but kept six flow markers. The two
markers that the flow's router keeps at a growth factor of 1 are spacing markers between a top
net and the abstract at the ``win_xi[7]`` pins of ``u_slice0`` and ``u_slice1``, which sign-off's router
check does not mark. They stand in ``signoff/pending``, and the DRC of the merged GDS judges the real
shapes there.
