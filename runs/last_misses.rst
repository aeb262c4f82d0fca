Last misses
===========

The first whole sign-off runs left the slice's IR drop, and at the top a setup miss of 0.7 ps, 12 router
violations, an IR drop over the top's share and V1 spacing faults. This record gives the causes and the
changes, which were judged on trial builds of both levels from the same commits before the main build.

Slice IR drop
-------------

The slice's drop peaked at the clock buffer of each register file. The tree put the buffer next to the
file's clock pins, which is the end of a row whose rails the file's halo cuts off, so those rails were fed
from one side only, by the nearest M5 stripe 3.3 um away. The map of the trial route showed 10 mV there and
about 1 mV on the rails around it. The file itself read 6.4 mV (0.91%), at the point near its middle where
sign-off feeds in its power, and most of that lay in the single cuts of the vias from its M5 stripes. That
power is the memory view's own 8.07 mW and the configured 1.5 mW, 9.57 mW in all (Power of release 1.0
record, Memories), not the 1.5 mW alone.

The buffer now sits on the nearest M5 stripe outside the halo, and the files' own M5 stripes go from
0.12 um to 0.312 um, so their vias get more cuts. ``signoff run signoff/weq_slice.toml --only ir`` on the
trial build of commit d397a5e::

    PASS  ir  (after removing the pending rows, which the run asked for)
            drop/VDD: 0.736 % (at most 0.8), 5.15 mV at clkbuf_4_2__f_core_clk (24.624, 9.99)
            drop/VSS: 0.622 % (at most 0.8), 4.35 mV at clkbuf_4_2__f_core_clk (24.624, 9.72)

The worst point is now a clock tree buffer at the halo of another file, with 0.064% to spare.

Top router violations
---------------------

All 12 violations were M5 spacing faults at slice pins, three in each slice at the same places. The router
had reached each of these pins from an M4 wire just outside the slice's edge, through a via whose M5
landing is wider than the pin, and the landing reached into the slice's closed edge band. The top now keeps
M4 off a strip of 0.3 um along each slice's pin edge, and the router reaches every pin by a straight M5
wire. The trial route had no violation, and ``--only slack,electrical,routing`` passed routing.

ECO stage and top setup
-----------------------

The new stage ``12_eco`` runs on the routed database ahead of fill. It repairs on extracted wires with a
setup margin of 5 ps, because sign-off had read the worst spine crossing 1.7 ps below the flow's own
figure, and it routes again any net that the router's check still marks. On the trial build it took the
worst setup slack from +0.6 ps to +5.7 ps with one cell, and sign-off read::

    PASS  electrical   13 of 13 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/setup/func/SS: nothing fails under the pending row weq_top:slack:setup/func/SS: remove the row
    PASS  routing      6 of 6 items passed
    figures: setup_slack_ns=0.008828 hold_slack_ns=0.009705

Top IR drop and V1 spacing
--------------------------

With bump sites as sources (48 VDD and 40 VSS bumps at 43.2 um per rail, three points along the M9 strap
under each pad), the first whole run read 2.33% on VDD, against 2.2%. The voltage map showed 8 to 12 mV
all along the spine and 13 to 16 mV at its east end, against about 1 mV at the slices' pins, so the drop lay
in the spine's own rails rather than in the mesh or the bump spacing. The spine's cells had only M1 rails,
joined to the M5 stripes every 5.4 um. The same run's DRC found 164 V1 pairs without an M2 end cap (rule
V1.S.3), the fault that the slice's M2 rails had cured. The spine now has M2 rails over the M1 rails.

Figures
-------

Flow figures at the finishing step; setup and hold at SS and FF from the flow's own extraction.

======================  =========  ==========  ===========  ======  =============  ============  =====
Build                   Level      Setup (ps)  Hold FF      DRC     Hold buffers   SLVT          Util.
======================  =========  ==========  ===========  ======  =============  ============  =====
before (top north rows  weq_slice  +17.8       +12.2        0       2.58%          14.8%         63.5%
and slice new grid)     weq_top    +1.0        +11.6        12      1.0%           17.3%         -
stripe buffers          weq_slice  +13.8       +4.1         0       2.71%          16.6%         62.7%
edge keep-out, ECO      weq_top    +5.7        +10.1        0       0.60%          17.1%         -
M2 rails (main build)   weq_top    +5.4        +12.2        0       0.96%          16.7%         -
======================  =========  ==========  ===========  ======  =============  ============  =====

