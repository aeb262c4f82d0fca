Layout of the ring stop change
==============================

The ring stop change of commit 9cad88d touches the RTL of both levels, so both were laid out again. The
same builds carried the two flow fixes that the record run of commit f2cc751 asked for: design rules are
repaired and reported with ``scan_en`` and ``test_mode`` free, and the ECO step's RVT move puts back a flop
whose output net goes over the flow's 95 ps slew limit (commit 329e2d1). Every build below ran ``make
route THREADS=8`` on this machine, and the flow's figures are its own extracted timing at SS and FF.

A slice timing view with 231 ps too much
----------------------------------------

The first top behind the new slice missed setup by 239 ps at global routing, on the c18 half sums::

    u_tap_accum.u_east.half_sum[53][7]$_DFF_P_/D (SDFHx2_ASAP7_75t_L)  981.54 1220.54 -239.00 (VIOLATED)
         1    1.74   21.30  707.75  937.10 v u_slice1/grad_pg[424] (weq_slice)

The slice's own timing put ``grad_pg[424]`` at 443.7 ps after the clock, while its timing view's late arc
read 609.5 ps, and two more pins (``grad_pg[729]`` and ``[650]``) were 183 and 114 ps too late. All three
registers end a scan chain. The port buffer step had buffered each output's whole net, so the grad_pg path
ran through the buffer of the scan output, whose load at the top the slice cannot know. Each output's
buffer now drives its port alone (commit efd3e7e), and the largest gap between early and late output arcs
of the view fell to 37 ps.

The top's setup
---------------

The tap accumulators behind the slices' grad_pg outputs decide the top, and the top moves by some ±30 ps
from one placement to the next (Closure of release 1.1 record). These builds were made:

=================================================  ============  ===========  ===========  ==========
Build                                              Global route  Detailed     ECO step     Top cells
                                                                 route
=================================================  ============  ===========  ===========  ==========
slice outputs in RVT (commit efd3e7e)              -47.4 ps      -12.9 ps     -13.3 ps     119,820
slice outputs in LVT, bus registers at the pins    -40.0 ps      -36.5 ps     -            140,807
slice outputs in LVT, sample registers at the      -49.1 ps      -40.6 ps     -41.0 ps     139,898
pins
slice outputs in LVT                               -33.6 ps      -1.6 ps      -1.3 ps      118,802
slice outputs in RVT, RVT move from 25 ps          -54.7 ps      -41.8 ps     -42.5 ps     119,095
slice outputs in LVT, RVT move from 25 ps          -41.0 ps      -22.0 ps     -            119,282
slice outputs in LVT, clock driver and small       -33.6 ps      -1.6 ps      +1.6 ps      118,804
gains in the ECO step (commit 6a6060a)
=================================================  ============  ===========  ===========  ==========

The first build missed on the half sums and on one sample input register, which placement had put 285 um
from its pin. The slice's output registers then in RVT launch some 10 to 15 ps later than in LVT, and
the slice's own slack on them is measured against its output budget, while the top's paths behind them
need more than that budget leaves. The ECO step now keeps them in LVT (``flop_swap_keeps_outputs``).

Placing the bus registers beside their pins was tried for the sample input: its register moved, but the
windows behind it then ran across the spine, global routing's repair added some 21,000 buffers, and the
top missed by 36.5 and 40.6 ps. It was dropped.

The build with the slice's outputs in LVT met within 2 ps, and sign-off's slack and electrical checks on it
found setup at -2.6 ps on one endpoint and one pin over the slew limit::

    fail setup/func/SS: -0.002565 ns (at least 0), u_slice0/grad_pg[736] to u_tap_accum.u_west.half_sum[92][8]$_DFF_P_/D
    fail slew/func/SS: 1 pins over; worst clkbuf_slices31547/A 0.1062 ns (at most 0.1)

The clock tree's repeater of the root wire stood halfway to the mean of its two loads and 97 um from the
farther one, the slices' centre buffer. The ECO step now gives the driver of a clock net with a pin over
the flow's limit the next stronger buffer, legalizes it alone and routes its nets again. The repair after
routing also takes small gains there (``eco_every_gain``)::

    eco: clock driver clkbuf_repeater_031548 from BUFx12f_ASAP7_75t_L to BUFx16f_ASAP7_75t_L, its net clknet_repeater_030570 reached 111.2 ps
    12_eco: SS setup 1.6 ps, hold 17.9 ps

