Dolina-DLSYNC specification
===========================

Dolina-DLSYNC (top module ``dlsync``) is the downlink timing synchronizer of a
5G TDD handset modem. It takes four receive antennas from the digital front
end, finds the frame timing by correlating against a known preamble, reports
that timing on the north port and hands a time-aligned, fractionally
resampled stream to the FFT on the east port. The modem carries two
instances, one per component carrier, so the block is hardened once as a
single flat level and delivered with its own abstract and timing views.

The block is built in ASAP7 and closed at 1,125 MHz at the SS corner
(0.63 V, 100 C), and the same layout is also signed off at 1,062.5 MHz as a
slower grade. Ports, registers and the register-port protocol are in
:doc:`interface`. The algorithms follow the thesis on downlink timing
synchronization for the GMC-TDD-XDMA system, chapter 4 (frame
synchronization, integer and FIR interpolation) and chapter 5 (the
polyphase correlator and the hardware split).

Data flow and rates
-------------------

The west port delivers one time sample per ``clk_dfe`` cycle: four antennas of
16-bit I and Q in 128 bits. At 245.76 MHz that is 983.04 M antenna-samples
per second. The core runs one antenna-sample per ``clk_core`` cycle, so at
1,125 MHz it is busy 983.04 / 1,125 = 87.4% of cycles (92.5% at 1,062.5 MHz)
and handles each time sample in four consecutive cycles, antenna 0 first. Time
samples therefore reach the core at least four core cycles apart, and on
average 4.58 cycles apart (4.32 at 1,062.5 MHz).

.. code-block:: text

   west (clk_dfe) -> input FIFO -> rounding -> correlator -> energy window -> timing controller -> north
                          \                                                           |
                           +--> delay buffer -> interpolator -> output stage (clk_half) -> east

===================== ============================================================ ===================== ===========
Module                Function                                                     Clock                 Plan (cells)
===================== ============================================================ ===================== ===========
``dlsync_input``      dual-clock FIFO, restart handling, rounding to 2-bit I/Q     ``clk_dfe``, core     3,000
``dlsync_correlator`` sample windows, taps, complex products, two adder trees      ``clk_core``          24,000
``dlsync_energy``     squared magnitude, antenna sum, sliding sum, accumulation    ``clk_core``          6,000
``dlsync_control``    frames, peaks, fraction, lock, north result                  ``clk_core``          3,000
``dlsync_resampler``  delay buffer, coefficient phase, 4-tap interpolator          ``clk_core``          10,000
``dlsync_output``     pairing and the east port                                    core, ``clk_half``    1,000
``dlsync_registers``  register port, handshake crossing, registers, host access    ``clk_reg``, core     3,000
===================== ============================================================ ===================== ===========

SRAMs, clock gates and synchronizers are reached only through the wrappers
``dlsync_sram_*``, ``dlsync_clock_gate``, ``dlsync_sync`` and
``dlsync_reset_sync``.

Notation
--------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right,
``sat(x, lo, hi)`` clamps x to [lo, hi], and ``floor`` rounds toward minus
infinity. Register fields are written in capitals (``WIN_START``) and are
defined in :doc:`interface`.

Stream, frames and restarts
---------------------------

Samples are accepted at the west port on a ``clk_dfe`` edge with ``dfe_valid``
high. ``dfe_slot`` is read only with ``dfe_valid`` and marks the first sample of
a frame (the slot marker).

The core keeps a frame sample index *n*. The sample that carries a slot
marker has n = 0, and every later accepted sample adds one (n saturates at
65,535).

A *restart* happens after every reset that clears the FIFO (``rst_core_n`` or
``rst_dfe_n``) and whenever ``ENABLE`` rises. On a restart the core clears the
correlator's sample windows, the energy history and the delay buffer's fill
count, and it discards every sample until the first accepted sample that
carries a slot marker. Samples presented in the first sixteen ``clk_dfe``
cycles after ``rst_dfe_n`` or ``rst_core_n`` is released may be dropped or may
get through ahead of the restart, and so may samples in flight when either
reset arrives. From the marker
on, every accepted sample enters the datapath in order. The reference model
therefore starts each stream at its first slot marker with all history zero.

The FIFO cannot overflow while ``clk_dfe`` is within its specified frequency,
because the core drains one word every four cycles. The block does not
detect an overflow.

Input rounding
--------------

Each antenna's I and Q are rounded to two bits for the correlator:

.. code-block:: text

   half = (ROUND_SHIFT == 0) ? 0 : 1 << (ROUND_SHIFT - 1)
   r    = sat((v + half) >>> ROUND_SHIFT, -2, 1)

The sum ``v + half`` is formed in 17 bits, so it cannot wrap. The rounded
sample of antenna a at index n is x_a(n) = rI + j rQ. Samples before the
latest restart's slot marker are zero.

Correlator
----------

The taps of the active preamble are 4-bit signed I and Q values t_k = tI_k +
j tQ_k, k = 0 to ``TAPS`` - 1. The correlation at sample n is

.. code-block:: text

   C_a(n) = sum over k = 0 .. TAPS-1 of  x_a(n - 2k) * conj(t_k)
   CI = sum(xI * tI + xQ * tQ)
   CQ = sum(xQ * tI - xI * tQ)

so sample n - 2k meets tap k, and only the 64 samples of the same phase as n
take part. With x in [-2, 1] and t in [-8, 7] each product lies in [-14, 16],
each sum holds 2 x ``TAPS`` = 128 terms, and CI and CQ fit 13-bit two's
complement (at most 2,048 in magnitude). The sample window of each antenna
holds the 128 newest samples and shifts once per time sample. The products
are sign and shift selections, and each of the two sums is a carry-save tree
with one carry-propagate adder at the end.

``TAPS`` is a parameter of ``dlsync``, 48 to 64, planned at 64. A preamble is
always stored as 64 taps, and a smaller ``TAPS`` uses taps 0 to ``TAPS`` - 1.

Preamble memory and tap loading
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64x256 SRAM holds 32 preambles of two words. Word 2p holds taps 0 to 31 of
preamble p and word 2p+1 taps 32 to 63. Tap k sits in bits
[8(k mod 32) + 7 : 8(k mod 32)] of its word, with I in the upper four bits.

The taps are reloaded from preamble ``PREAMBLE`` at every accepted slot marker.
The new taps are in use from sample n = 2 of the frame, and the taps in use at
n = 0 and n = 1 are not specified. ``WIN_START`` is at least 33, so every
position that the controller reads uses the frame's own taps (the sliding sum
of a position reaches 15 samples back). A change of ``PREAMBLE`` or of the
preamble memory therefore takes effect at the next slot marker. Before the
first slot marker after a core reset every tap is zero.

Energy window
-------------

For each sample n the energy unit forms the antenna-summed energy and its
sliding sum over 16 path delays:

.. code-block:: text

   E(n) = sum over a = 0..3 of (CI_a(n)^2 + CQ_a(n)^2)        26 bits unsigned
   W(n) = E(n) + E(n-1) + ... + E(n-15)                        30 bits unsigned

E is formed by an accumulator that sums the four antennas in four consecutive
cycles, and the accumulator closes in one cycle. W is kept as a running sum
with a 16-entry history of E. E of samples before the restart's marker is 0.

Search window and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The search window has N = 2^``WIN_LOG2`` positions (32 to 4,096). Position d
is the sample n = ``WIN_START`` + d, the newest sample of its correlation
window. Positions 0 and N-1 are guards: they are accumulated but never
reported.

Every search frame writes A(0) to A(N-1) to the SRAMs, and track frames write
nothing. In search, W is accumulated over F = 2^``FRAMES_LOG2`` frames (1 to 16) in the
four 256x128 energy SRAMs, 32 bits a position, with saturation at
2^32 - 1:

.. code-block:: text

   A(d) = W(WIN_START + d)                         first frame of an accumulation
   A(d) = min(A_old(d) + W(WIN_START + d), 2^32-1) later frames,   d = -1 .. N-1

Position d is held in bank d[3:2], word d[11:4] and lane d[1:0] (bits
[32 d[1:0] + 31 : 32 d[1:0]]). One read-modify-write serves four positions,
and consecutive groups of four use different banks. The position just before
the start guard (d = -1) is accumulated in a register, so that the first
difference at the start guard uses the same number of frames as every other
position.

