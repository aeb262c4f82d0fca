Runs
====

Each row is one run of the flow or of the sign-off command at full size, with ``TAPS`` = 9. Timing is at
SS with 5% derates and 20 ps setup uncertainty. Placed timing has ideal clocks and placement parasitics,
and rests on typical-only memory views and, at the top, on the placed slice's abstract, so it is an
estimate. A dash means that the run did not reach the stage that gives the figure. The records beside this
file give the paths, causes and fixes.

=================  =========  ================  ========  ======  =========  ========  ======  ==========
Run                Level      Stage reached     WNS (ps)  TNS     Hold (ps)  Overflow  DRC     Area (um2)
=================  =========  ================  ========  ======  =========  ========  ======  ==========
first synthesis    weq_slice  synthesis         -         -       -          -         -       6,254
first synthesis    weq_top    synthesis         -         -       -          -         -       10,710
placement, first   weq_slice  detail placement  +25.8     0       -          -         -       7,545
placement, first   weq_top    detail placement  +25.4     0       -          -         -       14,109
density 0.60       weq_slice  detail placement  +35.2     0       -          -         -       7,656
new outline        weq_slice  detail placement  +25.5     0       -          -         -       7,670
placement, second  weq_slice  detail placement  +27.6     0       -          -         -       7,552
placement, second  weq_top    detail placement  +21.5     0       -          -         -       13,975
first CI run       weq_top    detail placement  -2.7      -6.0    -          -         -       14,011
placement, third   weq_top    detail placement  +30.7     0       -          -         -       13,992
slice to GDS       weq_slice  GDS               +18.0     0       +12.6 FF   0         0       7,962
top, first route   weq_top    detailed routing  -47.6     -4,302  +10.0 FF   0         19,176  -
top to GDS         weq_top    GDS               -12.7     -433    +13.0 FF   0         12      14,089
top, no branch     weq_top    GDS               +2.2      0       +12.8 FF   0         12      14,009
slice, new grid    weq_slice  GDS               +17.8     0       +12.2 FF   0         0       8,094
top, main build    weq_top    GDS               +2.2      0       +12.8 FF   0         12      14,008
top, north rows    weq_top    GDS               +1.0      0       +11.6 FF   0         12      14,143
stripe buffers     weq_slice  GDS               +13.8     0       +4.1 FF    0         0       7,981
edge keep-out      weq_top    GDS               +5.7      0       +10.1 FF   0         0       14,105
M2 rails           weq_top    GDS               +5.4      0       +12.2 FF   0         0       14,180
main build         weq_slice  GDS               +16.5     0       +4.2 FF    0         0       7,922
slice sign-off 3   weq_slice  sign-off          +20.7     0       +12.4 FF   -         0       7,928
ungrown abstract   weq_top    GDS               +5.3      0       +13.0 FF   0         0       14,033
top sign-off 2     weq_top    sign-off          +2.0      0       +13.0 FF   -         3,936   14,103
denser mesh        weq_top    GDS               +5.4      0       +12.7 FF   0         2       14,114
slice sign-off 4   weq_slice  sign-off          +20.7     0       +12.4 FF   -         0       7,928
top sign-off 3     weq_top    sign-off          +5.0      0       +12.7 FF   -         0       14,063
ECO trial          weq_slice  ECO, sign-off     +20.7     0       +7.4 FF    -         0       7,928
ECO trial          weq_top    ECO, sign-off     +5.0      0       +7.7 FF    -         2       14,063
release 3          weq_slice  sign-off          +30.7     0       +12.0 FF   -         0       7,903
release 3          weq_top    GDS               +10.0     0       +12.7 FF   0         0       16,136
channel rows       weq_top    GDS               +10.9     0       +10.1 FF   0         0       15,609
release 4          weq_slice  sign-off          +30.7     0       +12.0 FF   -         0       7,903
release 4          weq_top    sign-off          +17.4     0       +10.0 FF   -         0       15,509
release 4 ECO      weq_slice  sign-off          +30.7     0       +7.0 FF    -         0       7,903
release 4 ECO      weq_top    sign-off          +17.4     0       +5.0 FF    -         0       15,509
port buffers       weq_top    sign-off          +17.4     0       +10.0 FF   -         0       15,509
release 1.0        weq_slice  sign-off          +30.7     0       +12.0 FF   -         0       7,903
release 1.0        weq_top    sign-off          +17.4     0       +10.0 FF   -         0       15,509
release 1.0 ECO    weq_slice  sign-off          +30.7     0       +7.0 FF    -         0       7,903
release 1.0 ECO    weq_top    sign-off          +17.4     0       +5.0 FF    -         0       15,509
1.0 repeat         weq_slice  sign-off          +30.7     0       +12.0 FF   -         0       7,903
1.0 repeat         weq_top    sign-off          +17.4     0       +10.0 FF   -         0       15,509
1.0 repeat ECO     weq_slice  sign-off          +30.7     0       +7.0 FF    -         0       7,903
1.0 repeat ECO     weq_top    sign-off          +17.4     0       +5.0 FF    -         0       15,509
gated top          weq_top    end of flow       -13.4     -864
wide clock nets    weq_top    end of flow       +6.0      0       +8.5 FF
main build 426e88  weq_slice  GDS               +11.9     0       +7.0 FF    -         0
no kept repairs    weq_slice  GDS               +14.0     0       +7.1 FF    -         0
300-row spine      weq_top    GDS               -31.3     -5,696  +8.7 FF    -         0
RVT swap           weq_top    GDS               +1.2      0       +5.0 FF    -         0
density 0.64       weq_top    GDS               +4.4      0       +7.4 FF    -         0
1.1 record run     weq_slice  sign-off          +8.1      0       +4.5 FF    -         0       7,867
1.1 record run     weq_top    sign-off          +3.9      0       +7.2 FF    -         0       15,934
ring stop, first   weq_top    global routing    -239.0    -76,447 +6.5 FF    0         -
output buffers     weq_slice  GDS               +6.6      0       +6.0 FF    -         0
output buffers     weq_top    ECO step          -13.3     -       +5.4 FF    -         0
bus registers      weq_top    detailed routing  -36.5     -       +5.1 FF    -         -
sample registers   weq_top    ECO step          -41.0     -       +5.8 FF    -         0
LVT outputs        weq_slice  GDS               +6.6      0       +6.0 FF    -         0
LVT outputs        weq_top    GDS               -1.3      -       +5.2 FF    -         0
RVT from 25 ps     weq_top    GDS               -42.5     -       +5.9 FF    -         0
clock driver       weq_top    GDS               +1.6      0       +5.2 FF    -         0
=================  =========  ================  ========  ======  =========  ========  ======  ==========

