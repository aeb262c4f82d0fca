Slice sign-off
==============

``signoff run signoff/weq_slice.toml`` was run whole on the routed slice, in both modes at every corner.

First whole run
---------------

The first whole run was made on the slice of the Slice to GDS record (commit ebd5b20). It took 71 minutes
and ended ``SIGNOFF FAIL`` with 19 checks passed. Lock, design, bench, mutants, coverage, size,
structure, crossings, equivalence with the synthesized netlist, the RTL check, placement, macros, grid,
routing, LVS, parasitics, corners, slack and power passed. Setup slack was +22.5 ps and hold slack
+12.6 ps, at 58.7 mW for the workload::

    figures: bench_symbols_per_cycle=4 synth_cells=41981 die_area_um2=13386 core_area_um2=13386
             cell_area_um2=7902.7 wire_length_um=3.4495e+05 power_mw=58.67 period_ns=0.6779
             setup_slack_ns=0.022524 hold_slack_ns=0.01262

These failed:

=============  ==========================================================  ================================
Check          Sign-off's line                                             Cause and fix
=============  ==========================================================  ================================
gatesim        ``response hop beyond the last stop: response hop 7`` at    The ring monitor judged frames
               8 ns, ``request left the ring changed or unsent`` at 8 ns,  from the first ring cycles, before
               ``response without a request`` at 18 ns, from random        the ring reset reached the stops.
               starts and from all ones                                    It now judges them from 200 core
                                                                           cycles into the power-on reset.
electrical     ``slew/func/SS: 1 pins over; worst scan_out[0] 0.1564 ns``  The port buffer sat by its flop,
                                                                           far from the pin. Port buffers
                                                                           now sit beside their pins.
drc            ``rule/V1.S.3: 50 of 'Min. corner-to-corner spacing         The grid's own V1s along the M1
               between two V1 instances - both without a 5 nm M2           rails had no M2 end cap. The grid
               end-cap'``                                                  now has M2 rails, as the kit's
                                                                           blocks do.
ir             ``drop/VDD: 4.6529 % (at most 0.8), 32.6 mV at              One pair of stripes fed each
               u_gradient.gen_memory[1].u_history.u_macro``,               register file through too few
               ``drop/VSS: 3.723 %``                                       vias. Each file now has M5
                                                                           stripes at 1.08 um.
sdc,           ``openroad had not finished after 60 minutes``              The port audit of about 2,700
constrained,                                                               ports takes some 63 minutes. The
exceptions,                                                                configuration now doubles every
clocks                                                                     time-out (patience = 2).
record         ``runs/signoff.csv has no row for weq_slice``               The next whole run records its
                                                                           figures.
=============  ==========================================================  ================================

A run of ``ir``, ``drc`` and ``electrical`` alone on a trial route with the grid and port buffer changes
passed ``drc`` and ``electrical`` and left::

    FAIL  ir           0 of 2 items passed, 1421 s
            fail drop/VDD: 1.3829 % (at most 0.8), 9.68 mV at clkbuf_regfile_219890 (62.532, 19.71)
            fail drop/VSS: 1.0636 % (at most 0.8), 7.45 mV at clkbuf_regfile_019888 (138.996, 19.98)

Halving the pitch of the core's M5 stripes to 2.7 um, the next step for the drop, took so many pin places
on the south edge that 290 pins no longer fitted on 276 places, and was not kept.

Second whole run
----------------

