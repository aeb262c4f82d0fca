Watrous-EQ specification
========================

Watrous-EQ is the 4x4 real widely linear MIMO equalizer of one digital subcarrier of a dual-polarization,
probabilistically shaped 64QAM receiver. It takes the four real streams XI, XQ, YI and YQ at two samples
per symbol and returns four dual-polarization symbols in every core cycle, 5.9 GBd at 1.475 GHz. Sixteen
real FIRs take the place of four complex ones, so transmitter and receiver IQ skew and imbalance are
equalized together with the polarization.

The design is one hardened partition, the symbol slice (``weq_slice``), placed four times, and a top
(``weq_top``) whose logic sits in a horizontal spine between the two rows of slices. Slice k computes
symbol 4n + k of aligned input cycle n. The top holds the sample distributor, the tap accumulators, the
pilot-aided carrier recovery with its phase broadcast, the register ring's top stop and the reset control.

The numbers in this document are for ``TAPS`` = 9 unless ``TAPS`` is named. The ports, the register ring
and both register maps are given in the Watrous-EQ interface document.

Names and parameters
--------------------

Streams and FIR outputs are indexed 0 to 3 in the order XI, XQ, YI, YQ, so outputs 0 and 1 form
polarization X and outputs 2 and 3 polarization Y. Tap (i, j, t) belongs to output i, input stream j and
position t, and its flat index is b = (i * 4 + j) * ``TAPS`` + t. Every flat tap or gradient bus holds entry
b at bits [b*8 +: 8].

============  =====================  ============================================================
Parameter     Value                  Meaning
============  =====================  ============================================================
``TAPS``      9 (5 to 9 accepted)    taps per real FIR, T/2 spaced
``MAIN``      ``TAPS`` / 2, floored  position of the main tap
``LOOP``      20                     cycles from a window to the tap register that its update reaches
``STREAMS``   4                      XI, XQ, YI, YQ
============  =====================  ============================================================

Number formats
--------------

All values are two's complement. The operator >>> is an arithmetic shift right, which rounds towards
minus infinity. sat_N(v) clamps v to [-2^(N-1), 2^(N-1) - 1], and rnd(v, s) = (v + 2^(s-1)) >>> s for
s > 0 and v for s = 0.

==========================  ======  ================================================================
Quantity                    Bits    Scale and range
==========================  ======  ================================================================
Sample x                    6       [-32, 31], nominal 64QAM levels +-4, +-12, +-20, +-28
Upper sample bits x4        4       x >>> 2, [-8, 7]
Tap h                       8       1.0 = 64
Accumulator A               27      tap = A >>> 19 after rounding, 7 bits below the 20-bit accumulator
FIR output y                8       sat8 of the rounded sum
Soft symbol z               8       nominal levels +-8, +-24, +-40, +-56 (spacing 16)
cos, sin                    9       1.0 = 255
Scaled error e_s            8
Back-rotated error e_y      6
Partial gradient pg         8       [-62, 64]
Phase                       28      unsigned, a full turn is 2^28
Frequency F                 28      signed, phase units per symbol, positive when the received phase advances
Phase detector output pe    13      within +-2040
==========================  ======  ================================================================

The equalizer has a gain of two from the input levels to the z levels. With the main tap at 64 and a clean
channel, y = 2x.

Sample distributor and windows
------------------------------

An input cycle carries eight samples per stream, ``smp_xi[s*6 +: 6]`` being sample s, oldest in the low bits.
Sample s of input cycle c has position 8c + s. Only cycles with ``smp_valid`` = 1 exist for the data path,
and the distributor counts them. ``smp_sof`` marks the first cycle of a frame.

The distributor keeps the last three valid input cycles (newest, aligned and oldest), all zero after a core
reset. Each valid input cycle shifts the history and emits a window set for the aligned cycle, which is the
one before the newest. The emitted window slot is valid only if its aligned cycle was itself received since
the core reset, so the first valid input after reset emits an invalid slot and the second emits the window
of the first. The aligned cycle's sof flag travels with the slot. A cycle without valid input produces an
invalid slot, and the pipeline never stalls.

The window of slice k for aligned cycle n holds, at tap t, the sample at position 8n + 2k + ``MAIN`` - t.
Tap 0 is the newest sample. The main tap of slice k therefore sits on sample 2k of cycle n whatever ``TAPS``
is, and slice k always carries symbol 4n + k. With ``MAIN`` at most 4 every window lies within cycles
n - 1, n and n + 1, as the table shows for slice 0 and slice 3.

=======  ========  ==================================  ==================================
TAPS     MAIN      Slice 0 positions (tap 0 to last)   Slice 3 positions (tap 0 to last)
=======  ========  ==================================  ==================================
5        2         8n + 2 to 8n - 2                    8n + 8 to 8n + 4
6        3         8n + 3 to 8n - 2                    8n + 9 to 8n + 4
7        3         8n + 3 to 8n - 3                    8n + 9 to 8n + 3
8        4         8n + 4 to 8n - 3                    8n + 10 to 8n + 3
9        4         8n + 4 to 8n - 4                    8n + 10 to 8n + 2
=======  ========  ==================================  ==================================

Two copies of the history are kept, one in the west half of the spine for slices 0 and 2 and one in the east
half for slices 1 and 3, so only the sample bus crosses the die.

Slice data path
---------------

The window enters the slice's window register in cycle 0, and the FIR reads the slice's tap register in the
same cycle.

FIR. For each output i,

    S_i = sum over j and t of h(i,j,t) * x_j(t)   (exact, 19 bits)

    y_i = sat8(rnd(S_i, 5))

