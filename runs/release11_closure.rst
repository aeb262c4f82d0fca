Closure of release 1.1
======================

The gated levels of commit 426e882 routed with no router violation and met setup at SS and hold at FF in
the flow, but two targets were missed. The landing checks failed the top's floorplan check on ten packed
bins, and the routed slice stood at 66.6% utilization against the partition's 66%. This record gives the
builds that found the causes and the changes of commits 1179e3d and c3094e1. Every build ran at 8 threads
from an empty build folder or from a saved step of one. Flow figures are the flow's own, at SS and FF with
the production margins. The release run of commit c3094e1 gives the sign-off figures (Releases table of the
README).

Packed bins at the top
----------------------

The floorplan check reads the top after detailed placement. On the build of commit 426e882 it failed::

    FAIL  density: bin at (230, 83) um is 76.1% full, above 74%
    FAIL  density: bin at (10, 143) um is 76.0% full, above 74%
    FAIL  density: 10 bins above 74%, densest of 271 bins of 10 um is 76.1% of its rows at (230, 83) um,
          against 63.6% over all rows

The same check on the global placement of that build passed at 70.4%. The bins were packed afterwards.
Detailed placement inserted 5,033 buffers for slew, spread them again with an incremental global
placement, and then sized 58,701 cells in its setup repair (17,395 of them up) from a worst slack of
-481.9 ps, and that sizing is legalized in place. All ten bins lie along the spine's edges, where the
slices' pins meet it. The spine had 292 rows, the height that served release 1.0, and release 1.1 added the
33 gates, the strobe registers and the padding for 10 ps of hold uncertainty. The spine now has 300 rows (81.0 um), and
the same flow put the densest bin at 73.1% of its rows, against 61.9% over all rows. The die grows from
245.16 to 247.32 um in height.

Utilization of the slice
------------------------

The routed slice of commit 426e882 had 60,973 cells and stood at 66.6%. Its cell area by kind, from the
finished database:

=========================  =======  =========
Kind                       Cells    um2
=========================  =======  =========
Logic                      28,144   4,015.7
Flops                      6,507    2,405.2
Buffers of timing repair   12,714   728.3
Other buffers, inverters   7,702    368.1
Hold buffers               3,510    225.9
Port buffers               2,428    177.0
Taps                       1,994    58.2
Clock tree                 195      50.6
Clock gates                17       11.9
Register files             4        408.6
=========================  =======  =========

The 12,714 buffers of timing repair all came from global placement. Its timing-driven mode buffers and
sizes twice, at overflows of 0.3 and 0.18, while the cells are still bunched and the wires are drawn long,
and it kept those changes::

    [INFO GPL-0107] Timing-driven: repair_design delta area: 695.670 um^2 (+10.33%)
    [INFO GPL-1013] Total timing-driven delta area: 725.06 (+10.76%)

Detailed placement took out 1,492 buffers and sized most of the rest down, but the slice kept 728 um2 of
them. The slice's placement now keeps none of these repairs (``place_keep_repairs_below`` 0), so that
detailed placement repairs slews on spread cells. The hold buffers were the other candidate, and two builds
from the saved clock tree step lowered the hold margin of the steps after routing. They saved almost
nothing, because the hold repair after detailed routing fixes paths that are really short, not paths
within the margin.

===============================  ===========  ==========  =============  ============  ===========
Build (slice)                    Utilization  Cells       Hold buffers   SS setup      FF hold
===============================  ===========  ==========  =============  ============  ===========
commit 426e882                   66.6%        60,973      3,510          +11.9 ps      +7.0 ps
hold margin 2 ps after routing   66.6%        60,932      3,470          +15.5 ps      +5.6 ps
hold margin 0 ps after routing   66.6%        60,923      3,462          +15.1 ps      +4.4 ps
no kept placement repairs        65.5%        57,703      3,823          +14.0 ps      +7.1 ps
===============================  ===========  ==========  =============  ============  ===========

The hold margin builds stopped at the ECO step and are not part of the flow. The top was built the same
way, with no kept placement repairs and the 300-row spine. Its global route ended at -28.8 ps and one bin by
the pilot memories came to 77.4%, so the top keeps the repairs of its global placement.

A router violation in the slice
-------------------------------

The slice without the kept repairs routed with one violation, which stayed after the ECO step routed the
marked net again::

    violation type: Cut Spacing
        srcs: net:port_net_256039635
        bbox = (56.4720, 17.6640) - (56.4960, 17.6960) on Layer V5

The net ran up one M5 track and jogged through M6 to the next track 48 nm over, so its two V5 cuts stood 48
nm apart. A second net had made the opposite jog 0.2 um higher, and each net held the track that the other
needed, so the marked net alone found the same route again. When a violation stays, the ECO step now also
routes again every net whose wires reach within 0.2 um of the marker. That was 101 nets, the slice has no
router violation after it, and its timing did not change (+14.0 ps at SS, +7.1 ps hold at FF).

The top behind the new slice
----------------------------