The slice's hold at FF fell to +4.1 ps on one path, u_error.square_c7[3][1] to u_error.radius_c8[1][1]
through a full adder's sum output, whose delay the library gives as -8.9 ps for a slow input edge. The
routed repair's own working parasitics read that path at +12.2 ps, so it was not padded. The path meets the
base revision's hold with 4 ps to spare, but not the ECO's 5 ps of extra uncertainty.

The top's global route of the main build ended with no overflow, and flat timing of the main build read
+5.4 ps of setup and +0.2 ps of hold as the worst, 36.7 ps of skew across the hierarchy at SS and at most
13.2 ps between facing registers. Its only miss is the symbol output latency, which stays open.

The placement of the main build has one 10 um bin above the floorplan check's 71%: the bin at (100, 0) um
below the YI register file reads 73.6%, against 67.9% for the densest bin before. The bin has rows only in
the 2.3 um beneath the file's halo and in a strip beside it, and these hold 85 port buffers and 56 repair
buffers for the pins under the file, against 78 and 41 before. The wider stripes over the files were the
only change ahead of placement, and the placer's response to them moved these buffers. The bin stands in
``signoff/pending``; raising the register files by a micrometre would give those buffers more rows.


Router notches at two slice pins
--------------------------------

The top rebuilt on the slice with two-cut register file vias ended its detailed route and its ECO stage
with six router markers, all of type "Same Net" on M5 at the same two pins of each slice (``tap_h[626]``
and ``win_xi[9]`` in the slice's own frame, below the XQ and XI register files)::

    violation type: Same Net
        srcs: net:net9517 net:
        bbox = (32.3280, 85.2360) - (32.3520, 85.3200) on Layer M5

The second source is the slice's abstract. It kept real shapes within 0.15 um of the pin edge, but grew
them by the default factor, and on M5 the grown shapes merged into one strip from x = 0.24 um to 162.36 um
over the pins. The router counts such a blockage as part of the pin it overlaps, and at these two pins,
below the register files, where the slice's M4 blockage begins 48 nm from the edge, the top's wire and the
strip formed a notch. The ECO stage routed five of
these nets again with the same result, and a trial with the M4 keep-out widened to 0.6 um and M6 added
kept eight markers at the same pins.

The abstract now keeps the edge shapes as drawn (``-bloat_factor 0`` beside ``-edge_detail 0.15`` in
the layout hooks). A trial top with a grow factor of 1 kept two markers, and with 0 it routed with none.
The layout hooks are now an input of the routed steps and the abstract, so a change to them rebuilds both.

Main build of commit e659a51
----------------------------

Both levels were rebuilt from an empty build folder with ``make route THREADS=8``. The top's global route
ended with no overflow (M4 46%, M6 45% of their resources). Flow figures at the finishing step, as in the
table above:

======================  =========  ==========  ===========  ======  =============  ============  =====
Build                   Level      Setup (ps)  Hold FF      DRC     Hold buffers   SLVT          Util.
======================  =========  ==========  ===========  ======  =============  ============  =====
ungrown abstract        weq_slice  +16.5       +4.2         0       2.77%          16.5%         62.7%
(main build)            weq_top    +5.3        +13.0        0       0.94%          17.3%         -
======================  =========  ==========  ===========  ======  =============  ============  =====

``make flat-timing`` on this build read, with both netlists and each level's SPEF:

=====================================  ==================  ==================
Figure                                 SS                  FF
=====================================  ==================  ==================
worst setup slack                      +5.3 ps             +172.6 ps
worst hold slack                       +19.9 ps            +4.2 ps
skew across the hierarchy              32.1 ps             20.9 ps
skew between facing register groups    17.0 ps at most     3.6 ps at most
symbol register latency                356.2 to 366.4 ps   218.5 to 226.6 ps
=====================================  ==================  ==================

SS fails only on the symbol register latency, which stays open. ``make eco-room`` counts one slice endpoint
that would miss hold with 10 ps of uncertainty (-0.8 ps at FF, the path above) and one top pin over a
100 ps slew limit: the input of the first clock buffer after the root, ``clkbuf_1_0__f_core_clk/A`` at
105 ps at SS, at the end of a 148 um root wire that the router took through the spine in short M5 and M6
pieces. Sign-off's 150 ps limit holds for it, but the ECO keeps the clock tree, so the ECO revision will
need this wire rerouted or counted as a clock net. ``make scan-shift`` shifted all 9 slice chains and 52
top chains, and ``make xcheck`` found no unknown output after reset.