Each product is a radix-4 Booth multiplier whose encoded operand is the tap. Converged taps change slowly,
and a Booth multiplier switches far less when the slowly changing, narrower operand drives its encoded input
(Larsson-Edefors and Borjeson, "Low-Power Complex Multiplier Pin Assignment Based on Spatial and Temporal
Signal Properties", ISCAS 2025, sections II and IV). The partial products of the 4 x ``TAPS`` products of one
output go into one carry-save tree with a single final adder, and the result equals the formula exactly.

Derotation. Each polarization p (X with outputs 0 and 1, Y with outputs 2 and 3) is derotated by the cosine c
and sine s of its carrier phase for this symbol, which gives z = y * exp(-j * phi):

    zI = sat8((yI * c + yQ * s + 128) >>> 8)

    zQ = sat8((yQ * c - yI * s + 128) >>> 8)

z leaves the slice as the soft symbol and also feeds the pilot phase detector at the top. Since the phase
detector reads z, which is y derotated by exactly the phase that the slice applied, the slice exports z only
and not y as well, which saves 32 ports per slice.

Errors. The error generator works per polarization on (zI, zQ), with the mode and adapt enable that travel
with the phase. With r2 = zI^2 + zQ^2:

=====  ====  ==============================================================================
Mode   Name  Error
=====  ====  ==============================================================================
0      CMA   eI = zI * (R2_CMA - r2), eQ = zQ * (R2_CMA - r2)
1      RDE   as CMA, with R2_CMA replaced by the ring radius R selected from r2
2      MMA   eI = zI * (R_MMA - zI^2), eQ = zQ * (R_MMA - zQ^2)
3      DD    eI = dec(zI) - zI, eQ = dec(zQ) - zQ, dec(v) = clamp(16 * floor(v / 16) + 8, -56, 56)
=====  ====  ==============================================================================

For RDE, R = RING[m], where m is the number of thresholds that are less than or equal to r2.

==========  =====  ====  =====  =====  =====  =====  =====  =====  =====
Index       0      1     2      3      4      5      6      7      8
==========  =====  ====  =====  =====  =====  =====  =====  =====  =====
RING        128    640   1152   1664   2176   3200   3712   4736   6272
THR         384    896   1408   1920   2688   3456   4224   5504
==========  =====  ====  =====  =====  =====  =====  =====  =====  =====

Scaling. e_s = sat8(rnd(e, SH)), where SH is the 4-bit field of the slice's ERR_SHIFT register for the mode.
e_s is 0 when adapt enable is 0 or the slot is invalid.

Back-rotation. The error is rotated back into the equalizer's frame with the same (c, s) as the derotation
of that symbol, and only then saturated to six bits:

    eyI = sat6((esI * c - esQ * s + 128) >>> 8)

    eyQ = sat6((esI * s + esQ * c + 128) >>> 8)

A rotation can grow a component by up to the square root of two. Saturating before the rotation would let
(-32, -32) at 45 degrees become (0, -45.25), which wraps in six bits and updates the taps with the wrong sign.

Gradient. Every tap gets a partial gradient from the error of its output and the upper four bits of its
window sample:

    pg(i,j,t) = (ey_i * x4_j(t) + 2) >>> 2   (8 bits, [-62, 64])

The x4 values of each window are written into four 32x46 two-port SRAMs (one per input stream, ``TAPS`` x 4
bits of each word used) when the window enters, and read back in time for cycle 13. Write and read addresses
differ by the loop delay, so they never meet. Invalid slots give pg = 0 because their e_s is 0.

Tap accumulation
----------------

The four partial gradients of a tap are summed at the top in two halves, west hs_W = pg(slice 0) +
pg(slice 2) and east hs_E = pg(slice 1) + pg(slice 3), 9 bits each. These pairs face each other straight
across the spine. The far half-sum crosses the spine, and the two are merged into m = hs_W + hs_E (10 bits).

    A <= sat27(A + (m <<< (7 - MU)))

    tap = clamp((A + 2^18) >>> 19, -128, 127)

MU is CTRL's step exponent, a signed value from -4 to 7, so the merged gradient is shifted left by 0 to 11.
MU = 7 gives the smallest step and MU = -4 the largest, which moves a tap by up to one LSB per cycle. The
accumulator keeps 7 bits below the 20-bit accumulator (A >>> 7), so even the smallest step drops no gradient
bits. A shift of the merged gradient before accumulation would instead floor it and bias every tap by about
-0.5 LSB of the 20-bit accumulator per cycle. The clamp is needed because a saturated accumulator rounds to
128, which would wrap to -128 and hold the tap there.

The shift sits in the merge stage (c17), and the accumulate stage adds the shifted gradient as it is. Only
the width of the added increment (21 bits, sign-extended to 28) depends on the step range, so the
recurrence holds the same 27-bit add and saturation at every MU.

The accumulators of input streams XI and XQ sit in the west half and those of YI and YQ in the east half.
Each half holds a tap register for all taps and drives its two slices. For its own accumulators it loads the
tap. For the far half's accumulators it holds a mirror that adds the tap's change, so 2 bits per tap cross
the spine instead of 8. The change must be -1, 0 or +1 in every cycle. The partial gradients lie in
[-62, 64], so the merged gradient lies in [-248, 256], and at MU = -4 the largest update is 256 << 11 = 2^19,
exactly one tap step. For an update d with abs(d) <= 2^19,

    floor((A + d + 2^18) / 2^19) - floor((A + 2^18) / 2^19)  lies in {-1, 0, +1}

and the saturation and the clamp only shorten a change, so the tap never moves by more than one. This is
why MU stops at -4. A CTRL write with MU from -8 to -5 is clamped to -4, because one more bit of shift
would allow a change of 2 that the mirrors would lose. An RTL assertion holds every mirror equal to its
tap, and a unit test of the model checks the bound at every MU.

At a core reset the four main taps h(i,i,``MAIN``) hold 64 (A = 64 << 19) and every other tap 0. From all-zero
taps every blind error would be zero and nothing would adapt.

A ring tap write sets A = tap << 19 and both halves' tap registers in the same cycle. It wins over that tap's
update in the same cycle, whose gradient is dropped.

A tap register loads only when its value can change. A tap steps in c19 when its rounded and clamped
accumulator differs from its tap register, and since a change is -1, 0 or +1 the two low bits of the
difference show it. The tap registers of one output and input stream (a group of ``TAPS`` taps, 72 flops
at ``TAPS`` = 9) share a clock gate, which is open in a cycle in which any tap of the group steps, a ring
write reaches one of its taps, or the core is in reset. Every other cycle leaves the group's taps as they
are, which is what they would load. The mirrors and the slices' tap registers are gated by the same
groups, as the Clock gating section describes. On release 1.0's workload the busiest tap changed in
0.085% of the cycles (Power of release 1.0 record).

Adaptation loop
---------------

Cycle 0 is the slice's window register. The tap register that the slice's multipliers read in cycle c0
includes the updates of every window slot of cycles up to c0 - 20 and none later. Each listed cycle ends in a
register.

======  =========  ===================================================================  ==========
Cycles  Level      Step                                                                 Register
======  =========  ===================================================================  ==========
1-4     slice      Booth partial products, carry-save tree, final add, round, saturate  y at c4
5-6     slice      derotation                                                           z at c6
7-11    slice      radius, slicer, CMA, RDE, MMA and DD errors, mode select, scaling    e_s at c11
12-13   slice      back-rotation and saturation                                         e_y at c13
14-15   slice      gradient products and rounding                                       pg at c15
16      top        half-sum beside each slice pair                                      c16
17      top        crossing of the far half-sum, merge, step shift by 7 - MU            c17
18      top        accumulate and saturate, the only recurrence, and the moving flags   A at c18
19      top        tap register in each half (load or mirror step), group enables and   c19
                   tap strobes
20      slice      slice tap registers of every group whose strobe is set               c20
======  =========  ===================================================================  ==========

The loop takes 20 of the 24 cycles that the polarization tracking and the LMS stability allow. The four
cycles in reserve are not used, and any later use of them needs a timing report. The crossing, merge and
shift have their own stage, so that the accumulate stage holds only the 27-bit add and saturation in its
recurrence. The slice's phase and mode register holds the values for window slot c in cycle c + 4, where
they meet y.

The tap and mirror registers are clock gated by group (Clock gating). In c19 each half forms the load
enable of every group from the same accumulator and tap values that give the step. The enable opens the
group's gate in the same cycle and is registered at the end of c19 as the group's tap strobe, which opens
the gate of that group in the slices in c20. The slices' tap registers therefore load in the same cycle as
without gating, and the loop stays at 20 cycles. The moving flags that open the mirrors' gates are
registered at the end of c18 from the increments, outside the accumulate recurrence, which is unchanged.

Carrier recovery
----------------

Frames and pilots. The symbol index within a frame is s = 4 * nv + k, where nv counts valid window slots since
the slot whose aligned cycle carried ``smp_sof`` (that slot has nv = 0) and k is the slice. Before the first
sof after a core reset no symbol is a pilot. A symbol is a pilot when s mod P = 0, with the pilot period P
from 8 to 64, so at most one pilot falls in a window slot. Pilot number q = (s / P) mod 1024, rounded down.
The pilot positions are counted from the frame start rather than divided, so P is read only at a frame
start and holds for that whole frame. A PILOT write therefore takes effect at the first frame start that
reaches the carrier recovery after the core performs the write, and the frame in progress keeps the old
period to its end.
Both polarizations have pilots at the same positions, X pilots in the X memory and Y pilots in the Y memory.

The pilot memories are two 256x32 SRAMs. Pilot q sits in word q >> 2, lane q & 3, and lane l holds bits
[l*8 +: 8] = {Q[3:0], I[3:0]}, each a signed 4-bit level. The levels are nominally odd (+-1 to +-7) and stand
for a z level eight times as large. For example, word 0x0000B300 holds pilot 1 of its word as I = 3, Q = -5.

=====================  ============================  ==========================
Pilot period P         Pilots in the first slots      Slice of each
=====================  ============================  ==========================
8                      slots 0, 2, 4, 6               0, 0, 0, 0
9                      slots 0, 2, 4, 6, 9            0, 1, 2, 3, 0
10                     slots 0, 2, 5, 7, 10           0, 2, 0, 2, 0
32                     slots 0, 8, 16, 24             0, 0, 0, 0
=====================  ============================  ==========================

Phase detector. There is one carrier loop for each output lane of the equalizer, the X lane (outputs 0 and 1)
and the Y lane (outputs 2 and 3). For a pilot symbol in window slot m, the phase detector of each lane forms
pe = zQ * pI - zI * pQ from the lane's z in the slice that carries the pilot and the lane's pilot (pI, pQ).
The X lane's pilot is the stored X pilot and the Y lane's the stored Y pilot, or the reverse while the
exchange state E of the next section is 1, as E stands in cycle m + 6. z is in the slice's register in cycle
m + 6, in the top's register in cycle m + 7, and pe is in its register in cycle m + 8. For a residual phase
error theta, pe is about 8 (pI^2 + pQ^2) sin(theta).

Loop filter. Each polarization has a frequency F, a phase base PB and a one-shot correction C, all reset to 0.
At the clock edge that ends cycle u:

* if a pe is in the pe register during cycle u, F <= F + ((pe <<< 16) >>> KI) (28 bits, wrapping) and
  C <= (pe <<< 16) >>> KP, else C <= 0;
* PB <= PB + (v(u-1) ? 4 * F : 0) + C, wrapping in 28 bits, with F and C as held during cycle u;
* phi_k <= PB + k * F for k = 0 to 3, with PB and F as held during cycle u.

PB during cycle u is the base phase of window slot u - 1, v(u-1) is that slot's valid flag, and phi_k during
cycle u + 1 is the phase of symbol k of slot u - 1. So the phase advances by F per symbol, and only over
valid slots. A pilot in slot m changes F for the k * F offsets from slot m + 8 on and the base from slot
m + 9 on. While CR enable is 0, F, PB and C are held at 0.

KP and KI are read at every update, not at a frame start. A CRGAIN write therefore acts from the first pe
that is in the pe register after the core performs the write, in mid-frame, and pilots whose slots are
already in the pipeline get the new gains.

Cosine and sine come from a generated table of 256 entries. With idx = ((phi_k + 2^19) >>> 20) mod 256,
cos = round(255 * cos(2 pi idx / 256)) and sin = round(255 * sin(2 pi idx / 256)), rounded half away from zero.
The phases reach the slices' phase registers for slot c in cycle c + 4 through the top's broadcast stages.
Mode and adapt enable travel with the phase, so all four slices change mode on the same slot.

Loop gains. One phase unit is 2 pi / 2^28 rad. Since the magnitude of pe is at most 2040, pe <<< 16
stays within the signed 28-bit phase word, and 16 is the largest shift that does. With pilots of level +-5 (pI^2 + pQ^2 = 50) the
proportional path corrects about 0.61 / 2^KP of a phase error per pilot, and the integral path adds about
0.61 P / 2^KI of it per pilot interval of P symbols.

The loop is set to follow 100 kHz of combined laser linewidth at 5.9 GBd, which is Wiener phase noise of
1.065e-4 rad^2 per symbol, together with a residual frequency offset of 1e-5 cycles per symbol (59 kHz).
A pilot reaches the phase of slot m + 9, 36 symbols later, and the phase keeps drifting over that delay,
so the proportional gain must fall as the pilots come closer together. The table gives the settings per
pilot period. The reset value of CRGAIN holds the setting for periods 32 to 63, the reset period.

===============  ====  ====  =====================  ==========================
Pilot period P   KP    KI    Correction per pilot   Integral per interval
===============  ====  ====  =====================  ==========================
8 to 15          2     10    0.15                   0.0048 P / 8
16 to 31         2     11    0.15                   0.0024 P / 8
32 to 63         1     10    0.31                   0.0048 P / 8
64               0     9     0.61                   0.0096 P / 8
===============  ====  ====  =====================  ==========================

The Model convergence record runs 100 kHz at P = 8, 16, 32 and 64 from the reset spikes through CMA, MMA and
DD with these settings and shows no cycle slip. The phase error over 8-symbol blocks stays at about 5 degrees
RMS at every period, against 2 to 4 degrees on the acquisition link with its own small phase noise, and the
DD error stays above that link's. About 4 degrees of it is the drift of the phase over the loop's delay,
which no gain setting removes. The gains scale with the pilot power, so
a host that uses pilots of level +-7 (twice the power) sets KP and KI one higher than the table.

Changing the period in traffic. A new period waits for the next frame start and new gains act on the
next pilot, so during a change the loop can run one period with the gains of another row for up to a
frame. A row's gains are safe at any longer period, because at a longer period a correction reaches an
earlier pilot, and the integral path, which grows with the period, stays at most a quarter of the
proportional one. The reverse is not safe, because the longer periods' rows have the larger proportional
gains. At P = 8 a correction first reaches the fifth pilot after the one that made it, and a loop
x(n+1) = x(n) - g x(n-4) is stable only for g < 2 sin(pi/18) = 0.347, so the period-64 setting (g = 0.61)
diverges. At P = 16 the correction reaches the third pilot, the limit is 2 sin(pi/10) = 0.618, and the same
setting with its integral path is past it. To avoid these pairings the host writes:

* for a shorter period, CRGAIN first and then PILOT;
* for a longer period, PILOT first and then CRGAIN, once a frame start has passed.

The host can tell that a frame start has passed from STATUS. A STATUS read that the top stop accepts after
the PILOT write's ack comes after the write was performed, because the stop refuses it while the write is
outstanding. Once the pilots seen count has grown by more than the number of pilots in one frame at the
old period (ceil(L / P) for frames of L symbols) since that read, a frame start has passed. For example,
from P = 8 to P = 64 with frames of 1,024 symbols the host writes PILOT, reads STATUS, waits until the count
has grown by more than 128, and then writes CRGAIN 0x0900. A change within one row of the table needs no
CRGAIN write. Before the first frame start after a core reset no pilot is taken, so the order of the two
writes is then free.

Exchanged polarizations
-----------------------

Blind acquisition can converge with X and Y exchanged. A 90 degree polarization rotation passes the reset
spikes unchanged, and the CMA, RDE and MMA errors, which see only the modulus, accept it. The pilots of one
polarization then meet the data of the other, and neither loop could lock. The carrier recovery therefore
watches the pilots and keeps an exchange state E. While E = 1, the X lane's loop uses the Y pilots and the
Y lane's loop the X pilots, so both loops lock on the lanes as the equalizer holds them, and the symbol
output registers exchange the lanes, so that ``sym_x*`` carries the sent X again. The slices' derotation and
DD errors stay consistent, because each lane is still derotated by its own loop.

Detector. For each pilot that it takes, the detector forms four products of a lane's z with a conjugated
pilot, each as (re, im) = (zI pI + zQ pQ, zQ pI - zI pQ) in 13 bits. With a the X lane's pilot and b the Y
lane's, as the phase detector uses them, they are q0 = zX a*, q1 = zX b*, q2 = zY b* and q3 = zY a*. The
detector sums each product over a window of 16 pilots (17 bits, which cannot overflow). At the end of the
window it takes the magnitude of each sum as ``mag(v) = max(|re|, |im|) + (min(|re|, |im|) >>> 1)``, and

    own = mag(S0) + mag(S2),   other = mag(S1) + mag(S3)

The window counts as exchanged when other > own + (own >>> 1). Three exchanged windows in a row toggle E, and
a window that is not exchanged starts the count again. The sums are coherent over a window, so a phase
error common to the window does not matter, and 16 pilots span at most 1,024 symbols, over which 100 kHz of
linewidth moves the phase by about 0.3 rad RMS. With the lanes in place, the other pilots add up with random
signs to about a third of own, and with the lanes exchanged the ratio is about the inverse. For example,
in the acquisition run, and with 100 kHz of linewidth, the ratio other / own stays between 0.26 and 0.35,
and with the link rotated by 90 degrees it is about 3 until E toggles.

Pilot sequences. The detector can tell the lanes apart only if the X and Y pilot sequences differ. Over a
window let R = sum of a b*, Ea = sum of a a* and Eb = sum of b b*. With the lanes exchanged and a lane gain
g, own is about 2 g mag(R) and other about g (Ea + Eb). Since mag() reads between 1 and 1.118 times the true
magnitude, such a window counts as exchanged whatever the angle of R only if Ea + Eb > 1.5 x 1.118 x 2 times
the magnitude of R, that is if the magnitude of R is below 0.30 (Ea + Eb). Equal sequences, and
b = +-a or b = +-j a, give R = Ea in magnitude and own = other, so the exchange is never declared. Both
loops then lock on the exchanged lanes, STATUS bit 1 stays 0 and ``sym_x*`` carries the sent Y.

The host must therefore load X and Y sequences for which the magnitude of R is at most (Ea + Eb) / 4 over
any 16 consecutive pilots as the detector takes them. That is half the pilot power of one polarization for
pilots of one level. A window runs across frame starts, where the sequence starts again at pilot 0. At the
bound an exchanged window gives other / own of at least 1 / (1.118 x 0.5) = 1.79 without noise, against the
1.5 that the rule needs, and a window with the lanes in place gives at most 0.56. A frame must hold at
least two pilots (be longer than P symbols). With one pilot per frame every window holds the same pilot
16 times and R = 16 a0 b0*, which breaks the bound for pilots of one level. With two, every window holds
each pilot 8 times, and pilots of one level meet the bound only with a1 b1* = -a0 b0*, for example X pilots
(5, 5) and (5, 5) with Y pilots (5, 5) and (-5, -5) as (I, Q). Random pilots of level +-5 break the bound
in about 1.5% of windows. On an exchanged link such a window may fail to count, which only restarts the
count of three, while a sequence that breaks the bound in every window never lets the exchange be declared.

Timing. A window is a count of 16 pilots in the order in which they reach the detector. Windows are not
tied to frames and run across frame starts. The first window after a core reset, or after the detector is
turned on, starts with the first pilot that reaches it while it runs. A pilot in slot m' takes E from
cycle m' + 6, its products are registered at the end of m' + 7 and added at the end of m' + 8. The edge that
adds the 16th pilot of a window, the end of cycle m + 8 for a last pilot in slot m, also clears the sums and
the pilot count. Every window therefore sums exactly 16 pilots, which is what keeps the 17-bit sums from
overflowing, and the next window starts with the very next pilot, which falls in slot m + 2 or later.

The window's decision follows, and for a toggle E changes at the clock edge that ends cycle m + 12. A
decision that does not toggle E changes only the count of exchanged windows, and no pilot is lost. An edge
that toggles E clears the sums and the pilot count once more and drops every pilot that is in the detector
at that edge (slots m + 4 to m + 6), since those took the pilots before the toggle. The pilots of slots
m + 1 to m + 6 are therefore lost, and the next window starts with the first pilot from slot m + 7 on. The
symbols of slot c leave exchanged when E is 1 in cycle c + 6, the cycle in which the symbol registers take
them.

Control. The detector runs while both CR enable and exchange detection are set in CTRL. While either is 0,
its sums, pilot count and window count are held at 0 and E keeps its value, so a host can freeze a decision
by turning detection off. When both are set again, the detector starts a new window and can toggle E again.
A core reset sets E to 0. STATUS bit 1 reads E. A CTRL write that clears either bit acts from the cycle
after the core performs it. A toggle at the edge that performs the write therefore still takes place, and E
keeps the toggled value, while a toggle due at a later edge is lost with the window. The interface document
gives this case among its collisions.

Without a signal. The detector has no floor on own + other, so it judges noise as it judges a signal. On
lanes that carry noise alone, after a loss of signal or in frames whose pilots the memories do not hold,
the four sums are alike. For Gaussian noise and pilots of level +-5 a window then counts as exchanged with
a probability p of about 0.22, whatever the noise power, and three in a row come with a probability of
about 0.011. Since the count starts again after each toggle, E toggles on average once in
(1 - p^3) / ((1 - p) p^3) = 113 windows, about 14,500 input cycles at P = 32. STATUS bit 1 and the symbol
lanes then change at random. When the signal returns, a wrong E is set right after three windows (384
input cycles at P = 32), and the loops follow the wrong pilots until then. Lanes that carry zero give zero
sums and never count.

The host therefore turns exchange detection on only while the signal is present and the pilot memories
hold the link's sequences, and clears CTRL bit 9 when the receiver reports a loss of signal, which freezes
E. It takes STATUS bit 1 as the state of the link only once the link holds in DD.

What the host sees while E = 1. The symbol bus carries the sent X on ``sym_x*`` and the sent Y on
``sym_y*``. Everything else stays as the equalizer holds it: the taps of outputs 0 and 1 (XI and XQ) form
the sent Y, those of outputs 2 and 3 the sent X, FREQ_X reads the loop on the X lane, which follows the
sent Y, and FREQ_Y the reverse. The pilot memories are never exchanged.

Choices and limits. Swapping the tap rows instead would leave nothing exchanged for the host to see, but it
needs a multiplexer on all 144 accumulators, taps and mirrors, in the accumulator's recurrence, which is the
tightest stage of the top. The correction here costs a lane swap of the pilot slice's z and of the pilots in
front of the two loops, and a multiplexer in front of each of the 128 symbol registers. The detector reads
the symbol registers and the stored pilots as they are, which gives the same sums in another order. The
detector judges only which lane holds more of which polarization. It does not remove a partial rotation,
which is the equalizer's work, and near 45 degrees either decision is right. A lane whose constellation is
mirrored (I and Q of one polarization exchanged) is not detected. With pilots every 16 symbols the three
windows take 192 valid input cycles, and in the model the exchange is declared about 200 input cycles
after reset.

Symbol output
-------------

Every valid window slot gives ``sym_valid`` = 1, ``sym_sof`` = the slot's sof flag, ``sym_xi[k*8 +: 8]`` = zXI
of slice k, and likewise ``sym_xq``, ``sym_yi`` and ``sym_yq``. While the exchange state is 1 (see Exchanged
polarizations), ``sym_xi`` and ``sym_xq`` carry zYI and zYQ, and ``sym_yi`` and ``sym_yq`` carry zXI and zXQ.
Invalid slots give ``sym_valid`` = 0 and ``sym_sof`` = 0. The data is held, except within 8 core cycles of
``core_rst_n`` falling. The latency from the sample bus to the symbol bus is fixed, so gaps in ``smp_valid``
appear as the same gaps in ``sym_valid``. A window needs the input cycle after its aligned cycle, so the symbols of
the last valid input cycle leave only when the next valid input arrives.

Configuration
-------------

The host configures the core through the register ring, which is clocked by ``ring_clk`` (100 MHz) and
asynchronous to the core. Each stop holds at most one transfer to its core domain, which crosses by a
four-phase request and acknowledge handshake. The ring frame, the stop rules, the register maps and the
outcome of colliding requests are given in the Watrous-EQ interface document.

The registers that matter for adaptation have these reset values.

=============  ============  ===================================================
Register       Reset value   Setting
=============  ============  ===================================================
CTRL           0x304         CMA, adapt on, MU 0, carrier recovery on, exchange detection on
PILOT          32            pilot period
CRGAIN         0x0A01        KP 1, KI 10
R2_CMA         3015          CMA radius of the PS-64QAM link
R_MMA          2053          MMA radius of the PS-64QAM link
ERR_SHIFT      0x0ABB        shifts 11 (CMA), 11 (RDE), 10 (MMA), 0 (DD)
=============  ============  ===================================================

The radii are those of the Maxwell-Boltzmann factor 0.02 of the model's link, and the gains are those with
which the model's link acquires (see the model's convergence record), so that the design acquires from reset
without any register write. A host with another shaping writes its own radii before traffic. The reset step
stays MU 0, the largest step of the earlier step range, because a design left in CMA from reset keeps that
step for good, and the misadjustment of the larger steps would stay in its error.

