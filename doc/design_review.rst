Design review
=============

The architecture was reviewed against the requirements before any design work, by reviewers who had no
part in it. They worked concrete cases through the plan and reported only faults they could show. A second
reading of the plan later added cases 14 to 18. The table keeps each failing case, its severity, the fix (or
the reason for none), and the test or run that covers it. The bench runs are described in the testbench's
README, and the flow and sign-off runs in the records that the table of runs lists.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - With 9 taps and a 7-sample history the main tap of slice k sat on symbol 4t + k - 2. Slice 2 then
       carried frame symbol 0, pilots were read from the wrong slice and the carrier loop saw random data.
     - high
     - Windows are built around an aligned cycle one input cycle late, with the main tap of slice k on
       sample 2k, so slice k always carries symbol 4n + k. The reset spike anchors the main tap.
     - Bench runs ``pilot9`` and ``pilot10`` (pilot lock and ``sym_sof`` position); the model's window
       test for TAPS 5 and 9.
   * - 2
     - The first slice outline (172.8 x 86.4 um) came to 74% utilization after the plan's own 1.15 growth.
     - high
     - 184.1 x 92.1 um from (78,000 x 0.12 x 1.15 + 409) / 0.66, reset from the first synthesis.
     - Floorplan and scan check at placement, in CI (Floorplan and scan check record). It does not read
       the routed layout. The slice was later set to the 66% outline, and the routed slice stands at 66.0%
       (Closure record).
   * - 3
     - The four slices are one netlist without a parameter, so a ring write to one slice reached all four
       and a read got four responses.
     - medium
     - Hop-count addressing: a stop acts on a frame whose count is zero and decrements it otherwise.
     - Bench run ``ring_access``.
   * - 4
     - 2,840 signals crossed the middle of an 80 um spine with about 2,960 usable tracks (96%) before the
       spine's own nets.
     - medium
     - The far half keeps a mirror of each tap, stepped by a 2-bit change. This is exact because one update
       is smaller than one tap step. The spine is 75 um for about 2,070 signals.
     - RTL assertion on every mirror; bit-exact symbols of the east slices in every bench run; the top's
       global route with no overflow, with 2,724 nets across the middle of the spine on 57% of the M2
       tracks, 69% of M4 and 57% of M6 (Top to GDS record).
   * - 5
     - Top chains of about 3,000 flops against slice chains of about 900 broke the 10% balance.
     - low
     - Core chains of at most 1,000 flops, balanced within 10% at each level, ring chains apart.
     - Floorplan and scan check, in CI (Floorplan and scan check record); scan shift simulation through
       every chain of both placed levels, in CI (Reset and scan shift record).
   * - 6
     - A saturated accumulator rounds to 128, which wraps to -128, and the loop then holds the tap there.
     - high
     - The rounded tap is clamped to 127 in the RTL and the model.
     - Bench run ``fullscale_tap``.
   * - 7
     - Taps reset to zero give y = 0, every blind error is zero and nothing adapts, after power-up or a core
       reset alone.
     - high
     - Main-tap spike at reset, ring tap writes, and a ring write wins over that cycle's update of the tap.
     - Bench runs ``acquisition``, ``core_reset`` and ``collisions``.
   * - 8
     - Toggle transfers with separate resets replayed or invented writes, and two reads 10 ns apart returned
       the second value for the first.
     - high
     - Four-phase handshake whose idle state is the reset state, each side sees the other's reset, one
       outstanding transfer per stop, frames refused while busy or in reset.
     - Bench runs ``core_reset``, ``ring_reset`` and ``ring_access``.
   * - 9
     - The locked limits cannot state a 100 ps slew limit or a 10 ps hold uncertainty, so the ECO seemed
       unable to state its targets.
     - high as reported
     - No change to the limits. The ECO's mode constraints state 100 ps and 10 ps, which sign-off judges.
     - A project script that checks that the ECO's mode constraints state both values is part of the ECO
       revision and is not yet run.
   * - 10
     - The error was saturated to 6 bits before its rotation back, so (-32, -32) at 45 degrees became
       (0, -45.25), which wraps to +19 and updates taps with the wrong sign.
     - medium
     - The error is kept at 8 bits through the back-rotation and saturated to 6 bits after it, and z is
       saturated after derotation.
     - Bench run ``error45``.
   * - 11
     - Slice-to-spine crossings have a few picoseconds of hold slack at FF with 10 ps uncertainty, so 120 ps
       of skew would need about 2,800 um2 of padding at a top whose 7% budget is about 340 um2.
     - high
     - 20 ps skew budget between facing register groups, and the remaining padding inside the slices through
       their port minimum delays.
     - Flat timing across the hierarchy at SS and FF (``make flat-timing``). On the main build of commit
       55d374d it read at most 11.2 ps between facing groups at FF, but 21.5 ps at SS, which stands in the
       pending list (Top sign-off record, Third whole run). The flow's routed steps print the hold
       buffers' share of cell area (2.77% in the slice and 0.94% at the top in the main build of commit
       e659a51, Last misses record), and no script fails on the 7% limit.
   * - 12
     - With SDFHx1 flops the stage budget is about 510 ps, and the accumulate stage (crossing, shift, merge,
       20-bit add, saturate) came to about 610 ps in a recurrence.
     - medium
     - Crossing, merge and shift in their own stage, the accumulation alone in the recurrence. The loop is
       20 of 24 cycles.
     - Placed timing at SS on the accumulator paths (Trial placement record); setup at SS in the top's
       whole sign-off runs (Top sign-off record).
   * - 13
     - The cell ceilings let synthesis pass up to 234,000 cells in a slice, past the sign-off command's
       capacity, and the top's own flops may exceed its estimate.
     - medium
     - No change to the ceilings. TAPS is set from the first synthesis, and each level stays under about
       110,000 cells.
     - First synthesis report of cells per level (Trial placement record).
   * - 14
     - Blind acquisition can lock with X and Y exchanged. A 90 degree polarization rotation passes the reset
       spikes, the modulus-only errors accept it, and the X carrier loop then compares Y data with X pilots.
     - high
     - The carrier recovery detects the exchange from the pilots and corrects it by exchanging the loops'
       pilots and the symbol output lanes (specification, Exchanged polarizations). Cases 19 to 23 below
       come from the review of this change.
     - Bench run ``links`` (exchange declared for rotation60, rotation90 and exchange, and the sent X on
       ``sym_x*``); the Model convergence record's polarization runs.
   * - 15
     - Shifting the merged gradient right before accumulation drops its low bits, so a zero-mean gradient
       adds about -0.5 LSB per cycle and every tap drifts.
     - medium
     - The accumulator keeps 7 bits below the 20-bit word, and the gradient is added shifted left by
       7 - MU, so no bit is dropped.
     - Model unit test of the accumulation; every bench run compares taps bit-exactly.
   * - 16
     - Repaired to 5 ps hold uncertainty and 150 ps slew with no margin, the base leaves more paths for the
       ECO than 4% of the instances can fix.
     - high
     - Built in the flow: hold is repaired 10 ps beyond the constraints, scan paths included, and data
       slews are held under 95 ps. The paths that would fail the ECO's rules are counted on each finished
       level against 4% of its instances.
     - ECO path count (``make eco-room``). On the main build of commit 55d374d it counted one slice
       endpoint (hold -0.8 ps at FF with 10 ps of uncertainty) and no top pin over 100 ps (Top sign-off
       record, Third whole run).
   * - 17
     - The symbol outputs have no clock latency budget. With the clock entering in the west and the symbol
       registers 384 um away, latency leaves the 340 ps output delay short, and the same latency threatens
       hold on the sample inputs.
     - high as reported
     - The case counts the 340 ps from the clock edge at the ``core_clk`` pin. The sample and symbol
       budgets count from the mean clock arrival at the block's registers, as the mode constraints and
       sign-off take every port budget, so the symbol registers' latency leaves the demapper's budget
       whole, and the sample inputs' hold padding does not grow with the latency. The chip's clock tree
       must instead bring ``core_clk`` to the dispersion compensator's and the demapper's registers at this
       block's insertion delay, within the skew that the chip allows. The edge registers stay on the
       balanced tree (specification, Timing budgets), and the Watrous-EQ integration notes (Clocks and
       resets) give their insertion delay at SS and FF.
     - Port budgets, setup and hold on the sample and symbol paths in the top's whole sign-off runs (Top
       sign-off record); flat timing (``make flat-timing``) prints the insertion delay at the sample input
       and symbol output registers for the integration notes (Clocks and resets).
   * - 18
     - A core reset shorter than a ring cycle was missed by the ring side, and an outstanding write was
       replayed over the reset taps after it.
     - high
     - The synchronized core reset is stretched to 64 core cycles, so every ring stop sees it and cancels its
       outstanding transfer.
     - Bench run ``core_reset`` (short pulse case).