Timing controller
-----------------

The controller is in one of two states, search and track. After a core reset,
and whenever ``ENABLE`` rises, it is in search and unlocked. A restart caused
by ``rst_dfe_n`` alone keeps the state, the lock, the count of track misses and
the applied delay, but voids the frame in progress.

Frames
~~~~~~

A frame starts at an accepted slot marker. Its window ends with the end
guard's sample (n = ``WIN_START`` + N - 1 in search). A frame is *void* when a
restart or another slot marker comes before its end guard. A void frame adds
nothing that is kept, gives no strobe and counts toward neither lock nor
loss of lock. In search, a void frame also discards the accumulation: the
next complete frame is again the first of F. After its window a frame waits
for the next slot marker. A missing or late marker therefore only delays the
next frame, and a second marker before the end guard voids the frame and
starts a new one. Frames must be at least ``WIN_START`` + N + 32 samples long,
unless a slot marker before the end guard voids them.

Peaks, timing and fraction
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each evaluated window (the last frame of a search accumulation, or a track
frame) gives A(d) for d = -1 .. N-1 (N = 32 in track, where A = W of that frame
alone). The controller forms the first difference

.. code-block:: text

   D(d) = A(d) - A(d-1),  d = 0 .. N-1          33 bits signed

and finds, with the earliest position winning every tie:

#. the peak of the windowed energy, dW = argmax of A(d) over d = 1 .. N-2;
#. the path entry, m = argmax of D(d) over d = max(1, dW-15) .. dW, which are
   the positions summed by the peak of W;
#. the fraction from m's neighbours L = D(m-1), C = D(m), R = D(m+1):

.. code-block:: text

   num = R - L
   den = 2 * (2C - L - R)
   q   = 32                                      if 2|num| >= den
   q   = floor((128 |num| + den) / (2 den))      otherwise
   t64 = 64 m + sign(num) * q                    in 1/64 of a sample

The timing is ``position`` = t64 >>> 6 and ``fraction`` = t64 mod 64, in search
coordinates (in track the window's first position p0 is added to the
position). Taking the timing from D rather than W matters because W is flat
over the 13 positions that fully contain a path, while D = P(d) - P(d-16)
peaks where the strongest path enters the window. Restricting m to the 16
positions summed by the peak of W keeps a strong lone echo away from the
energy that decides the lock.

Lock test
~~~~~~~~~

Let k = ``WIN_LOG2`` and f = ``FRAMES_LOG2``. ``THRESH`` is the lock threshold as a
multiple of the mean energy, in sixteenths.

.. code-block:: text

   search: pass if (A(dW) << (k + 4))     > THRESH * SUMA,   SUMA = sum of A(d), d = 0 .. N-1
   track:  pass if (A(dW) << (k + 4 + f)) > THRESH * SUMA_held

SUMA is held from the last search evaluation. In track the peak of one frame
is scaled by the F frames behind the held mean, so an unchanged signal
passes in track exactly when it passed in search.

States and strobes
~~~~~~~~~~~~~~~~~~

================ ============================================ ==============================================
Evaluation       Pass                                         Fail
================ ============================================ ==============================================
search           lock, enter track, report and apply timing   stay in search, report timing, restart the
                                                              accumulation
track            report and apply timing, clear miss count    count a miss, report the timing in use; after
                                                              ``LOSS_FRAMES`` misses in a row unlock and
                                                              return to search
================ ============================================ ==============================================

Every evaluation gives one ``tim_strobe`` cycle, with ``tim_timing`` =
{position[11:0], fraction[5:0], sequence[5:0]} and ``tim_lock`` updated in the
same cycle. The first strobe after each restart, including one caused by
``rst_dfe_n`` alone, carries sequence 0, and each later strobe adds one. The
timing in use is the last timing that passed its lock test, whether or not its
delay was in range. It places the track window, and a track miss reports it
again. A failed search reports its own estimate with ``tim_lock`` low. From
release 2.3 the strobe of a track evaluation that unlocks also sets the status
flag ``UNLOCK`` (Release 2.3).
In track the window is the 32 positions from p0 = sat(position - 16, 0,
N - 32) of the timing in use, that is samples ``WIN_START`` + p0 to
``WIN_START`` + p0 + 31.

The strobe leaves at most 30 ``clk_core`` cycles after the end guard's sample
is presented at the west port.

Resampler
---------