A host acquires faster by stepping the gain down as it changes the mode. The model's acquisition run writes
CTRL as follows, each write after the pipeline has drained, and reaches DD with the polarizations separated
at rotations of 0 to 90 degrees (Model convergence record).

============  ======  =====  =====================================================================
Input cycle   Mode    MU     Purpose
============  ======  =====  =====================================================================
0             CMA     -4     pull the taps towards the polarization at up to one tap LSB per cycle
500           CMA     -2     lower the misadjustment of the large step
1500          MMA     -2     correct the phase and the remaining mixing
2500          DD      -3     converge on the decisions
3000          DD      -1     track with a small misadjustment
============  ======  =====  =====================================================================

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously at the pins and released through a synchronizer
in their own domain. ASAP7's scan flops have no asynchronous reset, so every reset inside the design is
synchronous. The top synchronizes both resets once and sends them to the slices as registered signals, so a
slice's reset inputs are synchronous to its clocks. The synchronized core reset is stretched to at least 64
core cycles before use, so that every ring stop sees a core reset however short it was at the pin. The
synchronized ring reset is likewise stretched to at least 4 ring cycles, so that a core access interrupted by
a ring reset is seen to finish before the stop takes a new request. The first input cycle that the core
accepts is the one sampled at the 68th rising ``core_clk`` edge after ``core_rst_n`` rises, whatever the pulse
length (one edge later if the synchronizer misses the first edge). The first frame that the stops take is the
one sampled at the 8th rising ``ring_clk`` edge after ``ring_rst_n`` rises (one edge later if the synchronizer
misses the first edge).