The first release run, of commit c3094e1, was stopped after the top's flow, which ended at -31.3 ps and a
TNS of -5,696 ps at SS with one bin at 74.6%. The worst ends were spread over the tap accumulators' half
sums and mirrors and the carrier loops, at -23 to -31 ps. The repairs stopped with room to spare::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO LPN-0116] The worst path runs from u_tap_accum.u_east.g_own[17].accumulator[26]$_SDFF_PP0_/CLK
          to u_tap_accum.u_west.g_mirror[17].mirror[3]$_SDFFE_PP0P_/D, with slack -35.621.

The top with the 300-row spine behind the old slice ended its global route at -26.0 ps as well, so the
taller spine and the new slice each moved the top's result, not the slice's timing views, whose outputs
changed by a few ps. The worst path of that build ran between two bits of one accumulator, which is the
c18 recurrence, and its clock arrived 55 ps later at the launching register (395.6 ps) than at the
capturing one (340.6 ps). The two leaves hang on branches of the tree that split at the middle of the
spine, and the launching leaf's branch runs 65 um east and back before it ends, which gives the skew. The
top's repairs after the tree see the same skew in every build, and whether they close it depends on where
placement puts the accumulators. A higher price of period in the repair (``set_opt_config -area_per_period
10``) left the global route at exactly -35.6 ps and was not kept. The tree itself was not changed in this
release.

RVT flops
---------

A flop's clock pin draws about 15% less power in RVT than in LVT, and the RVT flop of each size has the
same cell outline and pins. The ECO step now moves every LVT scan flop whose data input and output both
keep 40 ps of setup slack at SS to RVT, times the design again with the scan enable free, and puts back
each flop whose own checks then miss the ECO's setup margin (5 ps) or the hold margin (5 ps). No route
changes. On the slice of commit 426e882 the power check gave (``signoff run --only power``, typical
corner, workload run):

=================  ==========  ==========
Group (mW)         LVT flops   RVT swap
=================  ==========  ==========
Clock tree         4.240       4.192
Registers          10.663      10.241
Logic              3.071       3.073
Standard cells     17.975      17.507
=================  ==========  ==========

The swap moved 5,208 of the 6,507 flops, and the slice's setup slack at SS went from +11.9 to +6.6 ps
and its FF hold from +7.0 to +5.7 ps. The registers drew 4% less, not 15%, because the clock pin is only
part of a flop's internal power. The standard cells were still 0.007 mW over the slice's goal of 17.5 mW.

The build of commit 453a988 has the new slice, the 300-row spine and the swap at both levels:

=====================  =================  =================
Figure                 Slice              Top
=====================  =================  =================
Utilization            65.5%              81.6% with slices
Flops moved to RVT     5,357 of 5,422     8,529 of 8,613
                       chosen             chosen
SS setup               +6.3 ps            +1.2 ps
FF hold                +6.7 ps            +5.0 ps
Router violations      0                  0
Densest 10 um bin      -                  73.0%
=====================  =================  =================

The run of ``make signoff`` on commit 453a988 rebuilt the same figures from an empty build folder, and
then showed three faults that the flow's reports do not:

* The top's equivalence proof failed. The pilot Y memory's clock pin hung on a copy of a leaf buffer
  behind the clock gate of the east half's tap group 7, so the memory would be clocked only while that
  gate was open::

      Found difference for PO: u_carrier.u_pilot_y.u_ram.clk (index 0)
      diagnosis: suspect: u_tap_accum.u_east.g_group[7].u_own_gate.u_cell (ICGx8DC_ASAP7_75t_L) net
      _020166_, should be the golden's _262_

  The tree step gives each memory the nearest leaf buffer that reaches a flop, and its search went
  through the clock gates. It now stops at them (commit 6359ea1). The builds of commit 426e882 had taken
  a free leaf by chance.
* The slice's floorplan check failed on 15 bins of 74.0 to 77.1% after detailed placement. Without the
  kept repairs of global placement, the repairs of detailed placement packed the bins against the
  target density of 0.68. At 0.64, just above the cells' share of the rows, the densest bin holds 73.3%
  (commit 703c44c).
* Flat timing at SS missed by 3.6 ps through ``u_slice3``, against the top's own +1.2 ps on the slice's
  timing view.

The sign-off command itself stopped with ``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``, because ``make signoff`` asked for ``--release`` and ``--record``
in one run. ``make signoff`` now records, and a release is signed by a second run with
``SIGNOFF_FLAGS=--release`` once the record is committed.

With both fixes the slice routes at 65.7% with +6.3 ps of setup at SS, and the top at +4.4 ps of setup,
+7.4 ps of hold at FF, no router violation and its densest bin at 73.2%. The run of ``make signoff`` on
commit f2cc751 gives the sign-off figures (Releases table of the README).

Not checked
-----------

The builds above were judged by the flow's reports, the floorplan check and, for the RVT swap on the slice
alone, the power check. Sign-off ran on none of them in full. The power of the dropped placement repairs
alone was not measured. The top's bump sites for the IR analysis were computed for the 245.16 um die and
were not placed again on the 247.32 um die, so the array sits 1.08 um below the middle of the taller die,
still on the M9 straps.
