Watrous-EQ integration notes
============================

Watrous-EQ (``weq_top``) is the 4x4 real widely linear MIMO equalizer of one digital subcarrier. It takes
the four real streams XI, XQ, YI and YQ at two samples per symbol after bulk dispersion compensation, and
returns four dual-polarization soft symbols in every core cycle, 5.9 GBd at 1.475 GHz. The DSP holds
sixteen copies, one per subcarrier. Each copy is one hard block in ASAP7 with its own clocks, resets,
register ring and scan pins, and the copies share nothing inside.

Inside, a horizontal spine carries the top's own logic between two rows of a hardened symbol slice
(``weq_slice``), which is placed four times. The chip sees ``weq_top`` only. We deliver the slice's views as
well, because the block's own sign-off and any flat timing of the hierarchy read them.

The function, the ports and the register ring are given in the Watrous-EQ specification and the Watrous-EQ
interface.

Outline and pins
----------------

The block is 334.58 x 247.32 um. It routes signals on M1 to M7 and carries its power mesh on M8 and M9, so
no chip wiring can cross it. Every signal pin sits on an edge in the middle band of the die, where the spine
lies (from 83.16 to 162.00 um above the south edge), except the ring pins, which sit on the north edge over
the channel between the two upper slices.

==========  ============  ================================================================================
Edge        Layers        Pins
==========  ============  ================================================================================
west        M4, M6        ``scan_in`` (53), the sample bus ``smp_*`` (194), ``core_clk``, ``core_rst_n``,
                          ``scan_en`` and ``test_mode``
east        M4, M6        ``scan_out`` (53) and the symbol bus ``sym_*`` (130)
north       M5, M7        ``ring_clk``, ``ring_rst_n``, ``ring_in_*`` and ``ring_out_*`` (100 in all)
==========  ============  ================================================================================

Hand-off views
--------------

Release 1.1 is one revision for production, built at 10 ps of hold uncertainty and a 100 ps slew limit on
data nets. Release 1.0 delivered two, a base revision for the module bring-up boards and an ECO revision for
production, and its commit still builds both.

``make handoff`` builds the views of both levels into ``build/handoff/base/LEVEL/``. ``make signoff`` adds
each level's sign-off report (``report.json``) and the command's console output (``signoff.txt``) to the
same folder. The register files and pilot memories have a typical timing view only, so every timing view
is an estimate.

=========  ==============================================================  ==================================
View       Contents                                                        File
=========  ==============================================================  ==================================
GDS        the whole layout, with the cells, and at the top the slices,    ``LEVEL.gds``
           merged in
LEF        outline, signal pins, blockages, and supply pins on M9 (top)    ``LEVEL.lef``
           or M6 (slice)
Liberty    SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT timing at the        ``LEVEL_SS.lib`` and so on
           pins, each corner written in a session of its own
Netlist    routed Verilog, with the SRAMs and (at the top) the slices as   ``LEVEL.v``
           instances
SPEF       parasitics extracted from the routed layout, one file for all   ``LEVEL.spef``
           corners, since the kit has one set of extraction rules
SDC        one file per mode (``func``, ``shift``), every budget written   ``LEVEL.func.sdc``,
           out as a number against a register's clock pin, with the        ``LEVEL.shift.sdc``
           hold uncertainty and slew limit
=========  ==============================================================  ==================================

The mode constraints in ``constraints/`` are the source of the SDC views. They source a procedure from
the sign-off command's installation that places each port budget against the mean clock arrival of the
block's registers. The hand-off SDC must therefore be written from the timed database with that reference
resolved, so that a chip team can read it without the sign-off command, and ``flow/handoff.tcl`` does so.

Clocks and resets
-----------------

===============  =========  ===========================================================================
Pin              Edge       Requirement
===============  =========  ===========================================================================
``core_clk``     west       677.9 ps (1.475 GHz), 5 ns in shift mode. A trunk along the spine feeds the
                            four slices and the spine's registers.
``ring_clk``     north      10 ns (100 MHz), asynchronous to ``core_clk``, 5 ns in shift mode
``core_rst_n``   west       active low, synchronized in the ``core_clk`` domain and stretched to at least
                            64 core cycles. The first input cycle that the core accepts is the one sampled
                            at the 68th rising ``core_clk`` edge after the pin rises, whatever the pulse
                            length (one edge later if the synchronizer misses the first edge).