On that layout ``signoff run signoff/weq_top.toml --only slack,electrical`` passed both checks, at +1.8 ps
setup and +4.3 ps hold.

The slice's power
-----------------

``signoff run signoff/weq_slice.toml --only power`` on the slices of these builds, standard cells in mW:

======================================  ===========  =========  =========  =====  ===========
Slice                                   Clock tree   Registers  Logic      RVT    Cells
======================================  ===========  =========  =========  =====  ===========
release 1.1 record run (f2cc751)        4.066        10.227     3.023      -      17.316
outputs in RVT                          4.184        10.313     3.007      5,335  17.504
outputs in LVT (kept)                   4.196        10.419     3.007      4,262  17.621
outputs in RVT, RVT move from 25 ps     -            -          -          5,606  17.474
======================================  ===========  =========  =========  =====  ===========

Keeping the outputs in LVT costs 0.117 mW and puts the slice over its 17.5 mW goal. The rest of the rise
against the record run is in the clock tree and in the flops that the RVT move now puts back for the
slew limit. Only the build with the outputs in RVT and the move from 25 ps meets the goal, and its top
missed by 42.5 ps. The layout kept is the one that closes the top's timing, and the slice's power miss
stands in ``signoff/pending``.

Flat timing
-----------

The flat timing script now judges the worst slack between any two registers of the whole design and
prints the paths at the top's ports, which the top's own sign-off judges against the mean clock arrival at
the top's registers. On the layout of commit 6a6060a it passes at both corners (``make flat-timing``)::

    flat_timing: SS worst max slack between registers 1.6 ps, from u_tap_accum.u_west.g_own[59].accumulator[24]$_SDFF_PP0_/QN to u_tap_accum.u_east.g_mirror[59].mirror[4]$_SDFFE_PP0P_/D
    flat_timing: SS skew across the hierarchy 51.1 ps
    flat_timing: FF worst min slack between registers 5.2 ps, from u_tap_accum.u_west.g_own[7].accumulator[0]$_SDFF_PP0_/QN to u_tap_accum.u_west.g_own[7].accumulator[1]$_SDFF_PP0_/D

With the clock at 600 ps in a copy of the top's constraints it fails on five targets, -76.3 ps between
registers among them. The FF run prints -1.0 ps of hold at the inputs, which the top's own sign-off times
against its own reference and found met (+4.3 ps at worst over all paths).

The record run
--------------

``make signoff THREADS=8 SIGNOFF_CORES=12`` of commit eefec7a, in a clean clone with an empty build folder,
built the same layouts as above (the slice at +6.6 ps and the top at +1.6 ps in the flow). The project's
checks passed (equivalence of both netlists, the four-state reset run, the access check, the scan shift of 9
and 53 chains and its negative run, flat timing, and the IR sum at 2.236% and 2.379%) except the floorplan
check, which found one placed bin over 74% at each level. The top's sign-off gave::

    SIGNOFF OPEN weq_top (not signed off): 26 passed; open: levels, goals
    slack setup/func/SS 0.001816 ns (at least 0), u_slice0/grad_pg[736] to u_tap_accum.u_west.half_sum[92][8]$_DFF_P_/D
    slack hold/func/FF 0.004332 ns (at least 0), smp_yi[20] to u_distributor.in_samples[116]$_DFF_P_/D
    electrical slew/func/SS 0 pins over; worst _121082_/A 0.09429 ns (at most 0.1)
    goals cell_power_mw 41.941 (at most 41.5)

The slice's sign-off in the same run stopped its mutant and coverage checks on the reset entry bench,
which drives ``weq_top`` and which the slice's configuration had named by mistake::

    error run: the bench does not build: %Error-MODMISSING: tests/weq_reset_entry_tb.sv:103:3: Cannot find file containing module: 'weq_top'

Commit 07616b5 drops the bench from the slice's configuration, and ``signoff run signoff/weq_slice.toml
--record -j 12`` on the same build then gave::

    SIGNOFF OPEN weq_slice (not signed off): 26 passed; open: goals
    mutants all 96.667 % (at least 85), 29 of 30 caught
    goals cell_power_mw 17.621 (at most 17.5)

The top's level check read the slice's report of the first run, which failed; the second says OPEN on
the power goal, which the top's check fails as well. The top's mutants gave three new survivors, in the
delayed reset of two slices' stops, and the slice's one more in its own stop. No port shows them, because
the registers behind a slice's stop are reset in full in any case (``signoff/pending``).
