Reset and scan shift simulations
================================

Two simulations of the project's own cover what the sign-off command does not: that no output of the top
is unknown once its reset has ended, and that every scan chain of the placed levels shifts. Both run in
four states, and both were seen to fail on a bad input before they were trusted.

Four-state reset simulation
---------------------------

``make xcheck`` runs ``weq_xcheck_tb`` on the RTL of ``weq_top`` from power-up. The testbench README
(Four-state reset check) gives what it drives and checks. On the working tree of commit bd24ddc it passed
with the simulator's seeds 1 to 6, in about 5 s each::

    xcheck: 943 core cycles and 61 ring cycles checked, 707 symbol cycles with 10 frame starts, 8 ring frames out
    xcheck: PASS, no unknown output

Scan shift simulation
---------------------

``make scan-shift`` writes a netlist of each placed level (``8_detail_place``) with ``write_verilog`` and
hands it to ``scripts/scan_shift.py``. The script walks back from every ``scan_out`` bit through buffers,
inverters, SI to QN of each scan flop and, at the top, through the slice netlist, until it reaches a
``scan_in`` port. This gives each chain's length, its clock and its polarity, because every SDFH stage
inverts (it has QN only) and so does every inverter on the way. A chain fails here when it starts at
another chain's ``scan_in``, mixes clocks or shares a flop with another chain, or when a flop of the
level is on no chain.

The script then writes a testbench that puts the level in shift mode (``scan_en`` = 1, ``test_mode`` = 1,
both clocks at 5 ns, the ring clock 1.25 ns behind the core clock) and drives every other input unknown.
Each chain gets its own random pattern on its own clock for its length plus 128 shifts. Its
``scan_out`` must stay unknown until the chain is full and must then give back every bit of the
pattern, inverted where the polarity says so, after exactly the chain's length. The netlists run with the
kit's standard-cell models in place (RVT models for every threshold flavour, since the flavours share each
cell's function) and the project's register file and pilot memory models. The top runs with the slice
netlist as ``weq_slice`` in all four places.

The placed databases were those of the second placement (sha256 857760bb... for the slice and
fa08b94b... for the top). Both levels passed:

=========  ======  =========================================  ================  =======
Level      Chains  Flops per chain                            Scan outputs      Time
=========  ======  =========================================  ================  =======
weq_slice  9       8 core of 800 to 801, ring of 100          all upright       7 s
weq_top    52      36 slice chains as above, 15 core of 920   all upright       20 s
                   to 921, ring of 109
=========  ======  =========================================  ================  =======

Of the 39,949 flops of the top, every one is on a chain. Placement repair left 1 to 41 inverters on each
slice chain and up to 1 on each top chain, and the stitching's end inverter makes every chain upright.
The whole target took 30 s, writing the netlists included.

Release 1.1 gates the tap and setting registers, and the script now follows each flop's clock through the
clock gates. A gate passes the clock in shift only if its test enable comes from ``test_mode``, which the
run holds at 1. In the ``make signoff`` run of commit f2cc751 both gated placed levels passed:

=========  ======  =========================================  ===============================  =======
Level      Chains  Flops per chain                            Gated flops                      Time
=========  ======  =========================================  ===============================  =======
weq_slice  9       8 core of 800 to 801, ring of 100          1,200 behind 17 gates, on the 8  5 s
                                                              core chains
weq_top    53      36 slice chains as above, 16 core of 942   up to 347 per core chain         19 s
                   to 943, ring of 109
=========  ======  =========================================  ===============================  =======

The negative run of the same target ties the test enable of the slice's gate ``g_tap_group[0]`` low in a
copy of the netlist, and the three chains through that gate fail as they must::

    scan_shift weq_slice: chain 0: clock gate \g_tap_group[0].u_gate.u_cell is not opened by test_mode, its test enable SE is tied to 1'b0
    scan_shift weq_slice: ERROR: build/checks/scan_shift/negative/scan_shift_tb.sv:125: chain 1: FAIL, 801 flops, 0 bits matched, 129 mismatched, 0 known before the chain was full
    scan-shift-negative: PASS, the bad netlist fails

Seen failing on bad inputs
--------------------------

The reset simulation was run on a copy of the RTL outside the repository in which the reset of the slice's
symbol counter (SYM_COUNT) was removed. Both SYM_COUNT reads came back unknown::

    ERROR: tb/weq_xcheck_tb.sv:102: xcheck: ring_out_data is unknown with ring_out_valid = 1 at 393.217 ns
    ERROR: tb/weq_xcheck_tb.sv:102: xcheck: ring_out_data is unknown with ring_out_valid = 1 at 513.217 ns
    xcheck: FAIL, 2 unknown output values

The scan shift was run on a copy of the slice netlist in which the SI pin of
``u_backrotate.g_polarization[1].eq_sin[5]`` (flop 401 of chain 3) was moved to the QN net of
``taps[239]`` (flop 301 of chain 5)::

    scan_shift weq_slice: chain 3: scan_out[3] is fed from scan_in[5]
    scan_shift weq_slice: chain 3: 301 flops are on chain 5 as well, such as \window[117]$_DFF_P_
    scan_shift weq_slice: 400 of 6507 flops are on no chain, such as \taps[416]$_DFF_P_, ...
    scan_shift weq_slice: chain 3: after shift 702 scan_out is 0, expected 1
    scan_shift weq_slice: chain 3: FAIL, 702 flops, 112 bits matched, 116 mismatched, 0 known before the chain was full
    scan_shift weq_slice: FAIL

A fault that the netlist walk cannot see fails in the simulator alone. In a copy of the top netlist, the SE
pin of ``u_tap_accum.u_east.half_sum[48][8]`` (flop 201 of chain 40) was moved from the scan enable
tree to ``smp_valid``::

    scan_shift weq_top: chain 40: after shift 921 scan_out is x, expected 1
    scan_shift weq_top: chain 40: FAIL, 921 flops, 0 bits matched, 129 mismatched, 0 known before the chain was full
    scan_shift weq_top: FAIL

What is not checked
-------------------

* The scan shift runs on the placed netlists, before the clock tree. With zero delay, a flop behind more
  clock buffers than the one before it on its chain would take the new value and skip a stage, so a
  netlist with a clock tree needs the router's delays in the simulation, which this script does not read.
* Only shifting is checked. Capture in functional mode and the chains' timing at 200 MHz are left to the
  sign-off command's shift mode.
* The reset simulation runs the RTL only, where an ``if`` with an unknown condition is taken as false. A
  register that a missing reset leaves unknown can then show nothing at the ports. A copy of the RTL
  without the reset of the ring stops' ``response_pending`` showed no unknown output and failed only
  because the CTRL write was never acknowledged.
* The design's assertions are off in the reset simulation until both resets have ended.
  ``mirror_equals_tap`` fails in the first three core cycles after power-up, before the core reset reaches
  it, because the synchronized reset reads 1 for one cycle while the stretch logic is still unknown.