A stop sees its core reset through a two-flop ``ring_clk`` synchronizer, up to 3 ring cycles after the reset
reaches it, and until then it accepts and acknowledges writes as usual. The registers and pilot memory
ports behind each stop, and the core side of the stop, therefore enter reset 60 core cycles after the rest
of the core, when the last write that the stop acknowledged has been performed. They leave reset with the
rest of the core. The data path keeps its own entry, so ``sym_valid`` still falls within 8 core cycles of
``core_rst_n`` falling. Every request that reaches its stop 4 ring cycles or more after ``core_rst_n`` falls
is refused.

Core reset alone. Every core register returns to its reset value: CTRL, PILOT and CRGAIN at the top,
R2_CMA, R_MMA and ERR_SHIFT in each slice, the accumulators to the reset spikes, F, PB, C and the exchange
state to 0, the history to zero, and the frame, pilot and symbol counters to 0. The pilot memories keep their contents.
Pipeline contents are lost, pending tap updates and pilot corrections are dropped, and the first window
after the reset is invalid. While the core reset is active, ``smp_valid`` is ignored, ``sym_valid`` is 0 and
every ring access to a core register is refused. The ring keeps running. A write that a stop acknowledged
has been performed, so a register takes its reset value afterwards and a pilot word keeps the written
value. A read cut by the reset returns a refused response, or the data read if the core answered first, and
the host repeats a refused read. The core regains its settings when the host rewrites CTRL, PILOT, CRGAIN,
the slice registers and any taps that it wants other than the spikes. The pilot sequences need not be
written again.

