Ring stop reset entry
=====================

A ring stop acknowledged writes that reached it in the first ring cycles of a core reset and never performed
them. The stop sees its core reset through two ``ring_clk`` flops (``u_core_up_sync``), and its accept term
``owned & ~busy & core_up`` acknowledges a write at once. Its core side and the registers and pilot memory
port behind ``core_done`` were reset directly by the same core reset, so for one to two ring cycles the stop
acknowledged writes that nothing behind it could perform. At the next ring edge ``request & ~core_up``
dropped the request. All five stops share the module, so all five had the fault.

The reset entry bench
---------------------

``tests/weq_reset_entry_tb.sv`` runs the top's RTL with the rated clocks. For each stop it writes an old
value, then sends a new write timed so that the frame is in the stop's ring register at one of 63 offsets
from one ring cycle before the fall of ``core_rst_n`` to 4.5 ring cycles after it (1 ns steps, 50 ps on
either side of the fall and of one ring cycle after it, and four random offsets), with short and long
pulses. Every write must get one answer. A write that reaches its stop 4 ring cycles or more after the fall
must be refused, an acknowledged pilot word must read back its new value after the reset, and a refused one
its old value. The run takes about 16 s in the simulator with 4 threads.

On the stop of commit cba1137 the bench fails with 29 errors, each one a pilot word whose write was
acknowledged and not performed::

    BENCH FAIL reset_entry: pilot word 0x192 reads 0xf28d842e after its write of 0x3416f80f was acknowledged (ring cycle 602)
    stop top: 40 acked (15 of them 1 ring cycle or more after the fall), latest at +2.210; 23 refused, earliest at +2.310; 0 refused writes performed
    BENCH FAIL reset_entry: 29 errors

A copy of the mended stop below with a delay of 6 core cycles instead of 60 fails it as well (21 errors,
the first ``pilot word 0x06b reads 0x8f51e8d8 after its write of 0x047965e2 was acknowledged``), so the
checks are seen to fail on a bad input.

Two mends
---------

The first mend kept the core reset as it was and made the stop post a write's ack in a later idle slot,
once the core had performed the write, as it does for a read. A write reaching its stop after the core
entered reset was then refused, and the stop refused from about 0.3 ring cycles after the fall. The locked
bench's ``ring_reset`` run failed on it at both levels::

    fail run/test=ring_reset: %Error: weq_ring_monitor.sv:109: Assertion failed in weq_tb.monitor.unnamedblk6:
    request not answered within 100 ring cycles: write hop 0 addr 0x0f0 data 0xc3c35a5a

That run holds a pilot write back with pilot reads in every core cycle and expects its ack while the write
waits, so the ack must leave at once. The mend was dropped.

The mend that stays delays the reset of the logic behind each stop. ``weq_ring_stop`` counts 60 core cycles
from its own core reset and only then drives ``core_logic_rst_n`` low, which resets its core side, the
slice's or the top's register block and, at the top, both pilot memory ports. The ring side sees the reset
at most 3 ring cycles (44 core cycles) after it arrives, and the last write that it accepted is performed
within about 10 more core cycles. The delayed reset rises with the stop's own core reset, so each exit is
unchanged, and the stretch of at least 64 core cycles keeps it low for a few cycles even after the shortest
pulse. The data path keeps its entry, so ``sym_valid`` still falls within 8 core cycles.

On the mended RTL both levels' locked benches pass (16 of 16 runs at the top, 15 of 15 at the slice,
``signoff run --only bench``), and so does the reset entry bench::

    stop top: 40 acked (15 of them 1 ring cycle or more after the fall), latest at +2.210; 23 refused, earliest at +2.310; 0 refused writes performed
    stop u_slice1: 39 acked (15 of them 1 ring cycle or more after the fall), latest at +2.310; 24 refused, earliest at +2.410
    stop u_slice3: 41 acked (17 of them 1 ring cycle or more after the fall), latest at +2.310; 22 refused, earliest at +2.410
    stop u_slice2: 38 acked (14 of them 1 ring cycle or more after the fall), latest at +2.210; 25 refused, earliest at +2.310
    stop u_slice0: 40 acked (15 of them 1 ring cycle or more after the fall), latest at +2.210; 23 refused, earliest at +2.310
    BENCH PASS

What is not met
---------------

The goal was that no write reaching its stop one ring cycle or more after ``core_rst_n`` falls is
acknowledged. The mended design still acknowledges such writes, up to 2.3 ring cycles after the fall in
simulation and up to about 3.4 ring cycles with a synchronizer that misses its first edge, and performs
every one of them. A stop that acknowledges at once decides at a ring edge on the reset as its first
synchronizer flop sampled it two ring edges earlier, and the reset reaches the stop about 0.3 ring cycles
after the pin falls, so no stop with a two-flop synchronizer can refuse a write that reaches it less than
about 2.3 ring cycles after the fall. Refusing earlier needs the deferred ack, which the locked ring reset
run rules out. The bench prints how many such writes each stop acknowledged and does not fail on them.