The delay buffer holds the last 1,024 time samples (16-bit I and Q of four
antennas) in four 256x128 SRAMs. The k-th sample written since a restart goes
to slot t = k mod 1,024 (k = 0 for the slot marker's sample), in bank t[1:0],
word t[9:2], with antenna a in bits [32a + 31 : 32a].

The applied delay T, in 1/64 of a sample, counts back from the newest sample.
After a core reset and while ``ENABLE`` is low, T = 64 and no symbol alignment
holds. A timing that is applied gives, with ``BASE`` as it stands at the
strobe,

.. code-block:: text

   T  = 64 * BASE - (64 * position + fraction)
   Di = T >> 6                (integer delay)
   ph = T mod 64              (coefficient phase)

and is applied only if 64 <= T <= 65,407 (Di from 1 to 1,021). Otherwise it is
reported on the north port but not applied, and the status flag ``RANGE`` is
set. The frame start then leaves the resampler at sample ``WIN_START`` + ``BASE``
of the frame, whatever the arrival time. T is signed, so a position beyond
``BASE`` gives a negative T, which is out of range. ``RANGE`` is set only by a
timing that passed its lock test. A new T takes effect, together with
its phase's coefficients, from the 16th sample after the end guard of the
window that produced it. ``ALIGNED`` and ``APPLIED`` change at that sample.
A loss of lock clears ``ALIGNED`` at its strobe, and ``fft_sym`` of samples
presented between that frame's end guard and its strobe is not specified. The
outcome of a restart, or of ``ENABLE`` falling, between an end guard and its
apply point is not specified.

Each output sample of antenna a at sample n is

.. code-block:: text

   y = sat((h0 x(n-Di+1) + h1 x(n-Di) + h2 x(n-Di-1) + h3 x(n-Di-2) + 256) >>> 9, -32768, 32767)

for I and Q alike. The coefficients h0 to h3 of phase ph come from the two
64x21 SRAMs: memory A holds h0 in bits [9:0] and h1 in bits [20:10], memory B
holds h2 in bits [10:0] and h3 in bits [20:11], all signed, in units of 1/512.
They are read when a delay is applied (and when ``ENABLE`` rises) and held, so a host
write to a coefficient takes effect at the next applied delay.

An output is valid when the oldest sample it reads was written after the
latest restart, that is when at least Di + 3 samples have been written since
the restart. Once valid, every time sample gives exactly four output
antenna-samples.

Symbol marker
~~~~~~~~~~~~~

``fft_sym`` marks the first transfer of a time sample that starts a symbol. A
symbol counter is cleared at sample n = ``WIN_START`` + ``BASE`` of every frame
and otherwise counts modulo ``SYM_LEN``. After ``SYM_LEN`` is lowered to or
below the counter's value, ``fft_sym`` is not specified until the counter is
next cleared. ``fft_sym`` is high when the counter is zero, the counter has
been cleared since the latest restart, and a locked timing has been applied and
the lock not lost since.

Output stage
------------

The resampler makes one antenna-sample per core cycle, and a ``clk_half``
register samples only every second core cycle, so pairs are formed in
``clk_core``. Antennas 0 and 1 go out in one transfer with ``fft_ant`` low, then
antennas 2 and 3 with ``fft_ant`` high. ``fft_data[31:0]`` holds the even antenna
and ``fft_data[63:32]`` the odd one, I in the upper 16 bits of each. A 64-bit
pair register loads on the core edge just before a ``clk_half`` edge. A time
sample whose outputs start on the wrong phase waits one core cycle in a
one-entry skid register, which never overflows because time samples are at
least four core cycles apart. The core learns the half-rate phase from a
toggle register in the ``clk_half`` domain. ``clk_half`` is edge-aligned with
``clk_core``, so the crossing is a timed synchronous path.

Clocks, resets and modes
------------------------

============ ============= ============ ===================== ===============================================
Clock        Frequency     Period (ps)  Source                Notes
============ ============= ============ ===================== ===============================================
``clk_core`` 1,125 MHz     888.889      modem PLL             most of the logic and every SRAM
``clk_half`` 562.5 MHz     1,777.778    clock controller      ``clk_core`` / 2, edge-aligned, timed with it
``clk_dfe``  245.76 MHz    4,069.010    front end             asynchronous
``clk_reg``  250 MHz       4,000        control fabric        asynchronous
============ ============= ============ ===================== ===============================================

At the slower grade ``clk_core`` runs at 1,062.5 MHz (941.176 ps) and
``clk_half`` at 531.25 MHz (1,882.353 ps). The other clocks and the port
budgets are the same at both grades.

Each domain has its own active-low reset, synchronized in its own domain and
then used synchronously, because the kit's scan flip-flops have no
asynchronous reset. What each reset alone does is stated in :doc:`interface`.

The modes are ``func`` and ``shift``. In ``shift`` every clock port runs at
100 MHz from one tester source and ``scan_en`` is 1. The design has full scan
in 16 chains, stitched by location after placement, and the clock gates use
the kit's ICG cell with its test enable on ``scan_en``. From release 1.1 each
chain ends in an AND gate with ``scan_mode`` ahead of its output buffer, so
``scan_out`` is 0 whenever ``scan_mode`` is low, as the RTL describes it.

Size
----

The first synthesis counted the cells of each unit with the units kept apart
(``make synth-counts``, RTL of commit ``5974df2``). ``TAPS`` is at its largest
legal value of 64, so the design cannot come nearer the planned 50,000 cells by
this parameter. It stays at 33,406 cells after flat synthesis and 37,355
placed cells after scan, the clock tree and repair (run ``signoff-4``), with
every function whole. No logic is added to reach a size.

===================== ======= ======== ========== ========== ========
Unit                  Plan    Cells    Registers  Area (um2) To plan
===================== ======= ======== ========== ========== ========
``dlsync_correlator`` 24,000  11,036   3,344      1,900.2    -54%
``dlsync_energy``     6,000   2,606    802        434.8      -57%
``dlsync_control``    3,000   8,817    1,634      1,246.0    +194%
``dlsync_resampler``  10,000  8,129    1,048      1,139.4    -19%
``dlsync_input``      3,000   2,943    1,219      554.3      -2%
``dlsync_output``     1,000   545      211        84.9       -46%
``dlsync_registers``  3,000   1,099    319        161.6      -63%
top and wrappers              55
total                 50,000  35,230
===================== ======= ======== ========== ========== ========

The correlator is smaller than planned because each product of a 2-bit
sample and a 4-bit tap is a sign and shift selection that feeds a carry-save
tree directly, and half of each window's stages need no inverter. The
controller is larger because the path entry is searched over the 16 positions
summed by the peak of W with both neighbours kept, and the fraction is an
exact division over several stages. The flat netlist has fewer cells than the
sum, because synthesis merges across unit boundaries.

Timing budgets
--------------

Per-stage budget
~~~~~~~~~~~~~~~~

A register-to-register stage on ``clk_core`` at SS must fit

.. code-block:: text

   888.9 - 30 (setup uncertainty) - 25 (scan flip-flop setup) >= 1.05 x (clock-to-Q + logic + wire)

With a clock-to-Q of about 80 ps this leaves 714 ps for logic and wire, before
clock skew and the spread of the tree. Every stage is therefore designed for at
most 700 ps of logic and wire. A clock-gate enable must arrive earlier, because
the gate's latch closes on the rising edge and its own setup is larger, so its
budget is 620 ps. SRAM read data leaves the macro 218 ps after the clock and
needs 50 ps of setup, so it is registered right after the macro, and every
SRAM input is driven from a register.

Strobe latency
~~~~~~~~~~~~~~

The frame strobe must leave at most 30 ``clk_core`` cycles after the end guard's
sample is presented at the west port. The FIFO entries are the west boundary
registers, so the budget starts at the port. The plan and the cycles that the
bench measured on the RTL are:

============================================================= ======= =======================
Step                                                          Plan    RTL
============================================================= ======= =======================
presented at the port until the ``clk_dfe`` capture edge       4.6     4.6 at most
FIFO crossing, read, rounding and window shift                3       included in the total
correlator, antenna 0, plus three cycles until antenna 3      5 + 3   3 + 3
squared magnitude, antenna sum, sliding sum, accumulation     5       4
peak update, fraction, output register                        6       7
margin                                                        3.4
total                                                         30      25 to 26
============================================================= ======= =======================

The first step is one ``clk_dfe`` period, 4.6 ``clk_core`` cycles at
1,125 MHz and 4.3 at 1,062.5 MHz, where the margin is 3.7 cycles. The total is
the range of sign-off's figure ``bench_strobe_latency_cycles`` over the ten
bench runs, the same at both grades (run ``bench-30``), after the controller's
fraction divider was split over more stages so that synthesis meets the clock.

Floorplan
---------

The utilization is 56% (cells, taps and macros over the core) and the core is
1.4 wide by 1 high. The eleven macros take

.. code-block:: text

   8 x 16.72 x 84.00 + 33.25 x 46.80 + 2 x 5.51 x 11.20 = 12,915.3 um2

With the 5,354.5 um2 of cells of the first synthesis (run ``place-1``), the
core is (5,354.5 + 12,915.3) / 0.56 = 32,625 um2, that is 213.7 x 152.7 um. The
flow computes the outline from the netlist in the same way, with the taps
included, and the first run gave a core of 214.5 x 153.4 um.

The 256x128 macros are 84 um tall and have all pins on their west edge in M4,
which runs horizontally, so they stay upright (R0 or MY). Two rows would not
fit in the height, so all eight stand in one row along the south edge, as four
pairs facing each other across a shared pin channel of about 20 um (MY on the
left of each pair, R0 on the right). The energy pairs are in the west half
under the energy window, and the delay pairs in the east half under the
resampler. The channels hold the SRAM interface registers. The preamble SRAM
stands on the north edge west of centre with its pins toward the correlator,
and the coefficient SRAMs stand in the north-east next to the interpolator.

The logic above the macro row runs west to east in data-flow order: the input
FIFO at the west edge, the correlator west of centre, the energy window and the
controller in the middle (the controller close to the ``tim_*`` pins), and the
resampler and the output stage at the east edge. The register block sits near
the ``reg_*`` pins in the north-west. ``clk_core`` and ``clk_half`` enter side by
side at the middle of the north edge, so that their trees start together.

The placer does not keep the input FIFO at the west edge. Its 128-bit words go
on to the resampler's delay buffer in the east as well as to the correlator, so
the FIFO settles north-east of centre (about 150 um from the west edge), and
the ``dfe_*`` wires cross the die to it within their 2,000 ps input budget. The
floorplan picture (``doc/layout_floorplan.png``, drawn under ``build/pictures``
by ``make layout-floorplan-picture`` and copied by ``make doc-pictures``) shows
where each unit's cells lie.

============ ======== ==============================================================
Interface    Edge     Pins
============ ======== ==============================================================
sample       west     ``dfe_*``, ``clk_dfe``, ``rst_dfe_n``
resampled    east     ``fft_*``
timing       north    ``tim_*``
register     north    ``reg_*``, ``clk_reg``, ``rst_reg_n`` (north-west)
clocks       north    ``clk_core``, ``clk_half`` side by side at the middle
test         north    ``scan_*``
============ ======== ==============================================================

Clock trees, power and hold
---------------------------

Signals route on M2 to M7, and M1 only inside the cells. The supply grid has
rails on M1 and M2, straps on M5 and M6 every 5.4 um, straps on M7 and a mesh
on M8 and M9 every 9.6 um, with the block's supply pins on M9 (22 a net). M6
and M8 both run horizontally, so M7 must join them. A via stack from M6 straight
to M9 would leave an M7 landing as wide as the 1.6 um M9 strap, while M7 allows
widths up to 544 nm, so M7 carries 544 nm straps, one of each net every
9.6 um. With M7's 72 nm spacing to wide metal they take 484 of the 3,417 M7
tracks (14.2%, counted on the routed layout of run ``route-4``), and the router
uses the rest. The M5 and M6 straps also cross
the macros, which block M1 to M4 only, and drop onto their M4 supply rails.
The coefficient SRAMs are only 5.51 um wide, so one core M5 strap of each net
would cross them, and all of a macro's current would pass one via of each rail
after up to 1.4 um of thin M4. They get their own M5 straps at 1.08 um, which
put five vias of each net on every rail.

Static IR drop must stay within 3% on each rail, with the SRAM power taken as
4 mW per 256x128, 2 mW for the 64x256 and 0.5 mW per 64x21, on top of their
Liberty power at the workload. The drops of the levels add, so the 3% is split:
the block keeps its own drop, fed at its M9 pins, to at most 1.5% per rail, and
the chip's grid may lose the other 1.5% between the supply and those pins. Run
``signoff-4`` measured 0.91% on ``VDD`` and 0.89% on ``VSS``, both at the
coefficient SRAMs, against 1.78% and 1.97% before their own straps (run
``signoff-3``). The worst standard cell drops 0.61% on ``VDD``. These figures
are estimates, because the SRAMs' power comes from their abstract Liberty
and the assumed figures above.

Skew must be at most 80 ps in every domain, SRAM clock pins included, and
insertion delay at most 350 ps. The ``clk_core`` and ``clk_half`` insertion
delays must lie within 25 ps of each other, so the smaller ``clk_half`` tree is
padded at its root. The SRAMs' Liberty has one table, so their 50 ps hold
applies at every corner while the flip-flops and the tree get faster at FF.
The SRAM clock pins must therefore be driven at least 27 ps ahead of the
flip-flops at FF, which meets the hold with the flip-flops' minimum
clock-to-Q and helps the read paths. The tree's delays at FF are about half of
those at SS, and the advance shrinks with them, so the flow aims at about 61 ps
of advance at SS. The 45 ps of the plan would leave about 23 ps at FF. The spread of all sinks, SRAM pins included, must still
stay within 80 ps (70.1 ps at SS in run ``signoff-4``).

Hold buffers must stay under 10% of the standard-cell area. The plan spends
it as follows, with the delay cell ``HB1xp67`` of 0.058 um2:

=========================================== ================================ ==============
Source                                      Plan                             Share
=========================================== ================================ ==============
SRAM inputs, fallback of one cell a pin     1,426 pins x 0.058 = 83 um2      1.6%
``clk_core`` to ``clk_half``, two a bit      about 70 bits x 2 x 0.058        0.2%
scan chains, by chain order                 a few per domain join            under 0.1%
=========================================== ================================ ==============

The shares are of the 5,354.5 um2 of cells of run ``place-1``. Run
``signoff-4`` measured 0.41% in all (``make hold-report``, 325 buffers): 0.17%
on scan inputs, 0.11% within ``clk_reg``, 0.10% within ``clk_core``, 0.01% at SRAM
inputs and less than 0.01% between ``clk_core`` and ``clk_half``. The SRAM clock
advance made the fallback of one cell a pin unnecessary.

The flow repairs hold at both corners to a margin of 8 ps after the tree and
at global route, which is the placement estimate's error against extraction
(3 ps at 95% of the scan inputs, run ``hold-1``) plus 5 ps that flat timing at
the chip can take from a block's hold. The routed ECO times extracted wires and
repairs to 5 ps. The chains are stitched after the first placement, before the
tree exists, so after the tree each chain segment between lockup latches is
put in a new order, flops of one leaf net together. That cut the steps along
the chains that change clock net from 3,637 to 587 of 8,566. Before both
changes, run ``signoff-3`` had 4.33% of hold buffers, 3.85% of them on scan
inputs.

Release 1.1
-----------

Release 1.1 differed from release 1.0 at two places of the ports. Each
``scan_out`` bit is 0 while ``scan_mode`` is low, and the ``ID`` register read
0x444C_5302. It was made as an ECO on the routed 1.0 database (16 ``AND2``
gates at the chain ends, four buffers of ``scan_mode`` and nine gates for the
``ID`` value), with the 1.0 RTL, constraints and layout scripts unedited and a
sign-off configuration of its own that kept placement, clock tree, pins and
outline frozen. Its ECO stage, patches and configuration start from the 1.0
database, so they stay at commit ``c8cc43f`` and are not part of release 2.0.
The slack of every path that the ECO touched is in ``runs/eco-3.rst``.

Release 2.0
-----------

Release 2.0 cuts the power of the SRAM clocks. It is a new layout from the RTL
in the same outline, with the same macro places and orientation, 16 scan
chains, power grid, routing layers, modes and limits. The pins keep their
edges, layers and groups, but the pin placer put several of them at new
positions along their edges. Release 2.1 puts every pin back where release 1.1
has it (Release 2.1). At the ports it differs
from release 1.1 only in the ``ID`` value, 0x444C_5303 (:doc:`interface`,
Register map). The change of release 1.1 is now part of the RTL, the reference
model and the scan insertion: the stitch puts an ``AND2`` of the chain's end
and ``scan_mode`` ahead of each ``scan_out`` port.

SRAM clock gates
~~~~~~~~~~~~~~~~

The SRAMs' Liberty charges 1.345 pJ at every clock transition whatever
``ce_in`` is, so in release 1.1 their clocks took 31.4 mW, while few edges
access them. Each SRAM wrapper now clocks its macro through
``dlsync_clock_gate``, enabled by the registered ``ce`` of the access. The
register that drives ``ce`` is loaded one cycle ahead of the access and is
reset, so the gate's latch takes a known enable while the clock is low ahead of
each edge, and no gate opens on an unknown enable after reset. ``scan_en``
opens every gate while the chains shift, as at the other clock gates.

The address, write-enable and write-data registers of each SRAM load only for
an access of that SRAM, so the pins of an idle SRAM stay still. The four delay
banks and the two coefficient memories shared these registers, and each now has
its own copies. Each energy bank has its own address and write enable, while
the four energy banks share one write-data register, loaded only for a write,
because a copy for each bank would cost 384 flip-flops that the fixed outline
cannot take. An idle energy bank's data pins therefore changed when another
bank was written, on 0.2% of the edges, until release 2.1 gated each bank's
data (Release 2.1). The new registers add 439 flip-flops, each
group of eight or more behind a clock gate of its own.

The resampler reads one time sample per time sample in steady state. Its
history holds the four taps of each antenna. When a sample follows the
previous one at the same delay, the three older taps are those of the previous
sample, so only the newest tap, x(n - Di + 1), is read, from bank
(oldest + 3)[1:0], and the history shifts by one. All four taps are read again
after a new delay (which includes ``ENABLE`` rising), after a restart, after a
sample that made no output, and after a host write to the delay buffer. The
sample written at a slot is never one of the three older taps, because the
applied delay Di lies between 1 and 1,021, so the shifted history equals what
four reads would give. Each delay bank is then accessed by one write and one
read per four time samples, about 12% of the ``clk_core`` edges at full rate
instead of 29%.

Register clock gates from synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Besides the gates that the RTL places, synthesis turns the enables of
registers into clock gates of the kit's ``ICGx1``, where the enable arrives in
time for the gate's check: 65 gates over 367 register bits, mostly the host
registers of ``clk_reg`` and ``clk_core``, the SRAM address registers and the
peak capture. Registers whose enable lies on a late path, such as the
resampler's coefficient digits, keep their hold multiplexer. The RTL is
unchanged, and the equivalence of netlist and RTL holds. Synthesis ties each
new gate's test enable to 0, and the scan swap puts it on ``scan_en``, so that
every gate opens while the chains shift; ``make sram-clocks`` fails the layout
when any clock gate's test enable does not come from ``scan_en``. The gates
take the logic power from 10.71 to 10.32 mW at the workload (runs
``signoff-9`` and ``signoff-10``, estimates).

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

The flow takes each SRAM clock pin and its gate off the clock net before the
tree is built and builds the branch itself afterwards: a feed buffer at a tap
of the register tree, the gate, a driver buffer and the SRAM pin. The gate is
found from the pin, as the driver of its net, and kept. The kit's ``ICGx1``
cannot drive the 25 fF SRAM pin within the slew limit (about 190 ps of delay
and 370 ps of slew at SS), so the driver stays between the gate and the pin,
and the gate is placed beside it in the pin channel. The branch takes about
110 ps, and the flow chooses tap and sizes so that the pin keeps its advance of
about 61 ps at SS and at least 27 ps at FF (Clock trees, power and hold). The
gate's clock leads the flip-flops' by the advance, the driver and the gate, so
the enable has about 941 - 30 - (61 + 31 + 45) - 70 ps of setup, less 5% OCV,
about 680 ps from its register. ``make sram-clocks`` fails the layout when an
SRAM clock pin is not driven through its own gate, by buffers only, with the
gate's enable from the same register as the SRAM's ``ce_in``.

Power targets
~~~~~~~~~~~~~

Sign-off's power figure averages the whole workload run, whose first half is
the host's set-up with the datapath idle. Release 2.0 must give at most
50.0 mW there, with the logic (sign-off's power less its macro power) at most
10.5 mW, and at least 30% less than release 1.1 over the bench's steady window
(the interval that the throughput figure uses). Sign-off's own power check
measures that window (``signoff/dlsync_steady.toml``). Of every SRAM's power,
35.0 mW in all is the figure that the limits assume for the drop analysis,
which no design change moves.

Release 2.1
-----------

Release 2.1 is release 2.0's RTL and power in a new layout whose every pin
stands exactly where release 1.1's does, so that a top laid out to the pins of
releases 1.0 and 1.1 takes it unchanged. The outline, macro places and
orientation, 16 scan chains, power grid, routing layers, modes, port budgets,
locked limits and locked bench are those of release 2.0, and ``ID`` stays
0x444C_5303, since the function at the ports is unchanged.

Pins from a table
~~~~~~~~~~~~~~~~~

The pins are an input of the layout, no longer an output of the pin placer.
``flow/pins_release_1.1.csv`` holds every signal pin of release 1.1 (name,
direction, edge, layer, place and shape), and ``flow/srams_release_1.1.csv``
its SRAM places. Both are generated by ``scripts/pin_table.py`` from the routed
DEF of release 1.1 rebuilt at its commit ``c8cc43f`` (run ``pins-1``). The pins
of 1.0 and 1.1 are the same, since the ECO of 1.1 kept them. The pin hook
places every pin from the table as a fixed pin before the pin placer, which
then has none to place, and checks the side and group rules of the table under
Floorplan against the table's places. A hook after the pin placer stops the run
if any pin differs from the table. ``make pin-faults`` shows each of these
checks failing on a planted fault.

Sign-off judges the pins of every layout with its frozen check, which keeps
pins, pin order, outline and placement against a start. The start is a DEF that
``make`` writes from the two tables and ``flow/outline.mk``: the die, rows over
the core, the eleven SRAMs and the pins, and nothing else
(``build/pins/release_1.1.def``). So placement here means that no SRAM moved.
The real 1.1 database was not taken as the start, because rebuilding it would
add the layout of release 1.0 and its ECO to every sign-off, from the scripts
of another commit, while the written start holds exactly what the check keeps.
Run ``pins-1`` showed the written start equal to the rebuilt 1.1 database by
the same check, and saw it fail on a layout with one pin moved by one track.

Scan flop sizing
~~~~~~~~~~~~~~~~

With 1.1's pins the resampler's placement came out wider, and its
multiplier paths failed by up to 88 ps after the tree. Each such path starts at
a ``history`` register, a scan flop of drive 1 whose output takes about a fifth
of the period into 15 fF, and the repairs could not size it, because the flow
barred every scan flop. They moved the cones behind it to SLVT instead (26.9%
of the cells, logic 10.75 mW, run ``route-13``). The repairs may now size scan
flops after the scan swap, except those of the other clock polarity and those
on SLVT, since the repairs put the busiest flops on SLVT at drive 4 (runs
``route-14`` to ``route-17``).

Energy banks' write data
~~~~~~~~~~~~~~~~~~~~~~~~

The four energy banks still share one write-data register, but each takes it
through an AND with its own registered ``ce`` and ``we``, so a bank's data pins
stay at 0 except in the cycle of a write to that bank. In release 2.0, 15,006
of the workload's 20,008 data-pin changes were at idle banks, about 6 uW at the
SRAM pins by their Liberty view over the workload and 12 uW over the steady
window (estimates; sign-off's power report charges no power on SRAM data
pins). The gates cost 388 cells and 39.7 um2 at synthesis, and the starting
utilization rises from 56.71% to 56.79% (``make check-targets``, run
``route-17``), within its tolerance.
``make sram-data`` checks on the RTL that no SRAM's write data change between
two edges at neither of which it writes, over the nine bench runs: none at any
of the 11 SRAMs (run ``sram-data-1``), against 862 to 873 edges at each energy
bank with release 2.0's RTL. Measured from sign-off's power by instance
(``make gate-cost``), the gates save 3.8 uW over the workload and 7.7 uW over
the steady window at the data pins, less than the estimate above because the
written bank's pins now also return to 0 after each write, and cost 1.9 and
3.7 uW themselves in release 2.1's layout (run ``gates-1``) and 2.2 and 4.3 uW
in release 2.2's (run ``signoff-17``), so they stay.

Release 2.2
-----------

Release 2.2 adds spare cells to the base layers, so that a later functional
change of a few gates and flip-flops can be made in the metal and via layers
alone, and fixes at their cause the margins that release 2.1 left thin. It is
a new layout of release 2.1's RTL. Function, ports, pins, outline, SRAM
places, modes, the 16 scan chains, power grid, routing layers, port budgets
and every limit are those of release 2.1, and ``ID`` stays 0x444C_5303.

Spare cells
~~~~~~~~~~~

A spare cluster holds 24 cells of the kit's RVT library:

=================== ============== ==========================================
Cells               Master         Connection
=================== ============== ==========================================
4 NAND2, 4 NOR2     ``NAND2x1``,   inputs on the cluster's tie-low net,
                    ``NOR2x1``     outputs open
4 inverters,        ``INVx1``,     the same
2 buffers           ``BUFx2``
2 AOI22, 2 OAI22,   ``AOI22x1``,   the same
1 XOR2              ``OAI22x1``,
                    ``XOR2x1``
1 TIELO, 1 TIEHI    ``TIELOx1``,   TIELO drives the cluster's tie-low net,
                    ``TIEHIx1``    TIEHI drives nothing
1 clock gate        ``ICGx1``      clock from the domain's ungated root,
                                   enable tied low, test enable on
                                   ``scan_en``
2 scan flip-flops   ``SDFHx1``     clock from the gate, D tied low, SE on
                                   ``scan_en``, SI and QN in the chain
=================== ============== ==========================================

A cluster stands on three rows and is 2.858 um2, and every report counts the
spares apart from the design cells. The count follows from the utilization
target of 56% with its tolerance of one point, which the check judges on the
synthesized cells, taps and SRAMs plus the spares counted from the placed
layout. The clusters fill what the tolerance leaves below 57.00% over the
synthesized cells, in whole clusters, less one, so that the check is not
decided by the last cluster's rounding. The figures are those of release
3.2's synthesis (``make synth``, run ``synth-5``) as the utilization check
counts them:

================================== ==========
Item                               Area (um2)
================================== ==========
Synthesized cells (34,719)         5,574.7
Taps                               129.0
SRAMs (11)                         12,915.4
Sum, 56.73% of the core            18,619.1
Core                               32,819.4
57.00% of the core                 18,707.1
Left below 57.00%                  88.0
================================== ==========

The 88.0 um2 hold 30 whole clusters (30.79), so the flow places 29 (696
cells, 82.9 um2), and the starting utilization with them is 56.98% (``make
check-targets`` on the first layout, run ``route-30``). The count is
``SPARE_CLUSTERS`` of the flow settings.

Synthesis runs at high effort, which also builds at the default effort and
keeps the better netlist (for release 3.2 the high-effort build, with the
default's rated 0.4% worse, run ``synth-5``). The default effort alone gave
release 3.1's RTL 5,653.2 um2 of cells (56.97%, run ``synth-4``), which would
have left 9.5 um2, or two clusters by the rule, fewer than the eight units
that need one each. Release 2.2 placed 17 clusters by the same rule over
release 2.1's netlist (run ``signoff-17``), release 3.0 nine (Release 3.0,
Area and spares) and release 3.1 27.

The plan table ``flow/spares.csv`` gives every spare's master, place and
orientation, with the cluster's region and clock domain.
``scripts/spare_plan.py`` generates it (``make spare-plan``) from release
3.1's routed DEF as run ``signoff-28`` built it from commit ``29308f3``,
whose floorplan release 3.2 keeps, and leaves out that DEF's own 648 spares
(run ``spares-6``). The register core (cells named ``registers.core``) counts as a
unit of its own, apart from the register port. One cluster stands at the
densest point of each unit's named cells and takes that unit as its region,
so that every unit has one. Each further cluster goes to the design cell
farthest from any, is then centred on the cells that it serves, and takes the
unit with the most cells nearby as its region. Each cluster then takes the
nearest free place on three rows clear of taps and SRAM halos. Clusters 00 to
07 stand at the units' densest points, and clusters 08 to 28 where the design
cells lay farthest from a cluster. A centre below is the mean of the centres
of the cluster's 24 cells, as ``make spare-report`` gives it:

======= ================== ============ ================
Cluster Region             Domain       Centre (um)
======= ================== ============ ================
00      ``input_stage``    ``clk_dfe``  158.5, 119.0
01      ``registers``      ``clk_reg``  25.3, 150.3
02      ``correlator``     ``clk_core`` 130.8, 134.4
03      ``energy_window``  ``clk_core`` 83.2, 41.8
04      ``control``        ``clk_core`` 22.0, 112.5
05      ``resampler``      ``clk_core`` 139.1, 75.2
06      ``output_stage``   ``clk_half`` 207.2, 100.9
07      ``registers_core`` ``clk_core`` 128.9, 102.0
08      ``resampler``      ``clk_core`` 189.6, 17.5
09      ``energy_window``  ``clk_core`` 29.6, 12.9
10      ``resampler``      ``clk_core`` 139.3, 17.2
11      ``control``        ``clk_core`` 28.9, 75.0
12      ``correlator``     ``clk_core`` 79.4, 106.0
13      ``resampler``      ``clk_core`` 186.4, 79.3
14      ``resampler``      ``clk_core`` 172.8, 139.0
15      ``energy_window``  ``clk_core`` 84.9, 75.2
16      ``energy_window``  ``clk_core`` 82.1, 11.5
17      ``correlator``     ``clk_core`` 109.1, 138.4
18      ``control``        ``clk_core`` 50.2, 97.4
19      ``input_stage``    ``clk_dfe``  162.3, 100.1
20      ``input_stage``    ``clk_dfe``  149.0, 140.6
21      ``resampler``      ``clk_core`` 136.7, 46.6
22      ``registers``      ``clk_reg``  16.2, 139.2
23      ``correlator``     ``clk_core`` 81.6, 138.4
24      ``resampler``      ``clk_core`` 188.2, 111.7
25      ``correlator``     ``clk_core`` 106.3, 105.8
26      ``control``        ``clk_core`` 19.1, 94.1
27      ``resampler``      ``clk_core`` 189.7, 48.2
28      ``control``        ``clk_core`` 28.9, 45.8
======= ================== ============ ================

The gate of a cluster in the input FIFO takes ``clk_dfe``, in the register
port ``clk_reg``, in the output stage ``clk_half``, and elsewhere, the
register core included, ``clk_core``. That gives 23 clusters on ``clk_core``,
three on ``clk_dfe``, two on ``clk_reg`` and one on ``clk_half``. By region,
the resampler has eight, the controller and the correlator five each, the
energy window four, the input stage three, the register port two, and the
register core and output stage one each.

The register core's cluster ``spare_07`` is on ``clk_core``, so a metal change
to a ``clk_core`` register of the register block finds flops beside it. In
release 2.3 the register block's only cluster, ``spare_01``, was on
``clk_reg``, so the two ``clk_core`` flops of ``UNLOCK`` came from
``spare_02``, about 31 um away (:doc:`design_review`, Review of release 2.2
for release 2.3, R11).

The 29 clusters reach every standard cell of release 3.1's layout within
22.0 um before legalizing, and ``make spare-report`` bounds the distance at
26 um. That keeps the margin of 3.2 um that release 2.2 left for cells that a
new placement moves. In the first placement of release 3.2 the farthest design
cell, the inverter ``rebuffer1100``, lies 21.73 um from cluster 23 (run
``route-30``).

The flow places and fixes the clusters after the power grid, before the
design's cells are placed. The logic and tie cells and the tie-low nets are
kept from every later step at once. The gates and flops are kept once the
tree has reached the gates and the scan chains are ordered, since both
connect them, and any size that the repairs gave them is given back then.
The scan stitch takes the spare flops into their domain's chain like any
other flop, and a lockup latch behind a spare flop takes its clock from the
spare gate's input.

The timer takes a tied-low enable as a constant that holds the gate closed,
and then leaves the spare flops unclocked and the scan inputs behind them
unconstrained (run ``spares-1``). The constraints of both modes therefore
take each spare gate's output as unknown, and the layout and the project's
own timing checks take the enables as unknown as well, because OpenROAD's
timer held the gates closed despite the constraints. This was meant to time
the spare flops as clocked in both modes, but it was found after release 2.2
that sign-off's timing gives the clock pins of all 34 spare flops as tied and
unclocked in functional mode (run ``spares-3``).
The spare flops are clocked in shift mode, where ``scan_en`` opens each gate
through its test enable, so their scan paths are timed there. An unused spare
flop drives only the next scan input, so its value in functional mode reaches
no design path. The flops that release 2.3 takes into use have their gate's
enable tied high and are clocked and timed in both modes (Release 2.3).

In functional mode the gates stay closed, so the spares draw only the gates'
clock pins: 5.2 uW for release 2.2's 17 gates over the workload by sign-off's
power by instance (run ``signoff-15``). Sign-off's equivalence check compares
the spare flops with their gates held open, since a closed gate leaves each
with a free value that no register of the synthesized netlist has (run
``spares-2``).

``make spare-report`` counts the spares by master, unit and domain, gives the
farthest design cell from a cluster, and fails on a floating spare input, a
missing cluster or spare, a moved spare, a spare gate clocked through another
gate or from another domain, an unused spare whose output drives anything but
the next scan input, and a unit without a cluster. ``make spare-faults``
plants each of these in a copy of the placed layout, the register core's gate
on ``clk_reg`` among them, and an excess of three clusters for the
utilization check (57.005%), and requires each to fail. In run ``spares-5``
all 10 planted faults failed.

Margins
~~~~~~~

The history registers of the resampler are not late in the mean. The worst
paths into ``partial_i`` and ``partial_q`` lose about 40 ps to the 5% derate
over the part of the tree that the two branches do not share (run
``clock-1``). After the tree, ``flow/clock_history.tcl`` hangs
``history_gate`` above any delay buffer that drives it alone, within a lead
of 50 ps at SS. The SLVT share of release 2.1 came from the repair at global
route, which resized cells all over the die once one endpoint lay near its
aim, so that repair and the routed ECO's setup repair now change only a few
cells at a time. Release 2.2 has 7.10% of its design cells on SLVT, and its
logic power is 10.23 mW with the spares (run ``signoff-15``), against this
release's targets of 15% and 10.40 mW.

The ``clk_half`` root pads are chosen on placement estimates in the clock
tree stage, and the routed wires moved the two trees apart by up to 21.2 ps.
The routed ECO now starts with ``flow/clock_balance.tcl``, which times the
extracted routed database at both corners and removes, adds or resizes pads
until the two mean insertions lie within 6 ps, then routes the pads' nets
again. ``make clock-report`` holds ``clk_core`` and ``clk_half`` to 12.5 ps at
SS, TT and FF, half the limit above, and reads 2.9, 0.0 and 0.1 ps (run
``signoff-15``).

Release 2.3
-----------

The patches, change scripts and targets that this section names (``eco/``,
``make eco-paths``, ``make gds-layers``) build release 2.3 and stay at its
commit ``12213ab``. Release 3.0 carries the change in its RTL.

Release 2.3 adds the sticky status flag ``UNLOCK`` (``STATUS[11]``), which
records a loss of lock, and reads ``ID`` 0x444C_5304. A host learns of a loss
of lock by polling ``STATUS``, and ``LOCK`` alone does not show one when the
controller locks again between two polls. The change is made in the metal and
via layers of release 2.2's routed database alone, with spare cells of two
clusters. Cells, places and fill, pins, the abstract, outline, modes, the 16
scan chains, port budgets and every target are those of release 2.2. Release
2.2's RTL, constraints and layout scripts stay in the tree unchanged, and
release 2.2 stays buildable from commit ``42407f1``.

Loss of lock
~~~~~~~~~~~~

``UNLOCK`` is set at the strobe of a track evaluation that unlocks, that is
the ``LOSS_FRAMES``-th miss in a row while locked. The controller keeps
``locked_prev``, a copy of ``locked`` one ``clk_core`` cycle late, and the
register block holds the flag:

.. code-block:: text

   status_unlock = tim_strobe & locked_prev & ~locked
   unlock_flag  <= status_unlock | (unlock_flag & ~(write & select_status & access_wdata[11]))

The core reset clears ``unlock_flag``. A ``STATUS`` write with bit 11 set
clears it, and an event in the same ``clk_core`` cycle wins over the clear,
as for ``RANGE``, ``HOST_ERROR`` and ``VOID``.

The event is taken at the strobe and never from a bare fall of ``locked``,
because ``locked`` also falls when ``ENABLE`` is cleared and at a core reset,
and neither is a loss of lock. Both clear ``tim_strobe``, so neither sets the
flag, and ``locked_prev`` needs no reset. After a core reset, even a
``rst_core_n`` pulse of one cycle, it can still hold 1 for one cycle, and no
strobe can come in that cycle. A failed search gives its strobe with
``locked_prev`` low, and a track miss short of ``LOSS_FRAMES`` leaves
``locked`` high, so neither sets the flag either.

Change in the metal
~~~~~~~~~~~~~~~~~~~

The two new registers, ``locked_prev`` and ``unlock_flag``, are the two
flip-flops of the ``clk_core`` cluster ``spare_02``. Its clock gate's enable
is lifted off the tie-low net and tied high by the cluster's spare inverter
``spare_02_inv_3``, whose input stays on that net, so the gate passes every
``clk_core`` edge to both flops. The clusters' TIEHI cells have no connection
in release 2.2, and sign-off's frozen check counts such a cell as added once
it is connected (run ``eco-4``). Each flop keeps its SI,
SE and the ``QN`` connection to the next scan input, and with them its place
in the chain. The flag's next state with the core reset, the read data of
``STATUS[11]`` and the new ``ID`` value, which differs from 0x444C_5303 in
bits 0 to 2, are built from spare logic cells of ``spare_02`` and of the
register block's cluster ``spare_01``, whose ones come from a spare inverter
on the cluster's tie-low net in the same way.
Existing cells keep their masters and places, and a few of their pins move to
the new nets.

Run ``eco-4`` takes 15 spares into use (``eco/spares_in_use.txt``): 11 of
``spare_02`` (both flops, the gate, four inverters, one NAND2, two NOR2 and
one AOI22) and 4 of ``spare_01`` (two inverters, one NAND2 and one AOI22).

The router then routes again only the nets that gained or lost a pin.

In run ``eco-4`` 25 nets were routed again, with no router violation. The
longest new wires are the core reset's (127.4 um in all, now reaching
``spare_02``), ``locked`` to ``spare_02_flop_0`` (41.9 um), the ``STATUS``
write strobe (38.7 um), the flag to the read data in ``spare_01`` (38.4 um)
and ``tim_strobe`` (34.1 um). The change's report lists all 25 with their
lengths in release 2.2.

The constraints of both modes take ``spare_02``'s gate out of the list of gate
outputs taken as unknown, because with its enable tied high the timer clocks
its flops through it as through any other gate. The other 16 gates stay on
the list, and their 32 flops stay unclocked in functional mode, as in release
2.2.

Sign-off's functional timing of run ``signoff-18`` gives the two flops of
``spare_02`` as clocked and the other 32 spare flops as tied at SS, TT and FF.
In shift mode all 34 are clocked.

The build of release 2.3 first rebuilds release 2.2's routed database from the
tree and checks it against release 2.2's checksums. It then applies the
release's patches to a copy of the RTL, the reference model and the
constraints, synthesizes the patched RTL and makes the change on that
database. Release 2.3 has its own sign-off configuration. Its frozen check
keeps the base layers (every cell, place and fill cell), pins, pin order and
outline against release 2.2's routed database, and fails on any cell added,
removed, resized or moved. Its equivalence check compares the two flops of
``spare_02`` with the registers of the synthesized patched RTL, and the unused
spare flops with their gates held open, as in release 2.2.

Timing and power
~~~~~~~~~~~~~~~~

The two flops of ``spare_02`` are clocked by ``clk_core`` in both modes and
timed like any other sink, on the tree and at the places of release 2.2. No
cell can be added, so the new paths get no hold buffers and no resizing, and
their timing rests on the spare cells' drive and the new wires.

With sign-off's parasitics of run ``signoff-18`` and 5% OCV (``make
eco-paths``), setup at SS and hold at FF are +644.2 and +57.9 ps into
``locked_prev``, +362.5 and +46.8 ps into ``unlock_flag``, and +163.4 and
+61.3 ps into the read data register of ``STATUS[11]``.

