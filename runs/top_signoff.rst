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
routing        ``rules/Lef58EolKeepOut/M5: 3584`` and ``.../M4: 352``,     The slice abstract's edge shapes
               each between a top net and ``inst:u_sliceN`` at the         had been written ungrown to clear
               slices' pin edges                                           six router markers (Last misses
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

With the denser mesh the trial's worst VDD point lay at the spine's east end, 8.69 mV at (333.99, 143.91)
um. That trial did not count the slices' power: its slice had been rebuilt, and its GDS differed from the
one that the slice's own run had judged in the time stamp of its header, so the top took no power from that
run. The third whole run below counts it.
A trial at the default factor also passed sign-off's routing check, but kept six flow markers. The two
markers that the flow's router keeps at a growth factor of 1 are spacing markers between a top
net and the abstract at the ``win_xi[7]`` pins of ``u_slice0`` and ``u_slice1``, which sign-off's router
check does not mark. They stand in ``signoff/pending``, and the DRC of the merged GDS judges the real
shapes there.

Third whole run
---------------

The same command ran on the top of the main build of commit 55d374d, with the denser mesh and the abstract
grown by a factor of 1, after the slice's fourth whole run. A later ``make route`` from commit bf7c2fc gave
the same GDS, DEF and netlist of both levels byte for byte. The run took 34 minutes and ended ``SIGNOFF FAIL``
with 28 checks passed and only IR failed::

    PASS  slack        36 of 36 items passed, 904 s
    PASS  routing      6 of 6 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 2024 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  ir           0 of 2 items passed, 1342 s
            fail drop/VDD: 2.4954 % (at most 2.2), 17.5 mV at u_slice2 (85.698, 46.623)
            fail drop/VSS: 2.5469 % (at most 2.2), 17.8 mV at u_slice3 (257.634, 44.307)
    figures: synth_cells=80101 die_area_um2=84701 core_area_um2=55232 cell_area_um2=14063
             wire_length_um=1.2562e+06 power_mw=291.18 setup_slack_ns=0.004995 hold_slack_ns=0.012718
    SIGNOFF FAIL weq_top (not signed off): 28 passed; failed: ir; ...

================================  ==================  ==================  ============================
Item                              Second whole run    Third whole run     Worst point, third run
================================  ==================  ==================  ============================
setup, func SS                    +2.0 ps             +5.0 ps             u_slice1/grad_pg[584] to an
                                                                          east half-sum register
hold, func FF                     +13.0 ps            +12.7 ps            scan path in the west tap
                                                                          accumulators
worst slew, func SS               122.6 ps            92.1 ps             ring_clk leaf buffer input
port skew, core_clk SS            8.1 ps              5.7 ps of 33.9      sample input registers
IR drop VDD                       4.35%               2.50%               u_slice2 pins
IR drop VSS                       4.40%               2.55%               u_slice3 pins
sign-off router check markers     3,936               0                   -
================================  ==================  ==================  ============================

The mesh took the drop at the slices' pins from 30.5 mV to 17.5 mV, against 15.4 mV for the top's 2.2%, and
with the slice's own 0.724% the rails reach 3.22% and 3.25% in ``scripts/ir_sum.py``, against 3%. The
drop stands in ``signoff/pending``. The mesh is at the rules' widest strap, so the next steps are the M7
straps that carry each slice's 84 mA from the mesh to its M6 pins (0.544 um every 10.8 um), and more bump
sites over the slices.

Flat timing of this build (``make flat-timing``) read +5.4 ps of setup at SS and +4.2 ps of hold at FF as
the worst, both inside the slice, 38.8 ps of skew across the hierarchy at SS and 28.7 ps at FF, and symbol
register latencies of 353.6 to 360.6 ps at SS. Between facing register groups it read at most 11.2 ps at
FF, but 21.5 ps at SS between the spine and ``u_slice0`` and 21.3 ps for ``u_slice2``, against the 20 ps
budget: the tree reaches the west slices' clock pins some 13 ps before the east ones. A trial with the
tree's skew limit at 20 ps instead of 40 ps made it worse, 21.6 to 24.3 ps at all four slices, and was not
kept. Both misses stand in ``signoff/pending``. ``make eco-room`` on this build counts one slice endpoint
(hold -0.8 ps at FF with 10 ps of uncertainty) and no top pin over 100 ps.