DRC is the router's own count at the last step reached, and in a sign-off row the markers of sign-off's
router check (the ECO trial rows give the router's own count, because their partial runs left routing
out, and their timing is the ECO's, with 10 ps of hold uncertainty). The sign-off rows' DRC decks found no
error beyond a stock block's. Area is that of the level's standard cells and taps, without memories or
slices. The top's synthesized area leaves out the slices, which it reads as black boxes. Release 4 is the
release run of commit 7c847a2, release 1.0 that of commit 67366b9, and 1.0 repeat the same run made
again in a fresh clone of commit aa22f96, whose build inputs are those of 67366b9. The last two rows are
release 1.1's gated top before and after the clock wire rule of commit 426e882, and a blank cell there is a
figure that the commit does not give. Their hold is at the production rules' 10 ps of uncertainty. The
rows from main build 426e88 on are the builds and the ``make signoff`` run of the Closure of release 1.1
and Sign-off of release 1.1 records (commits 426e882, c3094e1, 453a988 and f2cc751).
The rows from ring stop, first on are the layouts of the ring stop change (Layout of the ring stop change
record): the RTL of commit 9cad88d, the output port buffers of efd3e7e, and the ECO step of 6a6060a. Their
timing is the flow's own, and TNS is left blank where the log gives none.

=============================  ====================================================================
Record                         What it decided
=============================  ====================================================================
``model_convergence.rst``      the model acquires from the reset spikes through CMA, MMA and DD
``placement.rst``              ``TAPS`` stays at 9, the slice outline grows to 163.62 x 81.81 um,
                               and repair buffers are spread before legalization
``floorplan_check.rst``        the floorplan and scan targets, first failing and then met
``early_signoff.rst``          the port budgets that the slice's and the top's sign-off read
``logic_checks.rst``           the crossings that both levels list, and the top's scan input budget
``slice_route.rst``            the slice's clock tree, routing, repair margins, port buffers and grid
``slice_signoff.rst``          the slice's whole sign-off runs, their misses and fixes, and its pass
``top_signoff.rst``            the top's timing, electrical and clock checks, the north rows, and
                               its whole runs with the denser M8/M9 mesh and the open IR drop
``reset_and_scan_shift.rst``   no output is unknown after reset, and every chain of both placed
                               levels shifts
``top_route.rst``              the top's tree balanced on the slices' views, the symbol registers'
                               branch, the slice abstract and pins, and the GDS of mirrored slices
``last_misses.rst``            the ECO stage, the M4 keep-out at the slices' pin edges, the slice's
                               clock buffers on stripes, M2 rails in the top's spine, the slice
                               abstract's ungrown edge shapes, and the figures of the main build
``eco_trial.rst``              the ECO revision's scripts on a copy of an earlier base build, which
                               pad only the hold ends under the margin, so that the slice's port
                               paths keep the top's setup
``closure.rst``                the slice at 66%, its IR drop, the top's bumps and IR drop, the
                               slices' clock branch, the spine height, the RTL changes, the spine
                               rows, long clock wires and north channel rows, the release run and
                               its repeat
``eco.rst``                    the ECO revision in the release run: nothing fails its rules, no
                               change, and its sign-off
``power.rst``                  release 1.0's power by group, unit and register group, a clock pin's
                               1.9 uW, what gating the taps is worth against the power goals, and
                               the memory power that the checks count
``strobe_budget.rst``          the slice's strobe input budget, 340 ps at most and 20 ps at least,
                               from the strobe paths of the first gated slice layout
``mutants_release11.rst``      the mutant and coverage runs of the first gated RTL, and the extra
                               strobe benches that catch the slice's new survivor
``gating_layout.rst``          the gated design's layout settings: gated registers timed with the
                               rest in synthesis, 150 ps in synthesis and placement, and the mirror
                               gates on the registered moving flag
``top_clock_tree.rst``         the gated top's clock buffers in their rows' orientation, repeaters off
                               the slices, and clock nets over 60 um at double width and spacing
``release11_closure.rst``      the top's 300-row spine, the slice's placement without kept repairs
                               at 0.64 density, the router violation cleared with its neighbours, the
                               memory clock kept off gated leaves, and the RVT flops
``release11_signoff.rst``      the record run of release 1.1: both levels fail sign-off on slew, the
                               top on its power goal, and the gate-level runs on an assertion
``ring_stop_reset_entry.rst``  ring stops that acknowledged writes in the first ring cycles of a core
                               reset, the reset entry bench, the mend that the locked ring reset run
                               refused, and the delayed reset of the logic behind each stop
``ring_stop_layout.rst``       the layouts of the ring stop change: a slice timing view bent by a
                               shared scan output buffer, the slice's output registers kept in LVT
                               for the top, the clock driver upsized by the ECO step, and the slice's
                               power against its goal
=============================  ====================================================================

``signoff.csv`` holds the main figures of the last whole sign-off run of each level, written by
``signoff run signoff/LEVEL.toml --record``. A later whole run fails its record check when a figure moves by
more than 2% from it.