Ring reset alone. The ring stops return to idle and every frame in flight is dropped. While the ring reset is
active, ``ring_out_valid`` is 0 and ``ring_in`` is ignored. Core settings, taps and the data path are
unchanged, and traffic goes on. A transfer that was in progress toward the core may or may not be performed,
since the core side sees the ring reset only through its synchronizer. The host repeats any access that was
not answered.

Floorplan and clocking
----------------------

The slices are 2:1 rectangles, two above and two below the spine: ``u_slice0`` in the north-west (R0),
``u_slice1`` north-east (R0), ``u_slice2`` south-west (MX) and ``u_slice3`` south-east (MX). Every slice port
sits on the long edge that faces the spine (south at R0), and the ring pins sit on the west short edge.
Inside a slice, four vertical bands from west to east hold the input streams XI, XQ, YI and YQ. Each band
holds its SRAM beside the spine edge, the 4 x ``TAPS`` products of its stream, its part of the four
carry-save trees and its 4 x ``TAPS`` gradient products, so the taps, window and gradients of a band enter and
leave right under it. A central strip between the XQ and YI bands holds the final adders, derotation, error
generation and the phase and symbol pins. Each tap's pin sits beside its gradient's pin.

At the top, samples enter on the west edge and symbols leave on the east edge, both within the spine's
height, and the ring pins sit on the north edge. The distributor sits at the west end and the carrier
recovery with its two SRAMs at the east end, where fewer wires cross. ``core_clk`` enters on the west edge
at the spine, and a trunk along the spine feeds the four slice clock pins and the spine's registers. The
spine's clock is balanced against each slice's insertion delay as read from the slice's timing views.
``ring_clk`` enters on the north edge with the ring.

Planned sizes. The plan estimated about 78,000 cells per slice and 35,000 at the top. The slice outline
followed from that estimate with 15% growth for scan, clock tree and repair, the four SRAMs
(4 x 6.08 x 16.8 um = 409 um^2) and 66% utilization:

    (78,000 x 0.12 um^2 x 1.15 + 409 um^2) / 0.66 = 16,930 um^2, so 184.1 x 92.1 um (341 rows)

===========================  ================  =================================================================
Figure                       Value             Derivation
===========================  ================  =================================================================
Slice core                   184.1 x 92.1 um   16,930 um^2 at 2:1, as above
Slice ports on the spine     about 2,620       window 217, taps 1,152, phase and mode 39, gradients 1,152,
edge                                           z 33, clocks, resets, scan and test 24
Pin density                  14.2 per um       2,617 pins on 184.1 um, 29% of the 49 tracks per um of M3 and M5
Ring pins                    98                on the west short edge
Spine bisection              about 2,070       144 x (9-bit half-sum + 2-bit tap step) = 1,584, tap write
                                               bus 20, samples 194, symbols 68, carrier recovery 144,
                                               resets, scan and clock 60
Spine height                 75 um             M2, M4 and M6 give about 37 usable tracks per um, so 2,070
                                               signals fill 80% of 70 um
Channels                     8 um, 4 um        between west and east slices, and at the die edges
Die                          about 384 x 267   2 x 184.1 + 8 + 2 x 4, and 2 x 92.1 + 75 + 2 x 4
===========================  ================  =================================================================

The spine height is the smallest that routes globally with no overflow. Full 8-bit taps across the spine
would add 864 signals and about 30 um of spine.

