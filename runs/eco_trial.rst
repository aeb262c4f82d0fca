ECO trial
=========

The ECO revision raises the hold uncertainty from 5 to 10 ps and lowers the slew limit on data nets from
150 to 100 ps. Its scripts (``make eco``) start from each level's routed base database before fill,
repair what the new constraints fail, and write the ECO revision under ``build/eco``. This trial ran them,
at commit 98cbe48 (later commits changed only comments and the frozen start, and added the hand-off
views), on a copy of an earlier base build: the slice of the run "main build" (163.62 x 81.81 um,
before the outline was reset to 66% utilization) and the top of the run "denser mesh", which was laid out
around that slice. The figures therefore show how the scripts behave and will move once the base is built
again.

Before the ECO
--------------

The ECO script times the base with the ECO's functional constraints on extracted wires, with the scan
enable held at 0 and again with it free for the shift paths. The base flow had already repaired hold 10 ps
past its own constraints and held data slew to 95 ps, so little fails::

    eco: before, 1 hold ends miss with scan_en at 0 and 0 with it free, 0 pins over 100 ps
    eco: before, SS setup 16.5 ps, hold 14.9 ps (26.7 ps with scan_en free)
    eco: before, FF setup 170.5 ps, hold -0.8 ps (8.1 ps with scan_en free)

The slice's one miss is ``u_error.square_c7[3][1]`` to ``u_error.radius_c8[1][1]`` at FF, through the sum
output of one full adder whose table gives -8.9 ps of delay. It shows only with the scan enable held,
which is why the base flow, which repairs hold with the enable free, left it. The top has no miss::

    eco: before, 0 hold ends miss with scan_en at 0 and 0 with it free, 0 pins over 100 ps
    eco: before, FF setup 171.4 ps, hold 7.7 ps (7.7 ps with scan_en free)

Padding and the top's setup
---------------------------

The first run of the slice's ECO asked for 5 ps of hold slack, as flat timing reads hold inside a slice up
to 5 ps worse than the slice alone, and let the repair pad every end that met the margin narrowly. It added
1,277 hold buffers and resized 45 cells (2.10% of 61,046 instances), and the 2,554 rerouted nets routed
with no violation. The padding on the slice's output paths, however, grew the clock to output of its
timing views (``grad_pg[953]`` at SS from 285.3 to 344.5 ps at the smallest load), and the top's ECO on
those views then read -51.9 ps of setup at SS from ``u_slice1/grad_pg[953]`` to
``u_tap_accum.u_east.half_sum[119][8]``. The slice met its own 300 ps output budget, but the spine had
used the slack behind it.

The repair now pads only the ends under the margin, and only up to it (``-hold_missed_only``). It also
runs a setup repair before hold, with no cell moves, for a top whose slice views have grown.

Result
------

============================  ==================  ==================  ==================  ==================
Figure                        Slice, base         Slice, ECO          Top, base           Top, ECO
============================  ==================  ==================  ==================  ==================
Hold ends under 0 (10 ps)     1                   0                   0                   0
Pins over 100 ps              0                   0                   0                   0
Cells added, resized, moved   -                   1, 0, 0             -                   0, 0, 0
Share of instances            -                   0.002% of 61,046    -                   0 of 103,254
Nets routed again             -                   2                   -                   0
Flops and macros moved        -                   0 of 6,511          -                   0 of 13,927
Setup at SS (flow)            +16.5 ps            +16.5 ps            +5.4 ps             +5.4 ps
Hold at FF (flow)             -0.8 ps             +8.1 ps             +7.7 ps             +7.7 ps
Setup at SS (sign-off)        -                   +20.7 ps            -                   +5.0 ps
Hold at FF (sign-off)         -                   +7.4 ps             -                   +7.7 ps
Worst slew (sign-off)         -                   90.6 ps             -                   92.1 ps
Router violations             0                   0                   2                   2
============================  ==================  ==================  ==================  ==================

The slice gained one BUFx2 (``hold23540``) on the adder path. The top needed nothing, and its ECO database
is the base's byte for byte, because no net lost its wires and the router was not run. The base's two
markers at the ``win_xi[7]`` pins of the north slices stay, as in the pending list.

Checks
------