``ring_rst_n``   north      active low, synchronized in the ``ring_clk`` domain. The first frame that the
                            stops take is the one sampled at the 8th rising ``ring_clk`` edge after the pin
                            rises (one edge later if the synchronizer misses the first edge).
===============  =========  ===========================================================================

Every reset inside the block is synchronous, because ASAP7's scan flops have no asynchronous reset. Each
reset pin is sampled by its own clock through a two-stage synchronizer. Its clock must therefore run while
the reset is low, and a reset pulse must span at least two rising edges of its clock to be seen for
certain. The outputs reach their reset state only after that, for example ``sym_valid`` falls within 8 core
cycles of ``core_rst_n`` falling. The registers and pilot memory ports behind the ring stops enter reset 60
core cycles later than the data path, so that every write that a stop acknowledged before it saw the reset
is performed first. Either reset may be applied alone, and the specification's Resets section
says what each one does to the other domain.

Skew is held within 60 ps inside a slice and 120 ps across the hierarchy.

Every port budget of the block counts from the mean clock arrival at the block's own registers, not from the
clock pin. For ``core_clk`` this is the insertion delay of the balanced tree, and the sample input and symbol
output registers sit on that tree. The chip's clock tree must therefore bring ``core_clk`` to the dispersion
compensator's registers that launch ``smp_*`` and to the demapper's registers that capture ``sym_*`` at the
insertion delay of this block's edge registers, within the skew that the chip allows between neighbouring
blocks. Any difference between the two arrivals comes out of the port budgets, from setup in one direction and
from hold in the other. The table gives the insertion delay from the ``core_clk`` pin, midway between the
early and late arrival of each register, as flat timing of both levels with their extracted parasitics reads
it (``make flat-timing``).

==========================  ======  =============================  =============================
Registers                   Count   SS, min / mean / max (ps)      FF, min / mean / max (ps)
==========================  ======  =============================  =============================
all in the top              15,026  336.3 / 346.2 / 360.5          200.4 / 208.7 / 217.7
sample inputs               194     340.5 / 349.0 / 357.7          204.1 / 209.5 / 213.9
symbol outputs              130     337.7 / 342.3 / 346.6          201.2 / 204.6 / 208.1
==========================  ======  =============================  =============================

The figures are those of release 1.0 (the release run of commit 67366b9), and both of its revisions have
them, since its ECO kept the clock tree. The budgets count from the mean over the top's own registers, and
the means of the two edge groups lie within 4 ps of it. Inside the block the registers' clock arrivals
spread by 32.1 ps at SS across the hierarchy (18.7 ps at FF), and facing registers of a slice and the spine
by at most 12.4 ps. Release 1.1 builds its tree anew, with the clock gates in it and its longest clock
nets routed at double width and spacing (Clock tree of the gated top record), so its insertion delays will
differ. They are given here once its release run has been made.

Port timing
-----------

The budgets below are those of the mode constraints, which also state 10 ps of hold uncertainty on every
clock and a 100 ps slew limit on data nets. Each input is driven by a ``BUFx2_ASAP7_75t_R`` and each output
drives 4 fF.

===============================  ==========  ======================  ======================  ===========
Ports                            Clock       Functional max          Shift max               Minimum
===============================  ==========  ======================  ======================  ===========
``smp_*``                        core_clk    270 ps input            270 ps input            0
``sym_*``                        core_clk    340 ps output           340 ps output           0
``ring_in_*``                    ring_clk    4 ns input              2 ns input              0
``ring_out_*``                   ring_clk    4 ns output             2 ns output             0
``scan_in``                      either      100 ps input (core      2 ns                    0
                                             chains), 4 ns (ring)
``scan_out``                     either      hold only               2 ns                    0
``core_rst_n``, ``ring_rst_n``   none        678 ps to the first     678 ps                  no hold
                                             synchronizer stage                              check
``scan_en``, ``test_mode``       none        held at 0               held at 1               static
===============================  ==========  ======================  ======================  ===========

The ring chains (pins 8, 17, 26, 35 and 52) are timed against ``ring_clk`` and the other chains against
``core_clk``.

Every budget in the table counts from the mean clock arrival at the block's registers, as the Clocks and
resets section states, and the hand-off SDC names a register near that mean as the reference of each
budget. With the chip's tree matched to the insertion delay, the dispersion compensator has 270 ps from its
clock edge to new data at ``smp_*``, and the symbol data are valid at ``sym_*`` at least 340 ps before the
next edge at the demapper's registers. The sample inputs have a minimum input delay of 0 from the same
arrival, so the block pads its own input paths for hold, and the compensator's clock-to-output is margin.
The specification's Timing budgets section gives the reasoning.

