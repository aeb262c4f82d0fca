Watrous-EQ interface
====================

This document gives what is seen at the ports and registers of ``weq_top`` and ``weq_slice``: the ports,
the register ring, both register maps, and the outcome wherever two requests meet on one address or
resource. The data path and its timing are given in the Watrous-EQ specification. Figures are for
``TAPS`` = 9 unless ``TAPS`` is named.

Top ports
---------

The sample and symbol buses have no back-pressure. Every input is registered at the edge of the top.

==================  =====  ==========  =========  =================================================================
Port                Dir    Width       Clock      Use
==================  =====  ==========  =========  =================================================================
core_clk            in     1                      core clock, 677.9 ps (1.475 GHz)
ring_clk            in     1                      ring clock, 10 ns, asynchronous to core_clk
core_rst_n          in     1           async      core reset, active low, asserted asynchronously, released through
                                                  a synchronizer
ring_rst_n          in     1           async      ring reset, likewise
smp_valid           in     1           core_clk   the input cycle holds samples
smp_sof             in     1           core_clk   first input cycle of a frame, read only when smp_valid = 1
smp_xi, smp_xq,     in     48 each     core_clk   eight 6-bit samples per stream, sample s at [s*6 +: 6], oldest
smp_yi, smp_yq                                    in the low bits
sym_valid           out    1           core_clk   the output cycle holds four symbols
sym_sof             out    1           core_clk   symbol 0 of a frame sits in slice 0 of this cycle; 0 while
                                                  sym_valid = 0
sym_xi, sym_xq,     out    32 each     core_clk   soft symbol z of slice k at [k*8 +: 8], slice k carrying
sym_yi, sym_yq                                    symbol 4n + k; held while sym_valid = 0, except within 8
                                                  core cycles of core_rst_n falling; the X and Y lanes
                                                  exchanged while STATUS bit 1 is set
ring_in_valid       in     1           ring_clk   a ring frame arrives
ring_in_data        in     48          ring_clk   ring frame
ring_out_valid      out    1           ring_clk   a ring frame leaves
ring_out_data       out    48          ring_clk   ring frame
scan_en             in     1                      scan shift enable
test_mode           in     1                      test mode, drives the clock gates' test enable
scan_in             in     53                     scan chain inputs: slice k on 9k to 9k+8, top core chains on 36 to 51,
                                                   top ring chain on 52
scan_out            out    53                     scan chain outputs, same order, tied to 0 in the RTL until stitching
==================  =====  ==========  =========  =================================================================

Input and output delays are 270 ps on the sample bus, 340 ps on the symbol bus and 4 ns on the ring ports.
In shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at 5 ns.

The symbols of aligned input cycle n leave a fixed number of cycles after the input cycle that completes
their window, which is the next valid input cycle, whatever the gaps. The number is set by the
implementation, so a testbench measures it once and holds every symbol to it.

Slice ports
-----------

Every slice input and output is registered inside the slice, at the pin, except ``tap_strobe``, which drives
the enables of the tap registers' clock gates directly. "Slot c" is the window slot that is in the slice's
window register in cycle c. Both resets are synchronous, registered at the top.

==================  =====  ===============  =========  =============================================================
Port                Dir    Width            Clock      Use
==================  =====  ===============  =========  =============================================================
core_clk            in     1                           core clock
ring_clk            in     1                           ring clock
core_rst_n          in     1                core_clk   synchronized and stretched core reset, active low
ring_rst_n          in     1                ring_clk   synchronized ring reset, active low
win_valid           in     1                core_clk   slot c valid, during cycle c - 1
win_xi, win_xq,     in     TAPS*6 each      core_clk   window of slot c during cycle c - 1, tap t at [t*6 +: 6]
win_yi, win_yq
tap_h               in     16*TAPS*8        core_clk   taps, tap b = (i*4 + j)*TAPS + t at [b*8 +: 8]
tap_strobe          in     16               core_clk   group strobes, bit g = i*4 + j for the taps of output i and
                                                       input stream j (b = g*TAPS to g*TAPS + TAPS - 1). At 1
                                                       during cycle c the group's tap registers take tap_h at
                                                       the end of c, at 0 they hold. Not registered at the pin.
cs_x_cos, cs_x_sin  in     9 each           core_clk   X cosine and sine for the slice's symbol of slot c, during
                                                       cycle c + 3
cs_y_cos, cs_y_sin  in     9 each           core_clk   Y cosine and sine, likewise
cs_mode             in     2                core_clk   error mode of slot c, during cycle c + 3
cs_adapt            in     1                core_clk   adapt enable of slot c, during cycle c + 3
grad_pg             out    16*TAPS*8        core_clk   partial gradients of slot c during cycle c + 15, indexed as
                                                       tap_h