Sizes from the first synthesis. Both levels came out far from the estimates. At ``TAPS`` = 9 the slice has
about 42,000 cells (41,985), not 78,000, and the top about 80,000 (80,384), not 35,000. ``TAPS`` stays at 9,
the upper bound of its accepted range, because the slice is far below its estimate and the range allows no
more taps. The top is larger than planned because of its own flops, about 13,900 of them. About 11,200 sit in
the tap accumulation (the 144 accumulators of 27 bits with their merge stages, the half-sums of both
halves, and each half's tap registers and mirrors), and about 1,600 in the distributor's histories and
windows. Both levels stay under about 110,000 synthesized cells, which is what the sign-off command handles
in one level.

The slice outline was first reset from the first synthesis, which gave 6,254 um^2 of standard cells, with
1.35 times that area for scan, taps, repair, the clock tree, hold buffers and the ECO: 163.62 x 81.81 um,
which routed at 62.7%. At RTL freeze the outline was set to the partition utilization of 66% from the routed
slice, which held 8,393 um^2 of cells, taps and register files:

    8,393 um^2 / 0.66 = 12,717 um^2, so 159.30 x 79.65 um (295 rows of 2,950 sites, 12,688 um^2)

The die follows from the slice outline, the spine and the channels, each on whole rows and sites.

===========================  ==================  =============================================================
Figure                       Value               Derivation
===========================  ==================  =============================================================
Slice core                   159.30 x 79.65 um   12,688 um^2 at 2:1, 295 rows of 0.27 um and 2,950 sites of
                                                 0.054 um
Pin density                  16.4 per um         2,615 ports on the south edge of 159.30 um, 34% of the 49 tracks
                                                 per um of M3 and M5
Spine height                 81.00 um            300 rows, at which no 10 um bin of the gated spine is packed
                                                 above 74% (Closure of release 1.1 record)
Channels                     8.0 um, 4.0 um      148 sites between west and east slices, and 74 sites (13 rows,
                                                 3.51 um, north and south) at the die edges
Die                          334.58 x 247.32 um  2 x 159.30 + 7.99 + 2 x 4.00, and 2 x 79.65 + 81.00 + 2 x 3.51
===========================  ==================  =============================================================

The routed slice stands at 66.0% utilization. At the new width each stream band has exactly the pin places
that its taps, gradients and window need, so the ring chain's scan pins sit in the central strip.

The top's standard cells sit in the spine and in the channel between the north slices, where the ring
enters and its port buffers stand. The other channels have no rows and carry wires only. Global routing
of the top found no overflow at 75.06 um already, with 69% of the M4 tracks used at the middle of the die
(Top to GDS record). The spine is taller than that because placement packed some of its 10 um bins above
the floorplan check's limit at 278 and 285 rows, with the larger top of the exchange detector and the
seventeenth chain. At 292 rows the densest bin held 72.8% and global routing again found no overflow
(Closure record). Release 1.1's gates, strobe registers and hold padding packed ten bins of the 292-row
spine to 74.1 to 76.1% after placement's setup repair, so the spine has 300 rows, and its densest bin holds
73.0% (Closure of release 1.1 record).

Timing budgets
--------------

The core period is 677.9 ps with 20 ps setup uncertainty, 10 ps hold uncertainty and 5% derates at SS,
0.63 V, 100 C. Every flop is a scan flop (SDFHx1, about 82 ps from clock to output and 24 ps setup at SS).

Stage in one level:

    677.9 - 20 (uncertainty) - 24 (setup) - 10 (clock derate) = 624 ps, / 1.05 = 594 ps, - 82 = 512 ps

so a stage has about 510 ps for logic and wire. Across the hierarchy, 20 ps of skew between facing register
groups and about 20 ps more of clock derate on the longer unshared clock path leave
(624 - 40) / 1.05 - 82 = 474 ps, about 470 ps. Every slice port but the tap strobes is registered inside the
slice and every other spine crossing goes register to register, so no data stage is split between levels.
The strobes drive clock gate enables and have a budget of their own (Clock gating). The sample bus has
270 ps of input delay and the symbol bus 340 ps of output delay, so each has one register at its edge, and
the ring ports have 4 ns.

The loop takes 20 cycles of the 24 allowed. The accumulate stage is the only recurrence, with a 27-bit add
and saturation in one stage of about 510 ps.

Hold and slew margins. Release 1.1 is one revision for production, built at the production rules from
the start, and its mode constraints state 10 ps of hold uncertainty and a 100 ps slew limit on data nets. The
flow repairs hold 5 ps beyond that uncertainty, in shift mode as well as in functional mode, because flat
timing reads hold inside a slice up to 5 ps worse than the slice alone. The scan paths need the margin as
much as any, because a chain links neighbouring flops with short wires. From the clock tree on, the flow
holds data slews to 95 ps. Synthesis and placement work to 150 ps instead, because at 100 ps their repairs
filled the slice with buffers for edges that the later steps set anew (Layout of the gated design record).

Release 1.0 had a base revision at 5 ps of hold uncertainty and a 150 ps slew limit, and an ECO revision
at 10 ps and 100 ps that could add, resize or move at most 4% of a level's instances. Its base was
therefore repaired for hold 10 ps beyond its own uncertainty and for slew to 95 ps, so that no endpoint or
pin was left for the ECO to mend (ECO record). That is the same hold padding as release 1.1's, and in
release 1.0 the hold buffers took 2.74% of cell area in the slice and 0.63% at the top.

Edge registers and the chip's clock. The sample and symbol budgets count from the mean clock arrival at the
block's registers, which is how the mode constraints state every port budget and how sign-off times them, with
the register nearest that mean as the reference. The 270 ps of input delay is the time from that arrival to
new data at the ``smp_*`` pins, and the 340 ps of output delay is what the demapper needs between the
``sym_*`` pins and its registers, whose edge is taken at the same arrival one period later. These budgets hold
only if the chip's clock tree delivers ``core_clk`` to the registers of the neighbouring dispersion
compensator and demapper at this block's insertion delay, within the skew that the chip allows between
neighbouring blocks. The sample input and symbol output registers therefore stay on the balanced tree, close
to the mean arrival, and the Watrous-EQ integration notes (Clocks and resets) give their insertion delay at SS
and FF for the chip's tree to match. For example, if the block's registers see the clock 330 ps after it
reaches the ``core_clk`` pin, the chip's tree must bring the same edge to the demapper's registers about 330
ps after it reaches that pin.

The sample bus has a minimum input delay of 0 from the same arrival. A sample input register then needs
delay on its input path for its own hold time, the hold uncertainty, the derate on the clock paths that it
does not share with the reference register, and any amount by which its clock arrives later than the
reference. This does not grow with the insertion delay, and the compensator's clock-to-output, which the 0
leaves out, is margin. The hold repair adds that delay, sign-off's hold check covers these paths, and the
padding counts in the top's hold-buffer area together with that of the spine crossings.

Power and IR drop
-----------------

Static IR drop is at most 3% per rail, divided as 0.8% in a slice and 2.2% at the top, because the drops of
the two levels add. At the 0.7 V nominal supply that is 5.6 mV and 15.4 mV. The slice grid has M1 rails and
M5 and M6 stripes, and its supply pins are the M6 stripes. The top has M5 and M6 stripes in the spine and an
M8 and M9 mesh over the die, which reaches the slices' M6 pins through M7 vias. The memories are given
1.5 mW per 32x46 SRAM (6 mW per slice) and 1.0 mW per 256x32 SRAM. Sign-off's power and IR checks count
more, the power of the memory's Liberty view with these figures added (9.57 mW and 5.10 mW at
1.475 GHz), so the drops that they find bound the drops at the given power, as the Watrous-EQ integration
notes (Power) explain.

Hold at the crossings
---------------------

Slice-to-spine paths are short and cross the hierarchy's clock skew. With 10 ps hold uncertainty and the
derate on the unshared clock paths they have a few picoseconds of hold slack at zero skew, and about 10,000
paths would need padding for every picosecond of skew beyond that. Padding for the 120 ps skew allowed
across the hierarchy would take about 2,800 um^2, against 7% of about 4,800 um^2 of cell area, or about
340 um^2, at the top. So the skew between a slice's port registers and the spine registers that face them is
budgeted at 20 ps and measured by the flat timing script, and the padding that remains goes inside the
slices through their port minimum-delay budgets, where 7% of about 10,800 um^2 gives about 750 um^2. Hold
buffers stay under 7% of cell area at each level.

These areas are the plan's. In the trial placement the slice has about 7,500 um^2 of standard cells, whose
7% is about 520 um^2, or 2,100 um^2 over the four slices. The top has about 13,900 um^2 and about 970 um^2
for hold buffers. The padding still goes into the slices, which together have about twice the top's room.

Clock gating
------------

A flop's clock pin draws about 1.9 uW at 1.475 GHz whether its data changes or not, and in release 1.0
every tap register held its value in at least 99.9% of the workload's cycles (Power of release 1.0
record). Release 1.1 therefore clocks the tap registers of both levels and the setting registers through
clock gates. Every gate is the kit's integrated clock gate behind the wrapper ``weq_clock_gate``
(ICGx1_ASAP7_75t_L in the RTL, which the layout may size up), and it sits beside its register group so
that the clock tree balances the registers behind it with the rest. An enable that is 1 during cycle c
clocks the gate's registers at the edge that ends c. The test enable of every gate is ``test_mode``.

=====  =========================================  =====  ======  ==========================================
Level  Registers behind one gate                  Gates  Flops   Enable
                                                         each
=====  =========================================  =====  ======  ==========================================
slice  tap registers of group g = 4i + j (output  16     72      ``tap_strobe[g]`` from the pin, with no
       i, input stream j), taps 9g to 9g + 8                     logic between
slice  R2_CMA, R_MMA and ERR_SHIFT                1      48      core reset, or a write that the slice's
                                                                 core side accepts
top    own tap registers of one group, 8 groups   16     72      core reset, a step of any tap of the
       per half                                                  group, or a ring write to one of them
top    mirrors of one group, 8 groups per half    16     72      core reset, the far half's moving flag of
                                                                 the group, or a ring write to one of its
                                                                 mirrors
top    CTRL, PILOT and CRGAIN fields              1      24      core reset, or a register write to any
       (``cfg_*``)                                               address but the pilot memories
=====  =========================================  =====  ======  ==========================================

That is 17 gates and 1,200 flops behind them in a slice, and 33 gates and 2,328 flops at the top. The
other flops are clocked as before. A gated register takes its reset only while its gate is open, so every
enable at the top and in the settings includes the core reset. The slice's tap registers have no reset of
their own. They take the reset spikes from ``tap_h`` because the top holds every strobe open during a core
reset.

