Mutants and coverage of the gated RTL
=====================================

Release 1.1 puts 16 clock gates on the slice's tap registers, driven straight from ``tap_strobe``, and gates
the top's tap and mirror registers and the setting registers of both levels. We ran the sign-off command's
function checks at both levels on this first gated RTL, before any gated layout, to see which mutants the
locked bench misses now. Each level ran alone at four jobs, with its own output folder:

::

    signoff run signoff/weq_slice.toml --only design,bench,coverage,mutants --out build/so_slice -j 4
    signoff run signoff/weq_top.toml --only design,bench,coverage,mutants --out build/so_top -j 4

The first pair ran on commit 7fb881e, with the locked bench alone. The second pair ran with the same
commands, into so_slice2 and so_top2, on the sources of commit 73a6990, which adds the two extra benches
below, and gave the "after" column. Both pairs drew the default mutants. Every check of both pairs
passed, and each run ended ``SIGNOFF PARTIAL``, because ``--only`` leaves the other checks out.

What survived
-------------

The slice had one new survivor::

    note: survivor 13 (all): rtl/common/weq_clock_gate.sv:9: g_tap_group[0].u_gate.test_enable stuck at 1
          at pin SE of g_tap_group[13].u_gate.u_cell

With its test enable stuck at 1, the gate of group 13 (output YQ, input stream XQ) is always open, so its
tap registers take ``tap_h`` in every cycle. The locked bench runs the slice inside the top, and the top
changes a group's taps only in a cycle that also sets that group's strobe, so the extra loads always take
the value that the registers already hold. The slice's proof can't set the mutant aside, since ``tap_h``
and ``tap_strobe`` are free inputs at the slice's ports. The interface (Slice ports) says that a group
holds its taps while its strobe is 0, so a bench at the slice's own ports can show the mutant.

The top had no new survivor. Its survivors are the four of release 1.0, two of them under new numbers
(23 is now 24, and 98 is now 99). None of the top's gate, strobe, mirror or setting mutants in the draw
survived, so the locked bench caught all of them.

The new benches
---------------

``weq_slice_strobe_tb`` (``tests/weq_slice_strobe_tb.sv``, run ``strobes``) drives the slice alone, with
adaptation off and a phase of 0. It loads random taps into every group, then puts new random taps on
``tap_h`` in every cycle with no strobe for 40 cycles, then opens each group's strobe alone for one cycle,
and ends with 40 cycles of random strobes. A reference of the FIR and the derotation on the bench's own tap
copy checks every symbol, and ``grad_pg`` must stay 0. Most tap sets are scaled down by 2 to 8 so that
fewer outputs saturate. The run checks 164 slots in about 220 core cycles. It caught mutant 13 in the
mutant check::

    13,all,caught,weq_slice_strobe_tb.test=strobes,rtl/common/weq_clock_gate.sv:9: ...
    BENCH FAIL strobes: slot 4: z is 85e68181, expected 81e68181 (core cycle 52)

``weq_gating_tb`` (``tests/weq_gating_tb.sv``, runs ``tap_groups`` and ``core_reset``) drives the top
through its ports, with adaptation, carrier recovery and exchange detection off, and checks every symbol
against a reference of the slices' FIRs on its own taps. ``tap_groups`` writes one tap of each of the 16
groups in random order, then every tap of one group, through the ring with the pipeline idle, so each
write must open the group's strobe at the owning half and at the mirroring half. ``core_reset`` writes
taps and settings away from their reset values, resets the core alone in mid-traffic, and checks that the
first 19 windows after the reset use the reset spikes and that R2_CMA, CRGAIN and CTRL read their reset
values. It caught no mutant of this draw, which the locked bench had already caught. It stays as a direct
check of the write and reset paths through the gates, which the draw covers only by chance.

Both benches were seen to fail on bad inputs. The slice bench failed on mutant 13 in the mutant check
itself, and on a copy of the RTL outside the repository with gate 13's test enable tied high, with three
simulator seeds. The top bench ran on two more such copies, built by Verilator with a latch model of the
kit's clock gate:

