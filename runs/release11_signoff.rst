Sign-off of release 1.1
=======================

``make signoff THREADS=8 SIGNOFF_CORES=12`` ran on commit f2cc751 from a clean clone with an empty build
folder. It built both levels, ran the project's checks, and ran the sign-off command with ``--record`` at
each level, the slice first. The command's figures went into ``runs/signoff.csv``. It was not a release
run, because the command refuses ``--release`` and ``--record`` together (Closure of release 1.1 record),
so the extra benches counted for the mutant and coverage checks.

Project checks
--------------

=============================  ========================================================================
Check                          Result
=============================  ========================================================================
Equivalence                    both finished netlists proved equal to their RTL
Four-state reset run           pass, no unknown output after reset
Access check                   pass on all 12 runs
Scan shift                     all 9 slice chains and 53 top chains shift; the negative run fails as it
                               must
Flat timing, through slices    pass at SS (worst +5.4 ps through ``u_slice3``) and FF (hold +34.3 ps)
Flat timing, whole design      worst setup -8.8 ps at SS at the output ``sym_yq[22]``, worst hold
                               +6.2 ps at FF; the script prints these and does not judge them
Skew across the hierarchy      40.5 ps at SS, 27.8 ps at FF
Facing register skew           at most 16.5 ps at SS and 9.7 ps at FF
Floorplan checks               both levels pass: slice placed at 63.0%, densest bin 73.3%; top's
                               densest bin 73.2%; chains of 800 to 801 and 942 to 943 flops
=============================  ========================================================================

The whole-design worst path of flat timing ends at a symbol output, whose budget counts from the mean
clock arrival at the registers. If the flat run takes that mean over all 40,720 registers, slices
included, it is 6.5 ps earlier at SS than over the top's own 15,074, which would explain part of the miss.
This was not confirmed, the path was not analysed further, and the miss stands open (``signoff/pending``).
The top's own sign-off judges its output budgets on the top alone.

The slice
---------

``SIGNOFF FAIL weq_slice (not signed off): 26 passed; failed: gatesim, electrical``. Every other check
passed::

    slack setup/func/SS pass 0.008137 ns (at least 0), u_fir.y[22]$_DFF_P_/QN to u_derotate.g_polarization[1].yi_sin[14]$_DFF_P_/D
    slack hold/func/FF pass 0.004528 ns (at least 0), win_xq[38] to window[92]$_DFF_P_/D
    goals die_area_um2 pass 12688 (at most 12720)
    goals cell_power_mw pass 17.316 (at most 17.5)
    drop/VDD 0.647 % (at most 0.8), drop/VSS 0.70214 % (at most 0.8)
    mutants all pass 96.667 % (at least 85), 29 of 30 caught

The gate-level runs all failed at time 0 in the top's RTL, which the slice's runs use around the slice's
netlists::

    %Error: weq_tap_half.sv:132: Assertion failed in weq_tb.dut.u_tap_accum.u_west.g_group[0].mirror_gate_open

The runs start every register at a random value, and at seed 3 the mirror gate assertion saw a mirror
load with its gate shut before any reset had been applied. The other assertions of the tap accumulators
wait for a first reset, and this one now does too (commit 72a644d). Synthesis keeps no logic of the check,
so the netlists are unchanged. ``signoff run signoff/weq_slice.toml --only gatesim`` with that RTL on the
same build passed all 22 runs.

The electrical check found five pins over the 100 ps slew limit at SS, all on the slice's ``test_mode``
net::

    fail slew/func/SS: 5 pins over; worst load_slew54166/A 0.1275 ns (at most 0.1), load_slew54169/A 0.1275 ns (at most 0.1)

A BUFx2 that timing repair put behind the port drives a BUFx12f, two slew buffers and a gate's test
enable. The mode constraints hold ``test_mode`` at 0, and the flow's repairs take a constant net as having
no edge, so none of them saw the slew, while sign-off checks the limit on it. The net is still open
(``signoff/pending``). Its fix is to repair design rules with the test controls free, as the hold repair
already does with the scan enable.

Power of the slice on the workload at the typical corner, in mW, against release 1.0 (Power of release 1.0
record):

=================  ===========  ===========
Group              Release 1.0  Release 1.1
=================  ===========  ===========
Clock tree         4.784        4.066
Registers          12.866       10.227
Logic              3.012        3.023
Standard cells     20.662       17.316
=================  ===========  ===========

The top
-------

``SIGNOFF FAIL weq_top (not signed off): 26 passed; failed: electrical, levels, goals``::

    slack setup/func/SS pass 0.003881 ns (at least 0), u_slice1/grad_pg[672] to u_tap_accum.u_east.half_sum[84][8]$_DFF_P_/D
    slack hold/func/FF pass 0.007203 ns (at least 0), u_tap_accum.u_east.g_own[30].increment[0]$_DFF_P_/QN to u_carrier.cs[50]$_DFF_P_/SI
    ir drop/VDD pass 1.5836 % (at most 2.2), drop/VSS pass 1.6714 % (at most 2.2)
    electrical slew/func/SS fail 99 pins over; worst u_tap_accum.u_west.g_group[7].u_mirror_gate.u_cell/SE 0.1177 ns (at most 0.1)
    goals cell_power_mw fail 42.069 (at most 41.5)
    levels fail weq_slice: build/signoff/weq_slice/report.json says FAIL

The worst slew pin is a mirror gate's test enable on the ``test_mode`` net, as in the slice. Of the other
98 pins, 15 are the QN outputs of flops, and the rest are logic inputs, whose drivers were not traced one
by one. The ECO step's move of flops to RVT is the likely cause. The swap checks the swapped flops' setup and hold slack but not the slew of their weaker outputs. The
top's own flow reports no slew violation at its 95 ps limit after detailed routing and 1,513 after the ECO
step, and the slice's went from 0 to 116, all of which sign-off finds under 100 ps. The swap must put
back a flop whose nets then exceed the flow's limit.

The top's standard cells draw 42.07 mW against the goal of 41.5 mW:

=================  ===========  ===========
Group (mW)         Release 1.0  Release 1.1
=================  ===========  ===========
Clock tree         10.850       10.233
Registers          29.828       25.221
Logic              6.607        6.615
Standard cells     47.285       42.069
=================  ===========  ===========

The tap accumulators' halves still draw 19.4 mW in registers. Of that, the 3,888 accumulator flops of c18
draw 7.2 mW and the 3,024 increment flops of c17 6.1 mW, and neither is gated, because c18 is the loop's
only recurrence and the plan leaves it as it is. 1,212 of the accumulator flops never change over the
workload. Only two levers were measured at the top (the gates and the RVT flops), and neither was measured
alone there. Gating the increments in the slots without a sample, where their gradients are zero, is the
next lever.

The project's IR sum passed: VDD 0.647% + 1.584% = 2.231% and VSS 0.702% + 1.671% = 2.374%, against 3%.

Not run
-------

No run with ``--release`` was made, so the mutant scores above count the extra benches (at a release the
slice's survivor 13 stays). The hand-off views of this run were written but not compared with anything.
The ECO scripts were not run on release 1.1's databases.