Review of the changed architecture
----------------------------------

A later change let the carrier recovery detect and correct exchanged polarizations, set the carrier loop
gains by pilot period with a 16-bit shift of pe, and extended the tap step range to MU -4. It had the same
review, by a reviewer who had no part in it and had only the requirements, the specification and the
interface. The RTL was frozen by then, so every fix below states what the design does or what the host
must do. Cases 19 to 23 are the faults that the review reported.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 19
     - A new pilot period waits for the next frame start, but a CRGAIN write acts on the next pilot. A
       change from period 8 to 64 that writes the gains first runs period 8 with KP 0 and KI 9, where a
       correction first reaches the fifth pilot after the one that made it. The loop x(n+1) = x(n) -
       0.61 x(n-4) has its limit at 2 sin(pi/18) = 0.347, so the error grows by 1.094 per pilot (82
       degrees RMS at 100 kHz). From period 16 the limit is 0.618, and the integral path takes the loop
       past it (1.0145 per pilot, 23 degrees RMS). Writing PILOT first meets the same pairing from 64 to
       8. The interface's PILOT row did not say that the period waits for the frame start.
     - medium
     - The interface's PILOT and CRGAIN rows and the specification (Carrier recovery) state when each
       write takes effect. The Loop gains section gives the host's order: for a shorter period CRGAIN
       first, for a longer period PILOT first and CRGAIN once the STATUS pilot count shows that a frame
       start has passed. A row's gains are safe at any longer period, so the loop never runs a period with
       a longer period's gains. The RTL is unchanged.
     - Reasoning only. No bench or model run changes the pilot period in traffic, and every case that
       writes PILOT or CRGAIN does so before its first frame. The rows of the Loop gains table other than period 32
       are shown at 100 kHz only in the Model convergence record. The bench runs the settings of periods
       9, 10 and 16 bit for bit on the acquisition link's small phase noise, the reset setting at 100 kHz
       in the linewidth case of ``links``, and the period-64 setting in no run.
   * - 20
     - At 90 degrees a window counts as exchanged only if the sum of a b* over its 16 pilots is below
       about 0.6 to 0.75 of the sum of a a* in magnitude, the spread coming from the magnitude
       approximation. Equal sequences, b = +-a or +-j a, and frames with one pilot give own = other, so
       the exchange is never declared. Both loops lock on the exchanged lanes, STATUS bit 1 stays 0 and
       ``sym_x*`` carries the sent Y. With two pilots per frame about 75% of random pilot pairs fail.
     - medium
     - The specification (Exchanged polarizations, Pilot sequences) and the interface's pilot memory
       rows require X and Y sequences whose sum of a b* is at most (Ea + Eb) / 4 in magnitude over any 16
       consecutive pilots, and at least two pilots per frame. At the bound an exchanged window gives
       other / own of at least 1.79 against the 1.5 that the decision rule needs. Random pilots of level
       +-5 break the bound in about 1.5% of windows, which only delays a decision.
     - The decision rule's arithmetic only, since no run loads equal or correlated sequences. The
       sequences of rotation60, rotation90 and exchange, which ``links`` declares exchanged, meet the
       bound, as do those of every other case except error45. That one breaks it in 5 of the 32 windows
       of its frame, on a link that is not exchanged, where the bound does not matter.
   * - 21
     - As reported from the specification, which said that the testbench had no runs for the rotation,
       exchange and linewidth cases: the 128 symbol multiplexers, the pilot swap, the drop of pilots in
       slots m + 4 to m + 6, the lane change at slot m + 7 and STATUS bit 1 seemed untested, and the Loop
       gains table was tested only at period 32, in the model.
     - high as reported
     - The specification's text was out of date. The testbench's ``links`` run already drove the six
       cases, and the specification (Verification) now names it. No case per row of the Loop gains table
       is added, because the bench already runs three of the four settings bit for bit (case 19).
     - Bench run ``links``, which passes on the RTL of commit 073ba51 in ``make access-check`` and ran
       in the sign-off bench at commits 34010a9 and e3d2e8a (Testbench notes). Its bit-exact symbols check the symbol multiplexers, the pilot swap and the lane change from the
       cycle of each toggle, and it checks STATUS bit 1 in every case and with detection off, and each
       lane against its sent pilots. The drop of pilots at a toggle changes only the next window's sums,
       and no check shows it on its own.
   * - 22
     - The specification said when the detector's sums clear only for an edge that toggles the state,
       not after a window that does not toggle it, nor whether the pilots of slots m + 1 to m + 6 start
       the next window, and its 17-bit figure assumed exactly 16 pilots per window. A CTRL write that
       clears bit 8 or 9 in the cycle of a toggle had no stated outcome, and the interface said that
       STATUS bit 1 keeps its value until the next core reset, which is untrue once detection is on
       again.
     - low
     - The specification (Exchanged polarizations, Timing and Control) now states what the RTL does. A
       window ends and clears at the edge that adds its 16th pilot, so the next one starts with the next
       pilot and every window sums exactly 16, and a toggle loses the pilots of slots m + 1 to m + 6. The
       interface's collision table gives the RTL's outcome: a toggle at the edge that performs the write
       takes place, and the state keeps it. STATUS bit 1 is said to hold while detection is off.
     - Bench run ``links``: the bit-exact symbols fix the cycle of each declared exchange, which depends
       on where every window of the three starts, and its last part holds the state with detection off.
       The collision of a CTRL write with a toggle is in no run, because the bench applies writes with
       the input stopped.
   * - 23
     - On lanes with noise alone (loss of signal, or frames before the pilot memories are loaded) and
       pilots of level +-5, a window counts as exchanged with a probability of 0.22, three in a row
       0.011, so the state toggles about once every 90 windows (about 11,500 input cycles at period
       32). STATUS bit 1 and the output lanes change at random, and they recover three windows after
       the signal returns.
     - low
     - No floor on own + other is added, since the RTL is frozen and the host can avoid the case. The
       specification (Exchanged polarizations, Without a signal) gives the behaviour, about once in 113
       windows once the restart of the count after each toggle is counted, and the host's rule:
       detection on only while the signal is present and the pilot memories hold the link's sequences,
       off at a loss of signal, and STATUS bit 1 taken as the link's state only once DD holds.
     - Not covered by a run. No case drives noise alone with detection on. The last part of ``links``
       shows that detection off holds the state on an exchanged link.