In shift mode the scan paths into and out of the two flops keep at least
+20.4 ps of hold at FF and over 9.6 ns of setup at SS.

The two flops and their gate now draw clock power on every ``clk_core`` edge.
The power targets are those of release 2.2: at most 50.0 mW at the workload,
with at most 10.40 mW of logic.

Sign-off's power at the workload is 47.38 mW with 10.238 mW of logic, and over the steady window 53.51 mW (run ``signoff-19``), against 47.38, 10.233 and 53.50 mW in release 2.2 (run ``signoff-17``).

By sign-off's power by instance, ``spare_02``'s gate and flops draw 4.24 uW
over the workload in run ``signoff-18`` (1.76 uW in the gate, 1.18 and
1.30 uW in the flops), against 0.36 uW in release 2.2 (run ``signoff-17``),
where only the gate's clock pin toggled.

Release 3.0
-----------

Release 3.0 is a new layout from the RTL that closes with ``clk_core`` at
1,125 MHz and drops into the place of release 2.3: the outline, every pin and
its order, the LEF PIN sections, the modes, the 16 chains, the port budgets
and the register map are release 2.3's. The same layout and netlist are also
signed off at 1,062.5 MHz, so one hard macro serves both grades of the modem.
The function is release 2.3's, with ``UNLOCK`` in the RTL, and ``ID`` reads
0x444C_5305 so that the host can tell the grades apart.