Tap strobes. Each half has 16 strobe registers, one per group, eight for its own groups and eight for the
groups that it mirrors. At the end of c19 each takes the exact load condition of its group. For an own
group that is the enable of the group's gate. For a mirrored group it is a non-zero step arriving from the
far half on any of the group's taps, a ring write to one of them, or core reset. The strobe registers reset
to 1. The two halves therefore hold the same 16 strobes, which an RTL assertion (``strobes_agree``) checks,
and each half drives two slices, the west half slices 0 and 2 and the east half slices 1 and 3. In c20 the
strobe is the enable of the slice's gate of that group. The top changes a group's taps on ``tap_h`` only
at an edge that also sets the group's strobe, so a slice's tap registers never miss a change and take
each new value in the same cycle as without gating. The slice has no enable logic.

Mirror gates. A mirror's step comes from the far half's accumulator across the spine in c19. In the first
gated layout of the top that step reached the mirror gates' enables up to about 90 ps late under the
gating check, because a gate's clock pin sits about 100 to 120 ps ahead of its registers in the tree. The
mirror gates therefore open on a flag that the far half registers at the end of c18 for each of its groups
(``moving_out``, 8 per half), set when some increment register of the group was non-zero in c18. A tap
can only step in c19 after its accumulator moved in c18, and any other change of a mirror comes with a
ring write or a reset, which open the gate as well. The mirror gate is therefore open in every cycle in
which a mirror loads, which an RTL assertion (``mirror_gate_open``) checks, and also in cycles in which the
group's gradients were non-zero but no tap stepped. For example, on a link in continuous traffic whose
gradients are rarely zero, the mirror gates stay open most of the time and save little. What the mirrors
save depends on the traffic. The gates of the tap registers that a half accumulates itself, and the
strobes to the slices, open only for a load.

Strobe timing. At the top, the own gates' enables and the strobes are formed in c19 from the accumulator
registers through the rounding, the clamp, the step compare and an OR over the group, and the enables must
meet the gating check at the gate's clock pin, which lies ahead of the registers in the tree. In the slice
the strobe is the one input that is not registered at the pin, and the gating check is made at the slice
gate's clock pin, which leads the mean clock arrival at the slice's registers. Its input budget counts from
that mean arrival, like every port budget, and is the same in both modes.

=========  ======  ======================================================================================
Budget     Value   Derivation
=========  ======  ======================================================================================
maximum    340 ps  86 ps from clock to output of the top's strobe register at SS, up to 230 ps of wire and
                   buffers to the pins of the north and south slices, and 20 ps of skew budget
minimum    20 ps   kept by the top, which pads its own side where its clock to output of about 30 ps at
                   FF, less the skew budget, falls short, because the slice has no room for padding
=========  ======  ======================================================================================

The 340 ps leave the slice 677.9 - 340 - 20 = 318 ps after the setup uncertainty. In the first gated slice
layout the gate's clock pin led the mean arrival by up to 79 ps at SS and the gates, which the flow had
sized to ICGx8DC, needed up to 94 ps of enable setup, which leaves at least 145 ps from the pin to the
gate. The strobe pins sit in the slice's central strip, those of the XI and XQ groups west of the clock
pin and those of the YI and YQ groups east of it. The Strobe budget record gives the paths.

Synthesis times the registers behind a gate as clocked together with the rest, because the tree builder
balances them against the rest. Its own estimate of the tree put them a gate and a subtree later, so the
logic after the slice's tap registers was built for a launch that never comes. The first gated slice
routed at 68.0% utilization that way, and at 66.5% with the setting (commit 48e18e9).

Memories
--------

=====================  =====  ==============  ======  =============================================
Macro                  Count  Size (um)       Power   Use
=====================  =====  ==============  ======  =============================================
fakeregfile_32x46      4      6.08 x 16.8     1.5 mW  per slice, window history for the gradient
fakeram7_256x32        2      8.36 x 42       1.0 mW  at the top, X and Y pilot sequences
=====================  =====  ==============  ======  =============================================

Both macros have typical views only, so they are timed with a 10% derate, and every timing figure that rests
on them is an estimate. Their 218 ps clock-to-output (240 ps derated) is registered before any logic. Each
macro stands behind a wrapper. A ring write to a pilot memory waits for a cycle without a pilot read, which
comes within 8 cycles.

Scan
----

Every flop is a scan flop. Synthesis maps the registers to plain flops, and the layout flow swaps each one
for its scan twin after the floorplan and stitches the chains by location after the first global placement.
A chain holds flops of one clock only, so no lockup latches are needed. Core chains (``core_clk``) hold at
most 1,000 flops and are balanced within 10% at each level, and the ring flops (``ring_clk``) of each level
form a chain of their own. Every chain has its own pin pair at the top, 53 in all. The chains of a slice
pass through the top to their own pins and are never joined to another chain.

=============  ======  ==============================  ===============  ================================
Level          Flops   Core chains                     Ring chain       Top ``scan_in`` and ``scan_out``
=============  ======  ==============================  ===============  ================================
``weq_slice``  6,507   8 of 800 to 801 flops           1 of 100 flops   slice k: core 9k to 9k+7, ring
                                                                        9k+8
``weq_top``    15,183  16 of 942 to 943 flops          1 of 109 flops   core 36 to 51, ring 52
=============  ======  ==============================  ===============  ================================

The slice's figures are those of the synthesis at RTL freeze and of its placed chains, which the clock
gates leave as they were. The clock gates add 48 flops at the top (16 strobe registers and 8 moving flags
per half), all on ``core_clk``, so release 1.0's 15,026 core flops there become 15,074, which the 16 core
chains share as 942 or 943 each. The number of chains is set per level in the flow settings. The exchange
detector and the wider step range took the top from 13,921 to 15,135 flops in release 1.0, so it gained a
sixteenth core chain. The top's chains have about 6% of room below 1,000 flops and the slice's about 25%,
and beyond that a level needs another chain and another top pin pair.

``scan_en`` reaches every SE pin through a buffer tree that the electrical repair builds. Shift mode holds
``scan_en`` and ``test_mode`` at 1 and runs both clocks at 5 ns (200 MHz) from their pins. A full load of the
longest chain takes 943 shifts, about 4.7 us.

Every clock gate takes ``test_mode`` on its test enable, so in shift mode every gate is open and every flop
shifts, whatever the strobes and write enables hold. The gates are not flops and stay off the chains. In
functional mode the constraints hold ``test_mode`` at 0 and the gates follow their enables. The floorplan
and scan check fails a gate whose test enable is not driven by ``test_mode`` without inversion. The scan
shift simulation must follow each flop's clock through the gates to the clock pin, shift every chain of
both gated levels, and fail on a netlist in which one gate's test enable is tied low. It shifted all 9
chains of the gated slice and all 53 of the gated top after placement (commit 8738078).

Verification
------------