z_valid             out    1                core_clk   slot c valid, during cycle c + 6
z_xi, z_xq,         out    8 each           core_clk   soft symbol of slot c during cycle c + 6
z_yi, z_yq
ring_in_valid       in     1                ring_clk   ring frame in, at the west short edge
ring_in_data        in     48               ring_clk
ring_out_valid      out    1                ring_clk   ring frame out
ring_out_data       out    48               ring_clk
scan_en             in     1                           scan shift enable
test_mode           in     1                           test mode, opens every clock gate
scan_in             in     9                           8 core chains and 1 ring chain
scan_out            out    9
==================  =====  ===============  =========  =============================================================

``tap_strobe`` has an input delay of at most 340 ps and at least 20 ps after the mean clock arrival at the
slice's registers, in both modes. The top keeps the minimum with padding on its own side, and the
Watrous-EQ specification (Clock gating) derives both figures. The top changes a group's taps on ``tap_h``
only at a clock edge that also sets that group's strobe, so a tap register that holds never misses a new
value. The slice's tap registers have no reset. The top sets every strobe to 1 at each clock edge of its
core reset, so the strobes stay at 1 through the reset and the first cycle after it, and the tap registers
take the reset taps. With ``test_mode`` at 1 every gate is open whatever the strobes hold.

========  ========  ================  ========
Instance  Slice k   Place             Ring hop
========  ========  ================  ========
u_slice0  0         north-west, R0    4
u_slice1  1         north-east, R0    1
u_slice2  2         south-west, MX    3
u_slice3  3         south-east, MX    2
========  ========  ================  ========

Register ring
-------------

The ring runs ``ring_in``, top stop, ``u_slice1``, ``u_slice3``, ``u_slice2``, ``u_slice0``, ``ring_out``, with
one register stage per stop. A slot is idle when its valid bit is 0 or its command is 0.

=======  ========  ======================================================
Bits     Field     Meaning
=======  ========  ======================================================
[47:46]  cmd       0 idle, 1 write, 2 read, 3 response
[45]     refused   set in a response to a refused request
[44:42]  hop       stops still to pass (requests) or passed (responses)
[41:32]  address   register address within the stop
[31:0]   data      write data, read data or the written data in an ack
=======  ========  ======================================================

Each stop acts on the frame that arrives at it as follows.

===============================  ===========================================================================
Arriving frame                   Action of the stop
===============================  ===========================================================================
write or read, hop != 0          passed on with hop - 1
write, hop = 0, accepted         passed on as the write ack: cmd = response, refused = 0, hop = 0, address
                                 and data as written; the core performs the write afterwards
read, hop = 0, accepted          slot freed (passed on as idle, valid 0); the response is posted later
write or read, hop = 0, refused  passed on as cmd = response, refused = 1, hop = 0, address and data as
                                 received
