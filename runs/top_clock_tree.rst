Clock tree of the gated top
===========================

After the tree builder, the top's clock tree step applies two rules of release 1.0 (Closure record, Spine
rows, clock wires and the north channel). A clock net whose loads lie on average more than 100 um from its
driver gets a repeater halfway, and every clock buffer moves onto a pair of supply stripes within two
stripe pitches of its place and is fixed there. The first builds of the gated top needed two more changes
to that step, in commits f226a56 and 426e882. Their figures are those of the commit messages and of the
step's comments, since no report of these builds is kept in the repository. No sign-off of them is
recorded.

Placement check
---------------

The tree step failed its placement check on a clock repeater. A repeater comes from its insertion
unflipped, and the stripe step had fixed it in a flipped row, whose cells must all be flipped. Every clock
buffer that the stripe step fixes now takes its row's orientation, and the check lists each cell that it
refuses (commit f226a56).

The same commit keeps the repeaters off the slices. A halfway point over a hardened block has no row under
it, and the legalizer may find none near enough, so such a repeater now goes to the block's nearest edge
and 2 um beyond it.

Long clock wires
----------------

With the tree placed, the top's flow ended at -13.4 ps of setup at SS and a TNS of -864 ps, with six clock
slew misses of 107 to 127 ps after routing (commit 426e882). They sat on two nets. The ring clock's second
level drives buffers 170 um apart on both sides of the spine and had 127 ps at its far end, and the root
repeater's net runs 86 um to the middle of the die and had 107 ps. The repeater rule missed both. Its
distance is taken to the middle of a net's loads, which for the ring clock's level lies between the two
sides of the spine, and the root repeater's 86 um is within its 100 um.

We tried more repeaters first, one for each group of loads far from its driver, at a 60 um reach and then
only on the nets of the widest span. Either way they went in on single branches of the tree and
unbalanced it, so we dropped them for the wire rule below. No figure of those builds is recorded.

A clock net whose farthest load lies more than 60 um from its driver is now routed at twice the layers'
width and spacing. Its delay to every load shrinks alike, so the tree keeps its balance. With this rule
the top's flow ends at +6.0 ps of setup, TNS 0, +8.5 ps of hold at FF and no slew violation
(commit 426e882).

=================================  ==================  ==================
Top, end of the flow               Before the rule     With the rule
=================================  ==================  ==================
Setup at SS                        -13.4 ps            +6.0 ps
TNS at SS                          -864 ps             0
Hold at FF                         not recorded        +8.5 ps
Clock slew misses                  6, 107 to 127 ps    none
=================================  ==================  ==================

What was not checked
--------------------

* The commit gives no utilization, area, overflow or router violation count for either build, and no
  count of the nets that took the wide rule.
* The slice's settings carry the same 60 um reach, but no slice build with it is recorded.
* No flat timing of the gated top is recorded, so its insertion delays and skews across the hierarchy,
  which the integration notes give for release 1.0, are not known for release 1.1.
* The power of the wider clock wires, and the sign-off command's checks on them, are not measured.