The reviewer found these sound: the mirror bound at MU -4 (an update of at most 2^19 moves a tap by -1 to
+1, where a shift of 12 would allow 2), the CTRL examples, the accumulator widths, the LMS stability at
MU -4 (about 1.9 times margin at nominal input), pe within +-2040 with its shift of 16, the loop gain
figures, the carrier loop at every setting of the Loop gains table with no slips (4.8, 5.3, 5.3 and 5.5
degrees RMS at periods 8, 16, 32 and 64, and 6.6 and 6.8 at periods 31 and 63), the decision rule's widths
and hysteresis, the detector's timing, the stage budgets (512 and 474 ps), the timing of the added logic and
the scan chain figures.

Review of release 1.1
---------------------

Release 1.1 recovers standard-cell power by clock gating (specification, Clock gating). Its plan had the
same review, by a reviewer who had no part in it, across the workload, the limits and mode changes, and
the budgets. The plan carried the fixes of cases 24 to 28. Case 29 is a change to that plan, made after
the first gated layout of the top. It has not been reviewed by anyone who had no part in it, although a
change to the architecture needs that review, so its row gives only the design's own failing case and
checks. Where a run that covers a case has not been made yet, the last column says which run will show it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 24
     - A strobe sent beside the taps and registered at the slice's pin like every other port opens the
       gate one cycle after the tap register should load. At MU = -4 a main tap can move on consecutive
       cycles, so a +1 followed by a -1 is missed and the loop grows to 21 cycles, which changes the
       symbols of the acquisition run. At the top the step is known only in c19, and a registered enable
       would need it in c18, the only recurrence.
     - high
     - Each half registers the group strobes at the end of c19 beside its tap registers, and in c20 a
       strobe drives the enable of its group's gate in the slice directly. It is the one slice input
       that is not registered at the pin, with an input budget of its own, 340 ps at most and 20 ps at
       least after the mean clock arrival. At the top the gates of the taps that a half accumulates take
       the c19 step unregistered, under the gating check. c18 is unchanged. The mirrors' gates could not
       take the step in time (case 29).
     - The locked acquisition and workload runs, bit-exact. They pass on the gated RTL of commits
       758300a and 3a0abb8 and are still to run on the gated netlists. The sign-off command's gating
       checks on the strobe paths at SS and FF, which on the first gated slice layout, built before the
       strobes had a budget, missed setup by up to 3.1 ps at 340 ps on paths that the flow had not
       repaired and met hold at FF by 61.7 ps or more (Strobe budget record). A slice layout built with
       the budget and the top's side of the crossing are still to be timed. The c18 slack in the top's SS
       report will come from the gated top's sign-off.
   * - 25
     - An enable taken from the step alone misses the loads that are not steps. A ring write of a main
       tap from 64 to 120 with the pipeline idle gives a step of 0, so the slices keep multiplying by 64.
       A gated register resets only while its gate is open, and the slice's tap registers have no reset,
       so they would stay unknown after power-up until their group's first step.
     - medium
     - Every tap and mirror gate and every strobe is open for a step in the group, for a ring write to
       any of its taps, and during core reset, and the strobe registers reset to 1.
     - Bench runs ``fullscale_tap`` and ``core_reset``, bit-exact, which pass on the gated RTL and fail
       on the probes below that leave ring writes out of the strobes or keep the slices' gates shut
       during reset. The four-state reset check (``make xcheck``) passes on the gated RTL, but it does not
       cover this case. It also passes with the slices' gates shut during reset, because the FIR's
       saturation, written as an if and else, takes the last branch on an unknown sum and gives a known
       0x7f.
   * - 26
     - The scan shift simulation traced a flop's clock through buffers and inverters only, so every chain
       with a gated flop would fail with "flops clocked from None", although ``test_mode`` opens every
       gate.
     - medium
     - The scan shift simulation follows the clock through the gates (specification, Scan).
     - Every chain of both gated levels shifts in the scan shift simulation (9 in the slice, 53 at the
       top), and the run with one gate's test enable tied low fails on the slice's three chains through
       that gate, in the ``make signoff`` run of commit f2cc751. The floorplan and scan check fails a gate
       whose test enable is not ``test_mode`` without inversion. It was seen to fail on the release 1.0
       slice's placed layout with two gates added and one gate's test enable tied low, taken through an
       inverter or left open (commit 98cb806).
   * - 27
     - The slice has about 21 um2 of room in its outline. One gate and one enable flop per tap (144 of
       each) add 90 um2 (66.7%), padding the 1,152 tap crossings adds about 67 um2, and the pin bands
       have no free places.
     - medium
     - One gate per output and input stream (16 per slice, about 4 um2), the strobe pins in the central
       strip, and the padding of the strobe crossing on the top's side.
     - The floorplan check on the gated slice (66%, and the die within 12,720 um2), flat hold at FF, and
       the top's core chain count. The first gated slice routed at 68.0% and then 66.5% (commit 48e18e9),
       and 66.6% once built at the production rules (commit 426e882). In the ``make signoff`` run of
       commit f2cc751 the slice is placed at 63.0% and routes at 65.7% in its 12,688 um2 die, after its
       placement stopped keeping the repairs of timing-driven global placement (Closure of release 1.1
       record). Flat hold at FF holds 6.2 ps at worst, and the top's 16 core chains hold 942 to 943
       flops.
   * - 28
     - Enable logic inside the slice would give mutants that the slice's proof cannot set aside, since
       strobe and taps are free inputs there, and that the locked bench cannot catch, since the top never
       moves a tap without its strobe.
     - medium
     - No enable logic in the slice. The strobe drives the gate's enable directly, and the enable logic
       is at the top. The slice's RTL has nothing between ``tap_strobe`` and the gates' enables.
     - The slice and top mutant checks on the first gated RTL, at commits 7fb881e and 73a6990. The
       slice's one new survivor, the gate of group 13 held open by its test enable, is caught by the
       slice's strobe bench outside the locked one, and the top had none (Mutants and coverage of the
       gated RTL record).
   * - 29
     - In the first gated layout of the top each mirror gate took the far half's c19 step on its enable.
       The step crosses the spine and reached the enable up to about 90 ps late under the gating check,
       because a gate's clock pin sits about 100 to 120 ps ahead of its registers in the tree. A late
       enable opens the gate a cycle late, so a mirror misses its step and the two slices that its half
       drives filter with a wrong tap. Left ungated, as the plan allowed, the 16 mirror groups would cost
       about 3 mW (0.19 mW each), and the top would miss its power goal (Power of release 1.0 record).
     - high
     - Each half sends the far half a registered flag per group (``moving_out``, 8 per half), set when
       some increment register of the group was non-zero in c18. A tap can only step in c19 after its
       accumulator moved in c18, so the mirror gate, opened by that flag, a ring write to a mirror of the
       group or core reset, is open in every cycle in which a mirror loads and in some in which none
       does. It opens whenever the group's gradients were non-zero, so with continuous traffic and
       non-zero gradients it stays open most of the time, and what the mirrors save depends on the
       traffic. The strobes to the slices stay exact, and c18 is unchanged (specification, Clock gating).
     - The ``mirror_gate_open`` assertion in every bench run, beside ``mirror_equals_tap`` and
       ``strobes_agree``. With the flag tied low the acquisition run fails both mirror assertions (probes
       below). The locked runs pass bit-exact on the RTL of commit 3a0abb8 and are still to run on the
       gated netlists. The sign-off command's gating checks on the mirror gates at SS and FF will come
       from a gated top layout with the flag.