Power
-----

The block has one supply, ``VDD`` and ``VSS`` at 0.7 V nominal. Its supply pins are the M9 straps of a mesh
over the whole die. The M9 straps run north to south and the M8 straps east to west, both 2 um wide, with
one VSS and one VDD strap in every 10.8 um. The mesh reaches the spine's M5 and M6 stripes and, through M7
straps, the M6 supply pins of each slice.

Static IR drop is held to 3% per rail from the bump sites to the cells, 2.2% in the top and 0.8% in each
slice. Any drop that the chip adds above the bump sites, in the bumps and the package, is outside this
budget.

The power, currents and drops in this section are those of release 1.0 (the release run of commit 67366b9),
which has no clock gate. There, sign-off's power check read 293.2 mW for the testbench's workload at the
typical corner, 235.7 mW of it in the four slices (58.9 mW each), and the IR analysis drew the same
currents. Its ECO revision had the same netlist and the same power. Release 1.1 gates the tap and setting
registers to bring the standard cells' power to at most 17.5 mW in a slice and 41.5 mW in the top's own
cells, the goals of the sign-off limits, and leaves the memories as they are. In the ``make signoff`` run of
commit f2cc751 the power check read 55.58 mW per slice on the same workload, 17.32 mW of it in standard
cells, and 42.07 mW in the top's own standard cells, so the slice meets its goal and the top misses its
goal by 0.57 mW (Sign-off of release 1.1 record).

Both checks count each memory at the power of its Liberty view, and add the fixed amount that the sign-off
configuration sets for every instance, 1.5 mW per register file and 1.0 mW per pilot memory. The views are
the kit's memory models. At 1.475 GHz they charge 8.07 mW per register file (7.94 mW at its two clock pins
and 0.13 mW of leakage) and 4.10 mW per pilot memory (3.97 mW at its clock pin and 0.13 mW of leakage).
So the checks count 9.57 mW per register file and 5.10 mW per pilot memory, not the 1.5 mW and 1.0 mW
that the specification gives for them.

The static drops given below still bound the specification's case. The supply grid is a network of
resistors fed at fixed voltages, in which the drop at any node is a sum of the sink currents, each
weighted by a transfer resistance that is never negative. Less current at any sink therefore lowers the
drop at every node. At all 18 memories the specification's power is below what the analysis counted, and
so is the power of each slice that the top's analysis takes.

For the chip's power budget, the equalizer of release 1.0 (four slices and the top's own cells and
memories) drew:

=======================================  =======  =========  =========  ==============
Memories counted at                      Slice    Top's own  Equalizer  16 equalizers
=======================================  =======  =========  =========  ==============
their Liberty views                      52.9 mW  55.5 mW    267.2 mW   4.28 W
the specification's 1.5 mW and 1.0 mW    26.7 mW  49.3 mW    155.9 mW   2.49 W
their views and the added amounts        58.9 mW  57.5 mW    293.2 mW   4.69 W
=======================================  =======  =========  =========  ==============

The standard cells drew 20.7 mW of each slice's power and 47.3 mW of the top's own, 129.9 mW per
equalizer. The figures are those of the power check of release 1.0 (the release run of commit 67366b9)
at the typical corner on the workload, split as the Power of release 1.0 record in ``runs/`` gives them,
and the last row is what sign-off counts. The kit's memory models are not characterized memories, so the
figures that rest on them are estimates.

The IR analysis assumes that the chip's package has flip-chip bumps right over the block, and it takes
their sites as its power sources. ``scripts/bump_sites.py`` places the sites from the die size and the M9
strap positions and writes them into the top's sign-off configuration. Each rail's bumps stand in columns
on its own M9 straps, centred on the die, with the VSS columns 3.4 um west of the VDD columns and the VSS
bumps halfway between the VDD bumps along them, so the two arrays interleave. Each bump feeds the M9 strap
under its pad at three points along the strap. These sites are an assumption about the chip's package. The
chip team must keep to them, or give its own bump map for a new analysis.

=========================  =====================================================================
Figure                     Value
=========================  =====================================================================
Bump pitch                 43.2 um per rail, in both directions
VDD bumps                  48, in 8 columns of 6, the first at (18.2, 14.58) um
VSS bumps                  40, in 8 columns of 5, the first at (14.8, 36.18) um
Pad                        16 um, fed at three points 5 um apart along its M9 strap, each a
                           2 x 2 um contact in the IR analysis
