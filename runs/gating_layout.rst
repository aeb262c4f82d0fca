Layout of the gated design
==========================

Release 1.1 clocks the tap and setting registers through 17 clock gates in each slice and 33 at the top
(specification, Clock gating), and its mode constraints state the production rules, 10 ps of hold
uncertainty and a 100 ps transition limit on data nets (commit b11691b). The first builds of the gated
levels showed where the flow's settings from release 1.0 no longer fit. This record gathers those builds
as their commit messages give them. No report of these builds is kept in the repository and no commit
quotes their report lines, so every figure below is one that a commit message or a setting's comment
gives, and each names its commit. No sign-off of these builds is recorded.

Synthesis behind the gates
--------------------------

Synthesis makes its own estimate of the clock tree, and it put the registers behind a gate one gate and a
subtree later than the rest. The tree builder does not. It balances the gated registers against the others,
so in the layout they launch with every other register. The logic after the slice's tap registers was
therefore built for a launch that never comes, with less time than the layout gives it. Synthesis now takes
the clock at every gate's output as arriving with the rest. The first gated slice routed at 68.0%
utilization without that setting and at 66.5% with it (commit 48e18e9), so both builds were still above
the partition's 66%.

Transition limits in synthesis and placement
--------------------------------------------

With the production rules in the constraints, every step of the flow read the 100 ps limit, and the steps
before the clock tree spent area on edges that the later steps set anew. Synthesis guesses its wires from
fanout, and at 100 ps it built the slice with 1,857 more cells (commit 206ca18). The first timing-driven
repair in global placement grew the slice's cells by a fifth (1,387 um2) in buffers, and that slice routed
at 71.9% (commit 3864bf8). The setup repair in detailed placement read the constraints' 100 ps as well,
and it inserted 14,179 buffers into the slice (commit 3737d4a).

Synthesis, global placement and detailed placement now work to release 1.0's 150 ps, each from its level's
settings, and the steps from the clock tree on hold every edge to the flow's own 95 ps, 5 ps inside the
constraints' limit. The same settings stand at the top, where no figure of the 100 ps builds was recorded.
With the 10 ps of uncertainty now in the constraints, the flow's hold margin drops from 10 to 5 ps at both
levels, which keeps the 15 ps of padding that release 1.0 built (commit b11691b).

Late enables at the mirror gates
--------------------------------

In the first gated layout of the top each mirror gate took the far half's c19 step on its enable. That
step crosses the spine, and under the gating check it reached the enables up to about 90 ps late, because a
gate's clock pin sits about 100 to 120 ps ahead of its registers in the tree (commit 3a0abb8,
specification, Clock gating). A late enable opens the gate a cycle late, so a mirror would miss its step
and the two slices of its half would filter with a wrong tap. Leaving the mirrors ungated would have cost
about 3 mW (16 groups of about 0.19 mW), and the top would then miss its power goal (Power of release 1.0
record).

The mirror gates now open on a flag that the far half registers at the end of c18 for each of its groups
(``moving_out``, 8 per half), set when an increment of the group was non-zero. A tap steps in c19 only
after its accumulator moved in c18, so the gate is open in every cycle in which a mirror loads, and the
``mirror_gate_open`` assertion checks this in every bench run. The locked runs pass unchanged on the RTL of
commit 3a0abb8. The flag also opens the gate in cycles in which the gradients moved an accumulator without
stepping its tap, so the mirror gates open more often than the gates of a half's own taps, and what they
save depends on the traffic. Design review case 29 keeps the finding.

The strobe paths of the first gated slice set the strobe's maximum input delay to 340 ps. The Strobe budget
record gives those paths, and the top's tree step and long clock wires have a record of their own (Clock
tree of the gated top).

Before and after
----------------

==================================================  ==================  ==================  ========
Slice figure                                        Before              After               Commit
==================================================  ==================  ==================  ========
Routed utilization, gated registers timed late      68.0%               66.5%               48e18e9
in synthesis, then with the rest
Buffers of global placement's first repair at       1,387 um2, a fifth  not recorded        3864bf8
100 ps, then 150 ps                                 of the cells
Routed utilization at 100 ps, then 150 ps           71.9%               not recorded        3864bf8
Buffers of detailed placement's setup repair at     14,179              not recorded        3737d4a
100 ps, then 150 ps
==================================================  ==================  ==================  ========

At the top the mirror gates' enables were up to about 90 ps late before the moving flag, and no timing of
the gates on the flag has been recorded.

Power
-----

The clock gates are the one power lever in the RTL. No commit records the power check of a gated
layout, so this record gives no measured gain for the gates or for any later lever on the tree or on cell
thresholds and sizes. The Power of release 1.0 record (commit 539c750) estimates what gating the taps
recovers with their share of the tree, 2.88 to 2.99 mW of the 3.16 mW that the slice needs to reach its
goal and 5.83 to 6.05 mW of the top's 5.79 mW. The gates' own power is not in that estimate.

What was not checked
--------------------

* No build of the gated slice with every setting above has a recorded utilization, so the partition's 66%
  is not yet shown for the gated slice (design review case 27).
* No power check, sign-off or flat timing of a gated level is recorded, so the gating checks on the
  strobe and mirror gate paths, the top's side of the strobe crossing and the power goals are all open.
* The scan shift simulation ran on both gated levels after placement (commit 8738078), and not on a
  netlist with the clock tree.
