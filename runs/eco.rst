ECO revision
============

The ECO revision raises the hold uncertainty from 5 to 10 ps and lowers the slew limit on data nets from
150 to 100 ps. ``make eco`` runs ``eco/weq_slice.tcl`` and then ``eco/weq_top.tcl`` on each level's routed
base database before fill, the top on the ECO slice's abstract and timing views, and writes the revision
under ``build/eco``. This record is the ECO part of release 1.0, the release run of commit 67366b9
(``make signoff`` from a clean checkout, the run that the README's table gives). The ECO trial record shows the same scripts
on an earlier base, where they had work to do.

Before the ECO
--------------

The ECO script times each base on extracted wires with the ECO's functional constraints, with the scan
enable held at 0 and again free for the shift paths, and counts the hold ends under 0 and the pins over
100 ps::

    eco: base has 60691 instances besides taps, 6511 of them sequential, and 0 router violations
    eco: before, 0 hold ends miss with scan_en at 0 and 0 with it free, 0 pins over 100 ps
    eco: before, FF setup 162.2 ps, hold 7.2 ps (7.2 ps with scan_en free)

    eco: base has 114316 instances besides taps, 15141 of them sequential, and 0 router violations
    eco: before, 0 hold ends miss with scan_en at 0 and 0 with it free, 0 pins over 100 ps
    eco: before, FF setup 188.1 ps, hold 5.1 ps (5.1 ps with scan_en free)

Nothing fails the new rules, so neither level needs a change. The base flow repairs hold to 5 ps past
its own uncertainty, in shift mode as well, and holds data slew to 95 ps (specification, Timing budgets),
so the base already meets the ECO's rules. The project's ECO room count on the same build read the same:
no endpoint and no pin at either level in either mode, against room for 2,427 changes in the slice and
4,572 at the top. The fourth release run, of commit 7c847a2, read the same at both levels.

The first copy of this build that the ECO ran on, before the clock tree fix of the Closure record, failed
the top on four clock pins over 100 ps (157.1 ps at two ring clock buffers). The ECO may not touch the
clock tree, so the cause was fixed in the base's tree, which is why the base keeps the ECO's slew limit on
its clock nets as well.

The ECO
-------

::

    eco: 0 added, 0 resized, 0 moved, 0 removed: 0 of 60691 instances (0.00%, limit 4%)
    eco: 0 flops moved, 0 nets routed again
    eco: weq_slice PASS

    eco: 0 added, 0 resized, 0 moved, 0 removed: 0 of 114316 instances (0.00%, limit 4%)
    eco: 0 flops moved, 0 nets routed again
    eco: weq_top PASS

Each ECO database is its base with the fill laid again, and no net was routed again. Equivalence and the
ECO's own checks::

    PASS: weq_slice ECO netlist equivalent to its base netlist
    PASS: weq_slice netlist equivalent to its RTL
    PASS: weq_top ECO netlist equivalent to its base netlist
    PASS: weq_top netlist equivalent to its RTL
    check_eco: weq_slice func constraints, hold uncertainty 10 ps and slew limit 100 ps, the rest as the base: PASS
    check_eco: weq_slice flops and macros, 6511 in the base, 0 added, removed, resized or moved: PASS
    check_eco: weq_top func constraints, hold uncertainty 10 ps and slew limit 100 ps, the rest as the base: PASS
    check_eco: weq_top flops and macros, 15141 in the base, 0 added, removed, resized or moved: PASS

Flat timing of both ECO levels on the ECO's constraints passed at both corners, with the least hold slack
3.2 ps at FF (8.2 ps on the base's constraints, 5 ps less uncertainty).

Sign-off
--------

Each ECO level has a sign-off configuration of its own (``signoff/weq_slice_eco.toml`` and
``signoff/weq_top_eco.toml``) that includes the same locked limits, reads the ECO's mode constraints, and
freezes logic, clock tree, ports, pins and outline against the base's routed database before fill. Its
goals hold the changes within 4% of the base's instances and the exceptions to the base's count::

    SIGNOFF PASS weq_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
            pass eco_changed_share : 0 (at most 0.04)
            pass exceptions : 13 (at most 13)
    SIGNOFF PASS weq_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
            pass eco_changed_share : 0 (at most 0.04)
            pass exceptions : 21 (at most 21)

Both frozen checks found no change of logic, clock tree, ports, pins or outline. The ECO revision's IR
drop, power and hand-off views equal the base's, and each level's views and sign-off report stand under
``build/handoff/eco/LEVEL/``. In the fourth release run the ECO top failed the port buffer rule of its
base, which the ECO keeps because it changes nothing, and the fix went into the base flow (Closure
record).

==========================  ==================  ==================  ==================  ==================
Figure                      Slice, base         Slice, ECO          Top, base           Top, ECO
==========================  ==================  ==================  ==================  ==================
Hold ends under 0 (10 ps)   0                   0                   0                   0
Pins over 100 ps            0                   0                   0                   0
Changes against 4%          -                   0 of 60,691         -                   0 of 114,316
Flops and macros moved      -                   0 of 6,511          -                   0 of 15,141
Setup at SS (sign-off)      +30.7 ps            +30.7 ps            +17.4 ps            +17.4 ps
Hold at FF (sign-off)       +12.0 ps (5 ps)     +7.0 ps (10 ps)     +10.0 ps (5 ps)     +5.0 ps (10 ps)
Worst data slew (SS)        91.1 ps             91.1 ps             91.6 ps             91.6 ps
Verdict                     PASS                PASS                PASS                PASS
==========================  ==================  ==================  ==================  ==================

What was not run: the ECO's scripts had nothing to repair in this run, so their repair, legalization and
routing steps were last exercised in the ECO trial record, on an older base. The ECO's sign-off
configurations hold placement to the base only through ``scripts/check_eco.py``, since the command's frozen
check keeps logic, clock tree, ports, pins and outline but lets cells move.