response                         passed on with hop + 1, saturating at 7
idle slot                        a stop with a read response waiting inserts it here (cmd = response,
                                 refused = 0, hop = 0, the read's address, the data read), else passes the
                                 slot on
===============================  ===========================================================================

A stop refuses a request while a transfer of its own is outstanding, or while its core domain is in reset.
At ``ring_out`` the hop of a response counts the stops passed after the one that made it: 4 for the top,
3 for ``u_slice1``, 2 for ``u_slice3``, 1 for ``u_slice2`` and 0 for ``u_slice0``. A request with hop 5 to 7
passes every stop and leaves with its hop reduced by 5, unanswered.

A stop holds at most one core transfer. An accepted request starts a four-phase request and acknowledge
handshake into the core domain, the core performs the access and acknowledges, and for a read it returns
the data. The idle state of the handshake is the reset state of both sides, and each side sees the other's
reset through a synchronizer. The write ack leaves when the write is accepted, before the core performs it.
A read is outstanding until its response has left the stop, and a read response waits for an idle slot, so
a ring with no idle slots delays it. A stop accepts again within 8 ring cycles of accepting a write or of
its read response leaving, unless a pilot access is held.

The host repeats a refused request. Since a stop refuses while its transfer is outstanding, a read that is
accepted after a write to the same stop returns the written value.

Top register map (hop 0)
------------------------

=================  ==========  ======  ===========  =======================================================
Address            Name        Access  Reset        Fields
=================  ==========  ======  ===========  =======================================================
0x000 to 0x0FF     PILOT_X     rw      kept         X pilot memory word, four pilots of {Q[3:0], I[3:0]};
                                                    the X sequence must differ from the Y sequence
0x100 to 0x1FF     PILOT_Y     rw      kept         Y pilot memory word, likewise
0x200 + b          TAP         rw      spike        write: data[7:0] = tap b, sets A = tap << 19;
                                                    read: {4'b0, A[26:7], tap[7:0]}
0x300              CTRL        rw      0x304        [1:0] mode (0 CMA, 1 RDE, 2 MMA, 3 DD), [2] adapt enable,
                                                    [7:4] MU, signed step exponent from -4 (largest step) to
                                                    7, a write of -8 to -5 is clamped to -4,
                                                    [8] CR enable, [9] exchange detection enable
0x301              PILOT       rw      32           [6:0] pilot period P; a field value outside 8 to 64 is
                                                    clamped to that range; takes effect at the next frame
                                                    start
0x302              CRGAIN      rw      0x0A01       [3:0] KP, [11:8] KI, the shifts of pe << 16 for the
                                                    correction and the frequency step; takes effect at the
                                                    next pilot's loop update, in mid-frame
0x303              STATUS      ro      0            [31:16] pilots seen mod 2^16, [1] polarizations exchanged,
                                                    [0] frame seen
0x304              FREQ_X      ro      0            F of the X lane's loop, sign-extended to 32 bits
0x305              FREQ_Y      ro      0            F of the Y lane's loop, sign-extended to 32 bits
other              none        none                 write ignored (acked), read returns 0
=================  ==========  ======  ===========  =======================================================

"kept" means that a core reset leaves the pilot memories unchanged. Their contents after power-up are
undefined, so every pilot that a frame uses must be written before traffic with frames. The X and Y sequences
must differ within the bound that the Watrous-EQ specification gives (Exchanged polarizations, Pilot
sequences) over any 16 consecutive pilots, and a frame must hold at least two pilots, or the exchange detector
cannot tell the lanes apart. "spike" means 64 for the four main taps h(i,i,``MAIN``) and 0 for every other
tap. Tap addresses at b = 16 x ``TAPS`` and above (0x290 to 0x2FF at ``TAPS`` = 9) are ignored on write and
read 0. Bits outside the listed fields read 0. CTRL's MU is two's complement in four bits, so for example a
write of 0xFFFFFFFF reads back 0x3F7 (MU -1), and 0x3B4 (MU -5) reads back 0x3C4 (MU -4).

STATUS counts each pilot position (at most one per window slot, for both polarizations together) after the
first frame start, whether or not CR enable is set. Frame seen is set by the first valid window slot that
carries sof after a core reset.

STATUS bit 1 is the exchange state that the carrier recovery's exchange detector keeps (Watrous-EQ
specification, Exchanged polarizations). It is 0 after a core reset, and the detector toggles it when the
pilots show the X and Y lanes of the equalizer exchanged. While it is 1, the symbol bus exchanges the lanes,
so ``sym_x*`` still carries the sent X, but the taps, accumulators and FREQ registers are read as the
equalizer holds them: the taps of outputs 0 and 1 and FREQ_X belong to the lane that carries the sent Y.
With CTRL bit 9 at 0 (or CR enable at 0) the detector stops and the bit keeps its value, so a host can freeze
the decision once the link is up. A core reset clears the bit, and once both CTRL bits are set again the
detector starts new windows and can toggle it. The bit is never written by the host. On lanes without a
signal the detector toggles it at random, so the host keeps detection off while the signal is absent, as the
Watrous-EQ specification describes (Exchanged polarizations).

Slice register map (hop 1 to 4)
-------------------------------

=======  ==========  ======  ========  ============================================================
Address  Name        Access  Reset     Fields
=======  ==========  ======  ========  ============================================================
0x000    R2_CMA      rw      3015      [15:0] CMA radius, unsigned
0x001    R_MMA       rw      2053      [15:0] MMA radius, unsigned
0x002    ERR_SHIFT   rw      0x0ABB    [3:0] CMA, [7:4] RDE, [11:8] MMA, [15:12] DD error shift
0x003    SYM_COUNT   ro      0         [31:0] valid symbols seen by this slice since core reset,
                                       wrapping at 2^32
other    none        none              write ignored (acked), read returns 0
=======  ==========  ======  ========  ============================================================

All these registers live in the core domain and return to their reset values on a core reset alone. A ring
reset alone leaves them unchanged.

Configuration writes take effect on the first window slot that reaches the unit after the core performs the
write. Which slot that is relative to live traffic is not specified, so the testbench applies a write after
at least 40 idle input cycles and keeps at least 40 more before traffic resumes. CTRL's mode and adapt
enable travel with the phase, so all four slices change on the same slot.

PILOT is read only at a frame start, so its write takes effect at the first frame start that reaches the
carrier recovery after the core performs it, and the frame in progress keeps the old period. CRGAIN is read
at every update of the carrier loops, so its write acts from the next pilot whose phase error reaches the
loop filter. A period change in traffic therefore needs the write order that the Watrous-EQ specification
gives (Carrier recovery, Loop gains).

Resets at the ports
-------------------

No port accepts a transfer while the logic behind it is in reset.

==========================  ====================================================================================
Condition                   Ports
==========================  ====================================================================================
core reset active           ``smp_valid`` ignored, ``sym_valid`` = 0, every ring request to a core register or
                            pilot memory refused from 4 ring cycles after ``core_rst_n`` falls (a stop that
                            accepts a write before then performs it); the ring itself keeps running
ring reset active           ``ring_out_valid`` falls, and ``ring_in`` is ignored, within 7 ring cycles of
                            ``ring_rst_n`` falling; frames in flight dropped; the sample and symbol buses keep
                            running
==========================  ====================================================================================

The synchronized core reset is stretched to at least 64 core cycles, so a short pulse at ``core_rst_n`` still
resets the whole core and every ring stop sees it. The core leaves reset a fixed number of core cycles after
``core_rst_n`` rises (its synchronizer, stretch and distribution registers), and the ring stops leave reset a
fixed number of ring cycles after ``ring_rst_n`` rises. The first cycle after a reset ends is the first cycle
in which the logic behind the port is out of reset.

Collisions and order
--------------------

===========================================  ===================================================================
Requests that meet                           Outcome
===========================================  ===================================================================
ring tap write and the same cycle's update   the write wins: A = tap << 19 and both halves' tap registers take
of that tap                                  the written value, and that update's gradient is dropped
pilot memory write and a pilot read          the read goes first; the write waits for a cycle without a pilot
                                             read, which comes within 8 cycles when frames are at least 8
                                             symbols long
two requests to one stop, the second         the second is refused (response with refused = 1) while the first
arriving before the first is performed       is outstanding; the first completes normally
ring write, then ring read of the same       the read is refused while the write is outstanding; once accepted
register at one stop                         it returns the written value
two reads of the same address by two frames  the first is accepted and the second refused while the first is
                                             outstanding; reads accepted one after the other each return the
                                             value when the core performed them, which for taps, STATUS, FREQ
                                             and SYM_COUNT may differ
tap read and the same cycle's update         the read returns A and the tap register as they stand in one
                                             cycle. The tap register takes the rounding of A one cycle after
                                             A moves, so a read can show A after an update with the tap from
                                             before it
CTRL write that clears bit 8 or 9 and a      the toggle takes place. STATUS bit 1 changes at the edge that
toggle of the exchange state at the edge     performs the write and keeps the new value while detection is
that performs the write                      off. A toggle due at a later edge is lost with the window that
                                             the write clears. The host reads STATUS bit 1 after the write
                                             to learn the value that it froze.
request while its core domain is in reset    refused once the stop has seen the reset, from 4 ring cycles
                                             after ``core_rst_n`` falls at the latest
frame at ``ring_in`` while the ring is in    ignored, no response
reset
request in the first ring cycle after the    accepted (by the top stop, or passed on toward its stop)
ring reset ends
request in the first cycle after the core    refused until the stop's synchronizer has seen the end of the
reset ends                                   reset, at most 3 ring cycles after the core leaves reset, then
                                             accepted
``smp_valid`` in the first core cycle after  accepted, as the first input cycle after reset (its own window
the core reset ends                          slot is invalid, and the next valid input emits its window)
core reset while a read is outstanding       the stop posts a refused response (refused = 1, the read's
                                             address and data as received), or the data read if the core
                                             answered first; the host repeats a refused read
core reset while a write is outstanding      the write is performed, since the registers and pilot memory
                                             ports behind the stop enter reset only after it; the reset then
                                             returns the registers to their reset values, and a pilot word
                                             keeps the written value
ring reset while a transfer is outstanding   a write may or may not be performed, a read posts no response
writes to different stops                    independent, each stop in its own order
===========================================  ===================================================================

Frames shorter than 8 symbols are outside normal use. With frame starts in consecutive slots, every core
cycle carries a pilot read, so a ring access to a pilot memory waits as long as they last and a read of a
pilot word gets no answer in that time. The top stop then holds that access and refuses every other
request, also in the first ring cycle after a ring reset ends, until a cycle without a pilot read lets
the access complete.

Cases for the testbench
-----------------------

The cases in ``tests/cases`` hold the stimulus, the expected symbols, the ring writes, the final taps and the
expected read-back values in hexadecimal for ``$readmemh``. Their format is given in ``tests/cases/README.rst``.