Grades
~~~~~~

============ ============== ================== ================================
Clock        1,125 MHz      1,062.5 MHz        Relation
============ ============== ================== ================================
``clk_core`` 888.889 ps     941.176 ps         the grade
``clk_half`` 1,777.778 ps   1,882.353 ps       ``clk_core`` / 2, edge-aligned
``clk_dfe``  4,069.010 ps   4,069.010 ps       asynchronous
``clk_reg``  4,000 ps       4,000 ps           asynchronous
============ ============== ================== ================================

The functional constraints take ``clk_core``'s period in ps from
``DLSYNC_CLK_CORE_PS`` and derive ``clk_half``'s period and waveform, and the
bounds of the crossings and of the reset inputs, from it. They stop with an
error when the variable is unset, so no grade is taken by default. The layout
is built at 1,125 MHz (``GRADE=1125``, the default of the Makefile). Each
grade has a design file (``design.json``, ``design_1062.json``) and a
sign-off configuration (``signoff/dlsync.toml`` named ``dlsync``,
``signoff/dlsync_1062.toml`` named ``dlsync-1062``) with its steady-window
companion, so the bench, the gate-level runs, the mutants and the workload's
activity run at that grade's period. The uncertainties, the 5% derates and
the absolute port budgets are the same at both grades. A ``clk_core`` stage
has about 648 ps of logic and wire at 1,125 MHz, and a clock gate's enable
about 568 ps.

