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
       the routed layout. The routed slice stands at 62.7% in the main build of commit e659a51 (Last misses
       record).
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
     - Still open. The pilots can detect the exchange, but no detection or correction is built yet.
     - The Model convergence record's run with exchanged polarizations shows the case on the model, which
       the RTL matches bit for bit. Listed as an open point in the specification.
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