Current per rail           418.8 mA (293.2 mW at 0.7 V)
Current per VDD bump       8.7 mA on average, 11.6 mA at most (at (234.2, 187.4) um, over
                           ``u_slice1``)
Current per VSS bump       10.5 mA on average, 13.2 mA at most (at (274.0, 36.2) um, over
                           ``u_slice3``)
Static drop                top 1.620% on VDD and 1.703% on VSS, worst at the Y pilot memory;
                           with the slice's 0.647% and 0.702%, 2.27% and 2.41% in all
=========================  =====================================================================

The sites are those of the bump file, and the power, drops and currents those of the top's sign-off in
release 1.0. The average current is the rail's current over its bumps. The largest
is the sum of the IR analysis's branch currents that leave the contacts of one bump, as
``scripts/bump_current.py`` reads them from that run's IR folder.

Scan and test modes
-------------------

Every flop is scanned. Each copy has 53 chains, each on its own pin pair. Slice k uses ``scan_in`` and
``scan_out`` 9k to 9k+7 for its core chains and 9k+8 for its ring chain, the top's own core chains use 36 to
51 and its ring chain 52. Core chains are clocked by ``core_clk`` and hold at most 1,000 flops, 800 to 801
in a slice and 942 to 943 at the top. The ring chains are clocked by ``ring_clk`` and hold 100 flops in a
slice and 109 at the top. These lengths follow from the flop counts in the Watrous-EQ specification (Scan),
where the clock gates of release 1.1 add 48 flops to the top's core chains and none to a slice's.

======  ===========  =============  ============  ============
Mode    ``scan_en``  ``test_mode``  ``core_clk``  ``ring_clk``
======  ===========  =============  ============  ============
func    0            0              677.9 ps      10 ns
shift   1            1              5 ns          5 ns
======  ===========  =============  ============  ============

The tap and setting registers are clocked through integrated clock gates, all on ``core_clk``: 17 in each
slice (one per tap group, opened by the top's tap strobes, and one on the setting registers) and 33 at the
top, 101 in the block. ``test_mode`` drives the test enable of every gate. In shift mode it opens every
gate, so every flop shifts whatever the strobes and write enables hold, and in functional mode it must be
held at 0 so that the gates follow their enables. The chip's test controller must therefore hold
``test_mode`` at 1 while it shifts, or the 1,200 gated flops of each slice and the 2,328 of the top keep
their values and break their chains. The gates are not flops and sit on no chain. The project's scan shift
simulation follows each flop's clock through the gates, and it shifted every chain of both gated levels
after placement, 9 in the slice and 53 at the top (commit 8738078).

``scan_en`` drives a buffer tree inside the block. Only shift is a timed mode. Capture at speed is not
constrained, and test patterns are not part of the block.

Sixteen copies
--------------

The sixteen copies are the same GDS and LEF and take 1.32 mm^2 (16 x 82,748 um^2). Each copy gets its own
sample bus from its dispersion compensator, its own symbol bus to its demapper, and both clocks at its pins.
One reset net may serve all sixteen copies.

The ring must not run through several copies in series. The 3-bit hop count addresses the five stops of one
copy, a request with a hop of 5 to 7 leaves a copy with its hop reduced by 5, and a response's hop saturates
at 7 on its way out. The responses of chained copies could then not be told apart. The chip's ring
controller therefore gives each copy a ring segment of its own, from ``ring_in_*`` to ``ring_out_*``.

The sixteen copies carry 848 scan pin pairs. The chip's test architecture decides whether they are
concatenated, compressed or multiplexed. The longest chain is 943 flops, so a full load takes about
4.7 us at the 5 ns shift period.

Open items
----------

* Both revisions are signed off at both levels in release 1.0. Its timing rests on typical-only memory
  views, and the top's on the slice's timing views, so it is an estimate. The command's DRC deck ran on a
  sample of 10 um windows at each level.
* Release 1.1 is not signed off at either level. Its ``make signoff`` run of commit f2cc751 recorded the
  sign-off figures, and the misses that it left stand in the sign-off pending list (Sign-off of release
  1.1 record). Its insertion delays are given in that record, not in the table above.
* The specification's Open points section lists what remains of the design's function, among them the
  30 and 60 degree links that are still separating at the end of the short polarization cases.