Each probe below is a copy of the RTL of commit cd09dfc with one change, run by the simulator with one
thread in the locked bench's run or in the four-state reset check. The unchanged RTL passes the
acquisition run and the four-state reset check.

==============================================  ================  ==============================================
Change                                          Run               Result
==============================================  ================  ==============================================
moving flag at the mirror gates tied low        acquisition       fails ``mirror_gate_open`` and
                                                                  ``mirror_equals_tap``, 22 bench errors
mirror strobes taken from the mirror gates'     acquisition       symbols and read-back pass bit-exact, and
enables, which open more often                                    ``strobes_agree`` fails, so only the
                                                                  assertion shows a strobe that is not exact
strobes without ring writes (step and reset     fullscale_tap     fails with 33 bench errors from the first
only), gates unchanged                                            symbol of the case, after its tap writes
slices' tap gates shut while the slice's core   core_reset,       both fail, with symbols of 0x7f after
reset is asserted                               fullscale_tap     power-up
the same                                        four-state reset  passes, so it does not see unknown slice
                                                check             taps
==============================================  ================  ==============================================

The reviewer of the release 1.1 plan found these sound: gating can only lower the slice's IR drop
(0.647% and 0.702% of its 0.8% in release 1.0), the SLVT and hold-buffer shares have room, invalid slots
give zero gradients so that gaps keep the gates shut, a ring reset alone touches no core register, and the
functional constraints hold ``test_mode`` at 0. The locked limits had no power goal when the plan was read,
and the goals now stand in them.