The bit-exact model (``model/``) is cycle-level with ``TAPS`` and ``LOOP`` as parameters. It processes one
input cycle per step, valid or not, and keeps the timing of the tap updates, the carrier recovery, invalid
slots, frames and pilots, and the state that the ring can read (taps and accumulators, FREQ, STATUS and each
slice's SYM_COUNT). It applies register writes between input cycles with the pipeline drained, which is how
the testbench applies them, and gives the same result for any drain of 40 idle cycles or more. Its
arithmetic is checked by unit tests against hand-worked values (``tests/test_model.py``).

The model's channel carries PS-64QAM on two polarizations with polarization rotation, transmitter and
receiver IQ skew and imbalance, laser phase noise, frequency offset, a one-symbol echo and noise, at two
samples per symbol into the 6-bit quantizer. The Model convergence record shows acquisition from the reset
spikes through CMA, MMA and DD with the pilots locking the carrier.

The testbench compares the symbol bus bit for bit with the model's cases in ``tests/cases``. Each case
also gives the final taps and the ring-visible state at its end, for reading back through the ring.

==================  ===============================================================================
Run                 What it shows
==================  ===============================================================================
workload            sustained traffic with a valid input every cycle, four symbols per cycle
                    (``FIGURE symbols_per_cycle``), pilot lock, and the activity for power
acquisition         adaptation from the reset spikes through CMA, MMA and DD with mode changes by ring
                    writes, and the 20-cycle loop, since any other latency changes the symbols
gaps                random ``smp_valid`` gaps, invalid data and sof ignored, RDE
pilot9, pilot10     pilot positions for periods 9 and 10, ``sym_sof`` on symbol 0 of slice 0
pilot9_taps5,       the same symbol positions at ``TAPS`` 5 and 7
pilot10_taps7
fullscale_tap       a main tap written near full scale and pushed outwards clamps at 127 (and -128),
                    then, after a core reset, the tap sweep cases drive every tap across its whole
                    range, so that every Booth digit code of the taps reaches an output
error45             full-scale errors at a carrier phase near 45 degrees, back-rotation saturation
reset_restart       the default configuration from reset, restarted in the first cycle after a core reset
                    in mid-traffic
resets              each reset alone in mid-traffic, with a ring access in the first cycle after it ends
ring collisions     tap write against update, pilot write against pilot read, back-to-back accesses to
                    one stop, hop addressing of each slice with the other three unchanged
links               acquisition from the reset spikes with the link rotated by 0, 30, 60 and 90 degrees
                    and with X and Y exchanged (cases rotation0 to rotation90 and exchange), through
                    CMA, MMA and DD with pilots every 16 symbols. No exchange is declared at 0 and 30
                    degrees, and one is declared at 60 and 90 degrees and for the exchange, which
                    STATUS bit 1 shows. Each lane must carry its sent polarization. The linewidth case
                    acquires with 100 kHz of laser linewidth at the reset carrier gains. In the
                    exchange_restart case X and Y share the pilots of one window in five, so the
                    exchanged link is declared at the sixth window rather than the third. The exchange
                    case runs once more with exchange detection off, where STATUS bit 1 must stay 0,
                    and then on, where it must read 1 after the last 600 input cycles.
==================  ===============================================================================

The ``links`` run drives all seven cases in one simulation, each after a core reset, and compares their
symbols bit for bit and their read-back like every other run. The Testbench notes (Runs) give its check of
the sent polarizations. No run changes the pilot period or the carrier gains in traffic, and every case
that writes PILOT or CRGAIN does so before its first frame.

Not checked by the model: the ring's frame timing, the handshake, refusals and resets other than a whole core
reset. The interface document gives these outcomes, and the testbench checks them.

Beside the testbench, three benches of our own run in the mutant and coverage checks. The gating bench
(``tests/weq_gating_tb.sv``) and the slice strobe bench (``tests/weq_slice_strobe_tb.sv``) check the tap
strobes and clock gates. The reset entry bench (``tests/weq_reset_entry_tb.sv``) sends a write to each of
the five stops so that it reaches the stop from one ring cycle before the fall of ``core_rst_n`` to 4.5
ring cycles after it. A write that reaches its stop 4 ring cycles or more after the fall must be refused,
and a pilot word must read back the new value if its write was acknowledged and the old one if it was
refused.

The sign-off command judges timing, electrical rules, the layout and the function. The project's own checks
cover the targets that it does not measure. Each check below that can fail was seen to fail on a bad input
before it was trusted.

=================================  ==========================================================  ==============
Check                              What it shows                                               Runs
=================================  ==========================================================  ==============
Floorplan and scan check           utilization, packed regions, keep-outs, pin sides, macro    at placement,
                                   orientation, channels, scan chains and routing layers       in CI
                                   against the targets of the floorplan and of scan
Scan shift simulation              random bits shift through every chain of both placed        ``make
                                   levels, with the length and polarity that the netlist       scan-shift``,
                                   gives                                                       in CI
Four-state reset simulation        no control output, and no data under its valid, is          ``make
                                   unknown after the resets end                                xcheck``, in CI
Flat timing and clock latency      skew of at most 20 ps between facing port registers and     ``make
                                   of 120 ps across the hierarchy, no negative setup (SS) or   flat-timing``,
                                   hold (FF) slack through the slices' pins or between any     with ``make
                                   two registers of the whole design, and the clock            signoff``
                                   insertion delay at the sample input and symbol output       ``make
                                   registers, which the Watrous-EQ integration notes give,     eco-flat-timing``
                                   for each revision on its own constraints. Port paths are
                                   printed, and judged by the top's own sign-off
Hold-buffer area                   the hold buffers' count and share of cell area at each      every routed
                                   level, printed to be read against 7% (nothing fails on it)  step of the
                                                                                               flow
IR drop sum                        the slice's and the top's static drop added on each rail,   ``make
                                   at most 3% of the supply                                    signoff``
ECO constraints and flops          the ECO's mode constraints state 10 ps of hold              ``make
                                   uncertainty and the 100 ps slew limit and are otherwise     eco-check``
                                   the base's, and no flop or macro of the ECO revision
                                   moved from its place in the base
=================================  ==========================================================  ==============

The floorplan and scan check is described in the Floorplan and scan check record, the two
simulations in the Reset and scan shift record, and the flat timing in the Top to GDS record. The flow's
routed steps print the hold buffers' count and share of cell area with their other figures.

RTL freeze
----------

The RTL is frozen from the commit that adds this section. The last changes before it came from the first
whole sign-off runs, which found the handshake and mirror assertions armed before a first reset in
gate-level runs from random starts. A later change to ``rtl/`` needs a reason from a sign-off report, a
review finding or a failing test, named in its commit message. Two changes came after the freeze, both
from this section's Open points: the exchange detector and the wider carrier loop gain range. Release 1.0
(the release run of commit 67366b9) holds the RTL as it stood then, and its ECO revision changes no RTL.
Release 1.1 adds the clock gates of the Clock gating section, from its power plan and that plan's review
(Design review, Review of release 1.1).

Open points
-----------

Exchanged polarizations (closed). Blind acquisition could converge with X and Y exchanged, and then neither
carrier loop locked. The carrier recovery now detects the exchange from the pilots and corrects it by
exchanging the loops' pilots and the symbol output lanes (Exchanged polarizations). The Model convergence
record shows the 90 degree and exchanged links locked with the sent X on ``sym_x*``, and no exchange
declared at 0 degrees. The cases rotation0 to rotation90 and exchange hold the same links, and the
testbench's ``links`` run drives them on the RTL.

The adaptation is slow (narrowed). With the earlier step range a tap moved by at most 1/16 of its LSB per
cycle, and the 30 and 60 degree links did not separate within 4,000 input cycles. MU now reaches -4, one
tap LSB per cycle, and the acquisition schedule of the Configuration section steps it down from CMA to DD.
In the model's 4,000-cycle runs the 30 and 60 degree links reach DD with an MSE of 30 and 37 (SER 0.08
and 0.12), against 15 for the unrotated link, whose own error fell from 23. What remains is the time that
the blind modes need to separate a partly rotated link on this shaped constellation. The 4,000-cycle
schedule gives them 2,500 input cycles, and the shorter schedules that fit in 1,500 cycles (CMA for 250 to
600 cycles and DD from input cycle 700 to 1,100) did not separate these links in the model. Within
the 1,500 cycles of the polarization cases the 30 and 60 degree links reach DD with an MSE of 66 and 111
(SER 0.24 and 0.45), so these cases hold a link that is still separating rather than a clean DD result.

Carrier loop bandwidth (closed). The fixed 12-bit shift of pe limited the loop to a few kilohertz of
laser linewidth. The shift is now 16, the largest that the phase word holds, and the gain settings of the
Loop gains table follow 100 kHz at pilot periods 8 to 64, with the setting for period 32 as the reset value.
The Model convergence record shows the runs, and the linewidth case holds one at the reset gains, which the
testbench's ``links`` run drives. The other rows' gains run in the bench only on links with the acquisition
link's small phase noise (periods 9 and 10 in ``pilot9`` and ``pilot10``, 16 in ``gaps`` and the polarization
cases), the period-64 setting in none, so their 100 kHz tracking is shown in the model's record alone.

The exchange detector at 30 and 60 degrees. The detector judges only which lane holds more of which
polarization, and leaves the separation to the equalizer. At 30 degrees it declares no exchange, and at 60
degrees it declares one after its first three windows, after which the equalizer separates the lanes
in the exchanged order. In the 4,000-cycle runs both links end with the sent X on ``sym_x*`` and both
carrier loops locked, at an RMS phase error of 3.4 degrees against 2.1 for the unrotated link. Near 45
degrees either decision is right, but a decision taken while the lanes are still mixed is not revised once
the equalizer has separated them, unless the pilots then show the lanes exchanged for three more windows.