=============================================  ============  ==============================================
Copy of the RTL                                Run           Result
=============================================  ============  ==============================================
none                                           both          pass, 311 and 90 symbols checked
strobes masked in every tap write cycle        tap_groups    fails from symbol 23, after the first write
strobes masked in every tap write cycle        core_reset    fails on the symbols after the tap writes
top setting gate without reset in its enable   tap_groups    passes
top setting gate without reset in its enable   core_reset    fails, CRGAIN reads 0x00000503 and CTRL
                                                             0x00000000 after the core reset
=============================================  ============  ==============================================

Figures
-------

==========================  ==================  ==================  ==================  ==================
Figure                      Slice before        Slice after         Top before          Top after
==========================  ==================  ==================  ==================  ==================
Mutants caught (all)        28 of 30 (93.3%)    29 of 30 (96.7%)    28 of 30 (93.3%)    28 of 30 (93.3%)
Mutants caught (control)    20 of 20 (100%)     20 of 20 (100%)     18 of 20 (90%)      18 of 20 (90%)
Survivors                   2, 13               2                   9, 24, 91, 99       9, 24, 91, 99
Lines covered               316 of 316 (100%)   316 of 316 (100%)   1,233 of 1,233      1,233 of 1,233
Branches covered            107 of 108 (99.1%)  107 of 108 (99.1%)  792 of 794 (99.7%)  792 of 794 (99.7%)
Mutant check time           429 s               355 s               1,015 s             1,017 s
==========================  ==================  ==================  ==================  ==================

The bars are 85% of the 30 mutants and 70% of the 20 control mutants, and 90% of lines and branches. The
two branches that no run reaches are the arms of the setting registers' write condition that neither
resets nor writes (``rtl/slice/weq_slice_regs.sv:54`` and ``rtl/top/weq_top_regs.sv:160``). Those
registers are clocked through their gate, which opens only for a reset or a write while ``test_mode`` is
0, so in function the arm can't be taken. The extra benches add no line or branch to the locked bench's.

Note that extra benches don't count at a release. There the slice's check counts the locked bench alone,
as the second run's note says (``all: 93.3% by the design's own bench alone``), so mutant 13 will show as
a survivor in the release run again, above the 85% bar.

Pending rows
------------

The survivors that no port can show stay in ``signoff/pending``, re-keyed by file, line and change:

=======================  ================================================  ====================================
Row                      Change                                            Still holds because
=======================  ================================================  ====================================
mutant-weq_top-9         ``weq_exchange_detect.sv:139``, bit 15 of         file and derotation unchanged since
                         ``abs_re`` stuck at 0                             release 1.0
mutant-weq_top-24 (23)   ``weq_pilot_ram.sv:54``, ``access_taken`` of      file unchanged
                         ``u_pilot_y`` inverted
mutant-weq_top-91        ``weq_ring_stop.sv:180``, ``~held_we`` stuck at   file unchanged
                         1 in ``u_slice3``
mutant-weq_top-99 (98)   ``weq_slice_regs.sv:27`` (was 26),                the setting gate opens on the same
                         ``~request_seen`` inverted in ``u_slice3``        start, so the second write loads
                                                                           the same value
mutant-weq_slice-2       ``weq_booth_encoder.sv:25``, ``middle`` stuck at  file unchanged
                         0 in digit 1 of tap (1,3,0)
=======================  ================================================  ====================================

Rows 24 and 99 cite the core-side access check. We ran ``make access-check`` with the ``ring_access`` run
alone on two copies of the gated RTL outside the repository, each with one of the mutants set on its one
instance by a parameter. Both failed as the rows say::

    ERROR: tb/weq_access_check.sv:38: weq_tb.dut.u_carrier.u_pilot_y.u_access_check: one request performed 2 times
    ERROR: tb/weq_access_check.sv:38: weq_tb.dut.u_slice3.u_regs.u_access_check: one request performed 2 times

The unchanged RTL passed the same run.

Not run
-------

Only the default draw was run, with no other ``--seed``. Gate-level simulation, which doesn't use the
extra benches, and every check that needs a layout were left out, since no gated layout of this RTL is
signed yet. ``make access-check`` ran ``ring_access`` alone, not its other eleven runs, and the four-state
reset check was not run again. The extra benches were not run on netlists.