Ring stops at a core reset
--------------------------

Case 30 is a change to the ring stops made after release 1.1's first layouts. Like case 29 it has not been
reviewed by anyone who had no part in it, so its row gives the design's own failing case and checks.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 30
     - A host writes a pilot word at the top stop, and ``core_rst_n`` falls 1.3 ring cycles before the
       frame reaches the stop. The stop sees its core reset only through two ``ring_clk`` flops, so it
       still accepts and acknowledges the write, while its core side and the registers and pilot memory
       port behind it are already in reset. The write is never performed, and after the reset the word
       reads its old value although the host holds an ack. Every stop, at the top and in the slices,
       acknowledged such writes up to about 2.3 ring cycles after the fall.
     - high
     - The core side of each stop, and the registers and pilot memory ports behind it, enter reset 60 core
       cycles after the stop's own core reset, which covers the stop's synchronizer at the ring clock and
       the last write that it acknowledged. The data path keeps its entry, and both leave reset together.
       A stop whose write ack waits until the write is performed would refuse earlier, but the locked
       ring reset run needs the ack of a pilot write while pilot reads hold the write back, so the ack
       stays at once. A stop can therefore still acknowledge a write that reaches it up to about 3.4 ring
       cycles after ``core_rst_n`` falls, and it performs every such write.
     - The reset entry bench (``weq_reset_entry_tb``), which writes to each stop from one ring cycle before
       the fall to 4.5 after it. It fails on the stop of commit cba1137 with 29 errors, every one a pilot
       word whose acknowledged write was not performed, and passes on the mended RTL (Ring stop reset entry
       record).