At 1,125 MHz a time sample arrives every 4.58 ``clk_core`` cycles, so the
core is busy 87.4% of cycles, and the throughput stays 983.04 Msample/s. The
strobe leaves 25 to 26 cycles after the window's last sample at both grades
(runs ``signoff-21``, ``signoff-22``).

Area and spares
~~~~~~~~~~~~~~~

No register and no pipeline stage is added for the faster grade. Synthesis at
888.9 ps gave 5,631.5 um2 of cells, 20.5 um2 more than release 2.2's
netlist, and 56.90% before spares (run ``synth-3``). That left 31.2 um2 below
57.00%, so release 3.0 placed nine spare clusters (216 cells, 25.7 um2) by
the rule of Release 2.2, Spare cells, at 56.98% with them. Its plan came from
release 2.2's routed DEF (commit ``12213ab``, run ``signoff-19``) and reached
every cell of that layout within 67.9 um, under a bound of 72 um. Cluster 07
stood in the register core on ``clk_core``, 6.9 um from the ``UNLOCK`` flag's
flop in a first placement of release 3.0, whose farthest cell lay 67.2 um
from a cluster (run ``spares-4``).

Layout
~~~~~~

The floorplan, the SRAM places and the SRAM clock advance of about 61 ps at
SS are release 2.2's. The failing paths after the tree and before repair are
read by group, and the paths into SRAM input pins apart from the others,
since they have no logic to pipeline. At 888.9 ps the first layout had 12
failing endpoints before repair, none of them into an SRAM pin (run
``route-19``), and the final layout keeps +77.8 ps into SRAM pins before
repair and +96.5 ps in the flow's final report (run ``route-25``).