Each level had two partial runs of the sign-off command. The first, on the slice with
``--only lock,design,frozen,placement,slack,electrical,sdc,goals`` and on the top with ``exceptions`` as
well, gave::

    weq_slice_eco
    PASS  frozen       5 of 5 items passed, 141 s
    PASS  electrical   13 of 13 items passed, 346 s
            pass slew/func/SS: 0 pins over; worst _051827_/A 0.0906 ns (at most 0.1)
    PASS  slack        36 of 36 items passed, 347 s
            pass setup/func/SS: 0.020747 ns (at least 0)
            pass hold/func/FF: 0.00743 ns (at least 0)
    PASS  sdc          23 of 23 items passed, 2206 s
    FAIL  goals        1 of 3 items passed, 0 s
            fail die_area_um2: 13386 (at most 12720)
            error exceptions: this run measured no figure exceptions

    weq_top_eco
    ERROR frozen       0 of 1 items passed, 22 s
            error run: frozen.start is the final layout itself
    PASS  electrical   13 of 13 items passed, 694 s
            pass slew/func/SS: 0 pins over; worst clkbuf_leaf_0_ring_clk/A 0.09213 ns (at most 0.1)
    PASS  slack        36 of 36 items passed, 696 s
            pass setup/func/SS: 0.004995 ns (at least 0)
            pass hold/func/FF: 0.007718 ns (at least 0)
    PASS  exceptions   3 of 3 items passed, 1428 s
    PASS  sdc          23 of 23 items passed, 1429 s

The frozen start was then the finished base (``13_finish.def``). The top's ECO database equals it, and the
command refuses a start that is the final layout, so the start is now the routed base before fill
(``12_eco.def``), from which the ECO script starts as well. The second runs,
``--only frozen,placement,exceptions,goals``, gave::

    weq_slice_eco
    PASS  frozen       5 of 5 items passed, 120 s
    PASS  exceptions   3 of 3 items passed, 2032 s
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 13386 (at most 12720)
            pass eco_changed_share: 1.6382e-05 (at most 0.04)
            pass exceptions: 13 (at most 13)
    figures: cells_added=1 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=2

    weq_top_eco
    PASS  frozen       5 of 5 items passed, 237 s
    PASS  exceptions   3 of 3 items passed, 2563 s
    ERROR goals        2 of 3 items passed, 0 s
            error bench_symbols_per_cycle: this run measured no figure bench_symbols_per_cycle
            pass eco_changed_share: 0 (at most 0.04)
            pass exceptions: 21 (at most 21)

The outline goal is the locked one of the base, which the slice's new outline is to meet; the trial's base
is older, so the ECO of it fails the goal as the base does. The throughput goal needs the bench, which
these runs left out. In both runs the frozen check found no change of logic, clock tree, ports, pins or
outline.

``make eco-equiv`` proved each ECO netlist equal to its base netlist register by register, scan paths
included, and equal to the RTL as the base is proved. ``make eco-check`` passed at both levels, and failed
when given the base's mode constraints in place of the ECO's, and a copy of the slice's ECO DEF in which one
flop was moved by four sites::

    check_eco: constraints/weq_slice.func.sdc: core_clk has 5 ps of hold uncertainty, not 10
    check_eco: constraints/weq_slice.func.sdc: design transition limits [150.0], not one of 100 ps
    check_eco: weq_slice func constraints, hold uncertainty 10 ps and slew limit 100 ps, the rest as the base: FAIL
    check_eco: adapt_c4$_DFF_P_ moved from (23598, 43200, 'FN') to (23814, 43200, 'FN')
    check_eco: weq_slice flops and macros, 6511 in the base, 1 added, removed, resized or moved: FAIL

Not run and open
----------------

No whole sign-off of either ECO level was run, so bench, gate simulation, the command's own equivalence,
crossings, routing, antennas, power, IR drop, DRC, LVS, clocks, levels and the record are unchecked on the
ECO revision. Flat timing of the ECO revision was not run, because ``scripts/flat_timing.tcl`` reads the
base's constraints, so the 5 ps by which flat timing can read a slice's hold worse than the slice alone is
not checked against the slice's 7.4 ps. The pending list has no rows for ``weq_slice_eco`` and
``weq_top_eco``, so the base's open items (the top's IR drop among them) would fail their whole runs rather
than leave them open.

The top's database keeps the slice abstract of the base, which the top was routed against. In this trial
the ECO slice's LEF equals the base's. An ECO that reroutes slice nets near its edge can change the edge
shapes, which sign-off reads from the ECO abstract while the top's router saw the base's.

The trial padded one path and left the top alone. To load the final script, a copy of the slice's script
with a hold margin of 12 ps in place of 5 was run on the same base. It added 355 hold buffers (0.58%),
routed the 710 nets again with no violation, moved no flop, and left setup at SS at +16.4 ps and hold at FF
at +12.0 ps, and its netlist was proved equal to the base's. It resized nothing and found no setup miss,
so resizing and the setup repair remain untried by the final script. The first run above resized 45 cells
among locked neighbours, but detailed placement has no bound on how far a new or resized cell may move.

Release 1.0 later built and signed both ECO levels whole, on the base of commit 67366b9 (ECO record).