The second whole run, ``signoff run signoff/weq_slice.toml --record``, was made on the slice with the new
grid and port buffers (main build of commit 0e32e9e, ``make route``), with twice the time-outs. It took
71 minutes and ended ``SIGNOFF FAIL`` with 25 checks passed and two failed. DRC, electrical and the port
audit's four checks (sdc, constrained, exceptions and clocks) now pass::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  clocks       16 of 16 items passed, 4263 s
    FAIL  gatesim      0 of 22 items passed, 1373 s
            fail synth/test=workload: fails from seed1, seed3, ones: BENCH FAIL workload: 2 ring responses that no access asked for, ...
    FAIL  ir           0 of 2 items passed, 1984 s
            fail drop/VDD: 1.3829 % (at most 0.8), 9.68 mV at clkbuf_regfile_219890 (62.532, 19.71)
            fail drop/VSS: 1.0636 % (at most 0.8), 7.45 mV at clkbuf_regfile_019888 (138.996, 19.98)
    figures: bench_symbols_per_cycle=4 synth_cells=41981 die_area_um2=13386 core_area_um2=13386 cell_area_um2=8034.7
             wire_length_um=3.5571e+05 power_mw=59.083 period_ns=0.6779 setup_slack_ns=0.025297 hold_slack_ns=0.011942
    SIGNOFF FAIL weq_slice (not signed off): 25 passed; failed: gatesim, ir; ...

The run wrote its figures to ``runs/signoff.csv``, which later runs are compared with.

The gate-level runs from random starts failed because the testbench's ring agent, like its monitor
before, collected frames in the first ring cycles, before the ring reset had reached the stops. With the
agent fixed, a run of ``--only gatesim`` failed only from seed 3, on the RTL assertion ``mirror_equals_tap``
in the first core cycles, before a first reset had set the taps. With the assertion waiting for a first
reset (commit 8a49cef), ``--only gatesim`` passed::

    PASS  gatesim      22 of 22 items passed, 487 s

The IR drop stays open in ``signoff/pending``. Its worst points are now the clock buffers that drive the
register files, next to the register files themselves, and the cells' drop is set by the number of via
stacks from the rails to the M5 stripes, which the pin places on the south edge limit.

Third whole run
---------------

The third whole run, ``signoff run signoff/weq_slice.toml --record -j 6``, was made on the slice of the main
build of commit e659a51 (``make route``), with the clock buffers of the register files on supply stripes,
the wider stripes over the files and two-cut vias from M4 to M5 under them (Last misses record). It took
46 minutes and ended ``SIGNOFF PASS`` with 27 checks passed and none failed::

    PASS  ir           2 of 2 items passed, 1294 s
    PASS  gatesim      22 of 22 items passed, 1332 s
    PASS  drc          3 of 3 items passed, 1357 s
    PASS  mutants      2 of 2 items passed, 1535 s
    PASS  clocks       16 of 16 items passed, 2761 s
    figures: bench_symbols_per_cycle=4 synth_cells=41981 die_area_um2=13386 core_area_um2=13386
             cell_area_um2=7927.9 wire_length_um=3.4778e+05 power_mw=59.151 period_ns=0.6779
             setup_slack_ns=0.020747 hold_slack_ns=0.01243
    SIGNOFF PASS weq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===============================  ==================  ==================  ===============================
Item                             Second whole run    Third whole run     Worst point in the third run
===============================  ==================  ==================  ===============================
setup, func SS                   +25.3 ps            +20.7 ps            u_error.factor_c9 to product_c10
hold, func FF                    +11.9 ps            +12.4 ps            scan path into a gradient
                                                                         product register
IR drop, VDD                     1.383%, failed      0.724%              clock buffer at the XI
                                                                         register file's halo
IR drop, VSS                     1.064%, failed      0.702%              XI register file
port skew, core_clk SS           -                   5.4 ps of 33.9      gradient output registers
gate-level runs                  0 of 22 passed      22 of 22 passed     -
===============================  ==================  ==================  ===============================

The drop leaves 0.076% of the slice's 0.8% share on VDD. The run wrote its figures to ``runs/signoff.csv``.
The flow's own extraction reads the worst hold at FF as +4.2 ps, on u_error.square_c7 to radius_c8, and
the ECO room count in the Last misses record starts from that lower figure.

Fourth whole run
----------------

The GDS is now written without a time stamp (commit 45b39ce), so the slice of the main build of commit
55d374d differs from the third run's only in the header of its GDS, and a rebuild at 4 threads gave the same
GDS and DEF byte for byte. The same command on it took 44 minutes and gave the third run's figures and
``SIGNOFF PASS weq_slice: 27 passed``. This is the run that the top's ``levels`` check matches to the
slice's GDS.