The ``history_gate`` lead is bounded by half of the worst setup slack into
the ``history`` registers at the grade's period, and by 50 ps at most. In
run ``route-25`` that slack is 126.5 ps, so the bound is 50 ps, and the tree
has no buffer to bypass.

Four layout steps answer the causes found in release 2.2:

- A scan hop longer than 25 um is buffered at its driving flop when the
  chains are ordered, so that the long wire loads the buffer and not the
  flop's functional output.
- Hold is repaired at global route and in the routed ECO one pass at a time.
  A round gains when it raises the worst hold slack or leaves fewer endpoints
  under the margin, and two rounds without a gain end the repair. After the
  tree it stays one call.
- Each SRAM clock feed keeps 5 um from every other before legalizing.
- The tree stage stops when ``clk_reg`` has more than 5 buffer levels from
  its port to a clock pin, the depth of release 2.1's tree.

Targets
~~~~~~~

The targets of release 3.0 at 1,125 MHz are those of release 2.3 except
these: SLVT at most 35% of cells, and the logic power (power less the
SRAMs') at most 12.0 mW. Release 2.3's logic drew 8.77 mW of switching and
internal power, which scales with the clock to 9.29 mW, and 1.46 mW of
leakage with 7.1% of cells on SLVT. Each further tenth of the cells on SLVT
costs roughly 0.4 mW, so SLVT is spent only where a path needs it. Power at
the workload stays at most 50.0 mW, and over the steady window at most
58.8 mW, at both grades. At 1,062.5 MHz the same layout must pass sign-off
with the same limits, and its logic power is reported beside release 2.3's
10.24 mW.

Sign-off gives 48.34 mW with 11.20 mW of logic at 1,125 MHz and 47.86 mW
with 10.71 mW of logic at 1,062.5 MHz (runs
``signoff-21``, ``signoff-22``), and 12.40% of the 40,362 design cells are on
SLVT (``make vt-share``).

Release 3.1
-----------

Release 3.1 mends the register port under reset and is a new layout of the
mended RTL in release 3.0's floorplan, pins and outline, signed off at both
grades. ``ID`` reads 0x444C_5306. The port drops ``reg_ack`` while either
side is in reset, and a request still high when the reset ends starts again
(Release 3.2, Register port, describes the port as it now stands).

Synthesis and spares
~~~~~~~~~~~~~~~~~~~~

The mended RTL synthesized at 888.9 ps gives 5,579.9 um2 of kit cells, 56.75%
before spares (run ``synth-4``), and the rule of Spare cells gives 27 clusters
(Spare cells, for the synthesis effort and the clusters' places and reach).

Layout
~~~~~~

The layout steps are release 3.0's. After the tree and before repair 15
endpoints failed, worst -114.9 ps into ``control.peak.beaten[15]``, and none
into an SRAM pin, which keep +121.5 ps (run ``route-28``), so the SRAM places
and clock advance stay. The ``history`` registers keep 179.6 ps, so the
``history_gate`` lead stays bounded at 50 ps. Every SRAM clock now leads the
mean flop by at least 31.1 ps at FF.

Targets
~~~~~~~

The targets are release 3.0's. Sign-off gives 48.07 mW with 10.92 mW of logic
at 1,125 MHz and 47.60 mW with 10.46 mW of logic at 1,062.5 MHz (runs
``signoff-26``, ``signoff-27``), and 11.14% of the 38,975 design cells are on
SLVT (``make vt-share``).

Release 3.2
-----------

Release 3.2 mends the register port after a reset and is a new layout of the
mended RTL in release 3.1's floorplan, pins and outline, signed off at both
grades. ``ID`` reads 0x444C_5307.

Register port
~~~~~~~~~~~~~

The port registers ``reg_req`` and the access fields once, then passes the
access to the core as a request level with the fields held beside it, and
the core answers with a completion level. Each level crosses through a
two-stage synchronizer.

The port holds its side of the crossing while either side is in reset: its
own ``rst_reg``, its reset request until the core has seen it, and the core's
reset request and acknowledge through two-stage synchronizers. While it
holds, it drops the request to the core, the completion synchronizer and
``reg_ack``. The core side clears its completion level on its own hold, which
includes the port's reset, so no acknowledge of either side outlives a reset
of the other.

An access starts when ``reg_req`` and its registered copy are both high,
``reg_ack`` is low and the completion level of the previous access has
fallen, so a request that is still high when a hold ends starts again. A
request that falls while its access is in flight marks the access as
dropped. The port then finishes the access when the core completes it but
raises no ``reg_ack`` and loads no ``reg_rdata``, and the next access waits
until the completion level has fallen. ``reg_ack`` rises only when ``reg_req``
and its registered copy are high and the access has not been dropped, so it
never rises while ``reg_req`` is low (:doc:`interface`, Register port, gives
what the host sees). Outside a reset the host keeps ``reg_req`` high until
``reg_ack`` rises, so a plain access takes the same cycles as in release 3.1.

``reg_req`` now reaches the ``reg_ack`` and ``reg_rdata`` flops through logic
as well as through its input register. The path stays within the input
budget of 1,600 ps of the 4,000 ps ``clk_reg`` period.

Synthesis and spares
~~~~~~~~~~~~~~~~~~~~

The mended RTL synthesized at 888.9 ps gives 5,574.7 um2 of kit cells, 56.73%
before spares (run ``synth-5``), and the rule of Spare cells gives 29 clusters,
planned from release 3.1's routed DEF (Spare cells, for their places and
reach). Synthesis now places 65 clock gates for registers that load under an
enable, against release 3.1's 57. The eight new gates clock 48 flops of the
resampler's ``digits`` register, six each.

Layout
~~~~~~

The layout steps are release 3.1's. After the tree and before repair one
endpoint failed, -9.3 ps into ``correlator.corr_q[12]``, and none into an SRAM
pin, which keep +115.3 ps (run ``route-30``), so the SRAM places and clock
advance stay. The ``history`` registers keep 123.3 ps, so the ``history_gate``
lead stays bounded at 50 ps. Every SRAM clock leads the mean flop by at least
29.9 ps at FF.

Targets
~~~~~~~

The targets are release 3.0's. Sign-off gives 48.18 mW with 11.03 mW of logic
at 1,125 MHz and 47.70 mW with 10.56 mW of logic at 1,062.5 MHz (runs
``signoff-29``, ``signoff-30``), and 12.94% of the 38,813 design cells are on
SLVT (``make vt-share``).
