lunella-rsp specification
=========================

lunella-rsp is one slice of a radar detection path. It takes FMCW samples from
the radar DMA, computes 256-point range transforms per chirp and 128-point
Doppler transforms per range bin, integrates the Doppler magnitudes over its 24
channels and runs cell-averaging CFAR with a local-maximum test along Doppler.
Two identical engines run in lockstep. The checker runs exactly two advancing
cycles behind the primary and stores its data inverted, and comparators check
spectra and detections. A mismatch replays the work from retained input, and a
second mismatch raises ``fault``.

The slice is a flat hard macro on ASAP7 at 1.0625 GHz (941 ps) with eight SRAM
macros. The port map, beat formats and registers are in the interface
specification (interface.rst). This document states the function, the
schedule, the safety mechanism, clocking and reset, and the floorplan.

Sizing
------

``LANES`` is the number of radix-2 butterfly lanes per engine. It is 2. Each
lane processes one channel, and a slice carries 12 channels per lane, so 24
channels. A transform pair is one transform on each lane, so a chirp carries 12
range pairs and a range bin 12 Doppler pairs. A bank word holds two complex
samples for each lane and is 64 x ``LANES`` = 128 bits wide.

The trial synthesis decides whether ``LANES`` stays at 2 (runs/ records the
count and the reason). A different lane count changes the beat-to-lane mapping,
the packer, the memory list and the floorplan, and is specified again first.

Data formats
------------

Samples, windows and twiddles are 16-bit two's complement. Windows and twiddles
are Q15. A complex sample is 32 bits with I in bits 15:0 and Q in bits 31:16.

An input beat holds one sample of two channels: bits 31:0 belong to the even
channel (lane 0) and bits 63:32 to the odd channel (lane 1). A pair's beats
arrive in sample order, pair after pair, so a chirp is 12 x 256 beats in range
mode and a range bin is 12 x 128 beats in Doppler mode. ``sample_tlast`` marks
the last beat of each pair.

A bank word holds points 2k and 2k + 1 of both lanes:

======== =====================
bits     content
======== =====================
31:0     lane 0, point 2k
63:32    lane 0, point 2k + 1
95:64    lane 1, point 2k
127:96   lane 1, point 2k + 1
======== =====================

The packer forms word k from beats 2k and 2k + 1 of a pair.

Arithmetic
----------

Rounding is to nearest with ties up everywhere: a value x is shifted right by k
bits as ``(x + 2^(k-1)) >>> k`` on the two's complement value.

Transform algorithm
~~~~~~~~~~~~~~~~~~~

Each transform of N = 2^L points (L = 8 in range mode, L = 7 in Doppler mode)
is a radix-2 decimation-in-time transform in constant geometry with input in
natural order. Stage s (s = 0 to L - 1) computes, for butterfly j = 0 to N/2 - 1::

    a = x[j]
    b = x[j + N/2]
    y[2j]     = a + T(s, j) * b
    y[2j + 1] = a - T(s, j) * b

with the twiddle ``T(s, j) = exp(-2 pi i e / N)`` and the exponent
``e(s, j) = bitrev_s(j mod 2^s) * 2^(L-1-s)``, where ``bitrev_s`` reverses the
lowest s bits (``bitrev_0`` is 0). Stage 0 therefore has unit twiddles. After
stage L - 1, position p holds bin ``bitrev_L(p)``, so spectra leave in
bit-reversed bin order.

Stage 0 multiplies both of its inputs by their window values instead of a
twiddle: ``a = w[j] * x[j]`` and ``b = w[j + N/2] * x[j + N/2]``, each
component by the real window.

Stage arithmetic
~~~~~~~~~~~~~~~~

Products are Q30 and kept at full width. In stage 0 both inputs are window
products. In later stages ``a`` is the input shifted left by 15 and ``T * b`` is
the complex product with the twiddle ``(c, s)`` stored as
``T = (c - i s) / 32768``::

    re(T b) = c * b.re + s * b.im
    im(T b) = c * b.im - s * b.re

A butterfly sum or difference is kept at 34 bits before it is scaled. It is
then shifted right by 15 bits, or by 16 bits when the stage's bit in the scale
register is set (``RANGE_SCALE`` bit s, ``DOPPLER_SCALE`` bit s), rounded as
above and saturated to [-32768, 32767]. A radix-2 stage can grow by
1 + sqrt(2), so halving alone does not prevent overflow. Every stage therefore
saturates, and ``SATURATION_COUNT`` counts the primary engine's cycles in which
any output component saturated. Cycles of a replay, and of the work that a
replay abandons, are counted too.

Magnitude and channel sums
~~~~~~~~~~~~~~~~~~~~~~~~~~

The magnitude of a Doppler output sample is
``max(|I|, |Q|) + ((3 * min(|I|, |Q|)) >> 3)``, truncated, at most 45,056.
The two magnitudes of a spectrum beat (lane 0 and lane 1) are added and
accumulated over the 12 pairs of a range bin into the Doppler sum
``S[d]`` of bin d, 21 bits held in a 32-bit field (at most 24 x 45,056 =
1,081,344).

CFAR
~~~~

For each Doppler bin d of a range bin, cyclic over 128 bins::

    R[d] = sum of S[(d + k) mod 128] for k = -10 .. -3 and k = 3 .. 10

``R`` has 25 bits. Cell d is a detection when all three hold::

    64 * S[d] > CFAR_SCALE * R[d]        (33-bit product, unsigned)
    S[d] >  S[(d - 1) mod 128]
    S[d] >= S[(d + 1) mod 128]

The threshold is strict, and the local-maximum test is strict towards lower
bins and not strict towards higher ones, so a plateau of equal cells gives
exactly one detection, at its lowest bin, unless it fills all 128 bins. A range
bin can give at most 64 detections. A Doppler bin that received no commit in
the range bin (every pair faulted on that beat) counts as S = 0.

Coefficient table
-----------------

One 256 x 64 table holds the windows and twiddles. Software loads it while the
engines are stopped.

============ ============= ====================================================
word         bits          content
============ ============= ====================================================
j = 0..127   15:0, 31:16   range window w[j], w[j + 128]
j = 0..63    47:32, 63:48  Doppler window w[j], w[j + 64]
128 + m      15:0, 31:16   twiddle c, s for W = exp(-2 pi i m / 256), m = 0..127
============ ============= ====================================================

A range twiddle with exponent e reads word 128 + e. A Doppler twiddle with
exponent e (in units of 1/128 of a turn) reads word 128 + 2e. Unused bits are
not read. Stage 0 reads word j for butterfly j in both modes and takes the low
or the high half by mode.

Transform schedule
------------------

Each engine is memory based. A stage issues one read of one 128-bit word per
cycle and writes one word per cycle. For butterflies 2k and 2k + 1 it reads
word k and then word k + N/4, and a transposer pairs point 2k of the two words
for butterfly 2k and point 2k + 1 for butterfly 2k + 1. The outputs of
butterfly j form word j of the stage's output. Each lane thus completes one
butterfly per cycle, and a stage of N points takes N/2 cycles.

Stage 0 reads the pair's retained slot in natural order. The following stages
ping-pong between the engine's two banks: stage s writes bank A when s is even
and bank B when s is odd, counted from the pair's stage 0, and reads the bank
that stage s - 1 wrote. The last stage writes no bank. Its outputs go to the
spectrum path and, in Doppler mode, to the magnitude path.

The read-to-write latency is seven cycles: the first output word of a
butterfly group is written seven cycles after the issue of the group's second
read, and the second one cycle later. The pipeline stages are read issue,
macro capture, transposer, two multiplier stages, sum, and round and saturate,
followed by the write-back stage. The first multiplier stage forms the
radix-4 Booth rows of each 16 x 16 product and reduces them to a carry-save
pair, and the second adds the pairs that make up each butterfly operand. The
coefficient register holds the window or twiddle pair already recoded into
Booth digits (three bits for each of the eight digits of a 16-bit value, 48
bits), and the delay line to the checker carries the same 48 bits.

The last stage produces two spectrum beats per word, but the spectrum port
carries one beat per cycle. The last stage of pair n is therefore interleaved
with stage 0 of pair n + 1 in groups of two cycles: two reads for the last
stage, then two for stage 0, so the transposer always pairs words of one pair.
Each runs at half rate and the port at full rate. Stage 0 of pair n + 1 writes
the bank that the last stage of pair n does not read. In range mode (eight
stages) the last stage reads bank A, so stage 0 of pair n + 1 writes bank B
and the bank roles of pair n + 1 are swapped. In Doppler mode (seven stages)
the last stage reads bank B, and stage 0 of pair n + 1 writes bank A as pair
n's stage 0 did. When no next pair is loaded the last stage runs alone at half
rate. A stage 0 with no last stage to share runs alone at full rate.

A range pair then takes 1,024 cycles in steady state and a Doppler pair 448,
plus the stalls below. The cycle model (model/cycles.py) gives the figures with
the stalls and the stated DMA model.

Lockstep
--------

Two engines, ``u_primary`` and ``u_checker``, run the same schedule. Every
command that starts, abandons or replays work, every retained-buffer word and
every coefficient word reaches the checker through a delay line of two
registers that advance only in advancing cycles. The checker therefore sees
every item exactly two advancing cycles after the primary.

The checker writes the bitwise inverse of its data into its banks and its
Doppler sums, and inverts what it reads back. It takes its stage-0 data from
the primary's retained-buffer read and its coefficients from the primary's
coefficient register, both through the delay line. The retained buffer and the
coefficient table are therefore common to both engines, and a fault in them is
not seen by the comparators. This is a known limit of the safety mechanism.

Stall
~~~~~

One signal, ``stall``, holds every pipeline register of both engines, the
delay line, the magnitude and CFAR pipelines and the sequencers in the same
cycle. A cycle without stall is an advancing cycle. The stall is decided each
cycle from registers only, by these causes:

* Bank conflict: in one copy, a read about to issue and a write in the
  write-back stage address the same single-port bank. In that copy the
  write-back stage completes its write in the stall cycle and empties. In the
  other copy the write-back stage holds. Its macro controls come from
  registers only, so it writes its word in every stall cycle and again in the
  next advancing cycle.
* Input: the packer's skid buffer is full, a slot is free and stage 0 holds the
  retained port in this cycle.
* Output: the registered almost-full flag of the spectrum FIFO or the detection
  FIFO is set.

Last-stage outputs never leave an engine during a stall. The comparators, the
fault logic, the status counters and the output FIFOs are not held.

Each macro's output is valid only in the cycle after a read. The capture
register after each macro therefore loads in the cycle after every read issued
in an advancing cycle, stall or not, and a one-word hold register with a valid
bit keeps the word that the next stage has not taken while the pipeline is
held. A read repeated in a stall cycle is not captured, because a second
capture would overwrite the word behind the held one. During a stall the
coefficient table keeps its address and enable and reads the held address
again.

Output FIFO threshold
~~~~~~~~~~~~~~~~~~~~~

Each output FIFO holds 16 beats. Its almost-full flag is registered and is set
when the FIFO holds at least 16 - D beats, where D is the number of beats that
can still be pushed after the flag rises. The stall that the flag raises holds
every stage up to the comparator in the same cycle. Only the push register
behind the comparator, which the stall does not hold, and the flag register
itself remain, and D is 2 for both FIFOs (flag at 14 beats). The RTL states D
beside the flag and the testbench checks that no push is ever lost.

Retained slots
~~~~~~~~~~~~~~

The retained buffer holds two slots of 128 words (slot s at words 128s to
128s + 127). A Doppler pair uses the first 64 words of its slot. The packer
writes a word into a free slot only in cycles in which stage 0 does not read
the retained buffer, and a loaded slot is queued in load order. A slot is held
from its load until one of these:

* the pair's last spectrum beat has compared and no beat of the pair
  mismatched,
* the pair's replay has ended with no mismatch,
* ``fault`` was raised on the pair, once the replay's last beat has compared.

With no free slot the packer lowers ``sample_tready`` and never stalls the
engines. ``sample_tready`` falls only once the last free slot's last word is
written, so up to two more beats can be taken, and they wait in the input
buffer until a slot is freed.

Spectrum compare and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each checker spectrum beat is compared with the primary's beat of two
advancing cycles earlier, all 64 data bits and the beat's position. A mismatch
marks the pair, and the pair's last spectrum beat carries ``tuser[0]``. The
engines then abandon all work on the next pair (its stage 0 and any later
stage), replay the marked pair from its slot at full rate, send it again with
``tuser[1]`` on every beat, and restart the next pair from its slot. A
mismatch in the replay sets ``fault``, and the replayed pair's last beat then
carries both bits. Its slot is freed and processing goes on. ``fault`` is a
register written at most four cycles after the checker's mismatching beat
leaves its engine, and it holds until the core reset.

Doppler commits
~~~~~~~~~~~~~~~

In Doppler mode each Doppler sum is committed beat by beat once its beat has
compared clean. A replay commits only the beats of the pair that were not
committed in the first pass, so no channel is counted twice. The first commit
to a Doppler bin within a range bin writes the beat's magnitude sum without
adding, and later commits add. The checker commits its beats two advancing
cycles after the primary.

A commit is a read-modify-write of one 32-bit half of a sums word: bin d is
half d mod 2 of word d / 2, in natural bin order. The two-port macro's write
mask writes only that half.

Detection pass
~~~~~~~~~~~~~~

When the last pair of a range bin has finished (compared clean, replayed or
faulted), each copy runs a CFAR pass over its sums, the checker two advancing
cycles after the primary. Each pass emits its detections in increasing Doppler
bin order and then one marker beat with ``tlast``. The detection comparator
compares each checker beat with the primary's beat of two advancing cycles
earlier. A mismatch marks the list, and its marker beat carries ``tuser[0]``.
The pass then reruns in both copies from the same sums with ``tuser[1]`` on
every beat. A mismatch in the rerun sets ``fault``.

The first last stage of range bin r + 1, which makes the bin's first commit,
is not issued until bin r's pass and any rerun have finished, clean or
faulted. This wait holds the issue of that last stage and not the common
stall, so the CFAR pipeline keeps advancing. A pass reads the 64 sums words
once with a cyclic wrap of five words at each end (74 reads), shifts a window
of 21 cells 148 times, and sends its marker about 165 advancing cycles after
its start. It normally ends long before the wait could bind, because the next
bin's first last stage comes about 320 cycles after the last commit.

The sums update (read, add, write with the mask) runs in every cycle, not only
in advancing ones, and forwards whole words from the writes in flight, because
a read of a word in the cycle that writes its other half returns an unknown
word. The first-touch record of a copy is cleared at the core reset, when its
pass and any rerun have finished, and by the first commit of a range bin's
first pair. That commit carries a mark through the integrator pipeline, which
reaches the checker's record two advancing cycles after the primary's.

Fault injection
~~~~~~~~~~~~~~~

The ``FAULT_INJECT`` register corrupts one bit of the checker's data so that
the comparators, the replay and the fault path can be tested through the
register port. The bit is inverted in the checker's last-stage output beat
(target 0) or in the checker's detection beat (target 1), at the beat index
that the register names within a pair or a detection list. With ``once`` set,
one beat is corrupted and the bit clears itself. With ``every`` set, the beat
is corrupted on every pair or list, replays included, so a replay faults. For
detections the beat index counts the checker's beats of a list, the marker
included. A detection mismatch in a rerun sets ``fault`` three cycles after
the checker's beat leaves its CFAR pass.

Run control
-----------

Settings and the coefficient table can be written only while the slice is
stopped. Setting ``run`` (a write of 1 while ``run`` is 0) starts the intake at
pair 0 with the range-bin tag ``START_BIN``, and the next beat taken is beat 0
of pair 0, written from word 0 of a free slot. Clearing ``run`` stops the
intake after the pair being received. The pairs in flight finish, and the
``stopped`` status bit is set once that pair has ended and the engines, the
CFAR pass and the output FIFOs are empty.

``run`` can be set again before the slice has stopped. The earlier run's whole
pairs then finish as they would have without the write, and the new run starts
clean:

* Pairs received whole before the write are finished and leave unchanged,
  including a pair whose last beats are still in the input buffer or the
  packer.
* The beats of a pair not complete at the write (fewer taken at the port than
  the pair's length) are discarded, whether they are in the input buffer, the
  packer word or a partly loaded slot.
* The intake's pair counter and range-bin tag restart (pair 0, ``START_BIN``)
  at the point in the beat stream where the write fell. That is at once, or
  after the last word of a pair that was received whole but not yet written to
  its slot.

Each retained slot records its pair's number and range-bin tag when its last
word is written, and the detection pass of a range bin takes the tag of the
bin's twelfth pair. A range bin whose twelve pairs were all received therefore
gives its list from its own sums, with the tag it was received under, even
when the list leaves after ``run`` is set again. A range bin cut by a stop
gives no detection list, and its pairs add nothing to the sums of any later
range bin.

A settings or table write while not stopped is ignored and sets the sticky
``write_refused`` bit. The ``run`` bit, ``FAULT_INJECT``, the
write-one-to-clear status bits and the counters are exempt.

Framing
-------

The packer counts beats within a pair. A ``sample_tlast`` before the pair's
last beat, or a last beat without ``sample_tlast``, is a framing error: the
partial pair is discarded, ``framing_error`` and ``FRAMING_COUNT`` record it,
and ``run`` is cleared, so the intake stops (``sample_tready`` low) until
software restarts the DMA at a chirp or range-bin boundary and sets ``run``
again. Pair and bin counts therefore never drift. The pairs already loaded are
finished as after any stop.

DMA model
---------

The throughput rests on this DMA model, which the workload uses:

* While ``sample_tready`` is high, the DMA offers a beat in at least 0.32 of the
  cycles, so a pair's 256 beats arrive within about 800 cycles.
* The spectrum sink drops ready in at most one cycle in ten, never in two
  cycles in a row.
* The detection sink takes the lists without long back-pressure.

Longer back-pressure only slows the slice. The stall keeps the data correct.

Clocks, resets and modes
------------------------

========= ======== ============================= ===================
clock     port     period                        uncertainty (s, h)
========= ======== ============================= ===================
clk_core  clk_core 941 ps (1.0625 GHz)           30 ps, 8 ps
clk_cfg   clk_cfg  4.0 ns, asynchronous to core  100 ps, 100 ps
========= ======== ============================= ===================

Setup is met at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and
extracted parasitics. In ``func`` mode ``scan_en`` and ``test_mode`` are 0. In
``shift`` mode both clocks run at 5.0 ns from one tester edge, ``scan_en`` and
``test_mode`` are 1, and every port has 2.0 ns each way.

Resets
~~~~~~

Each domain has an active-low reset (``rst_core_n``, ``rst_cfg_n``). Both
edges of a reset are synchronized by a ``reset_sync`` of two flops without
asynchronous clear, so the clock must run during reset, and the reset takes
effect two edges after the pin falls. This keeps every handshake output
changing with normal clock-to-output timing. ``test_mode`` bypasses both
synchronizers to the reset net. Every other flop has a synchronous reset or
none, because the kit's scan flops have no asynchronous reset.

The synchronized core reset also gates ``sample_tready``, both ``tvalid``
outputs and the core side of the register handshake directly, so no transfer
completes while the core is in reset. While clk_core is in reset the streams
accept and offer nothing, the output FIFOs and all pipelines are emptied,
``fault`` is cleared, and a register access waits without acknowledgement
until the core is out of reset. After a core reset ``run`` is 0, so
``sample_tready`` stays low until software sets ``run``.

While clk_cfg is in reset the register port acknowledges nothing and the core
keeps running. An access that the core had already started completes in the
core, and the core side returns to idle once the synchronized request falls.

Clock gating and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL gates its register groups with ``clock_gate`` wrappers around the
kit's ICG, whose test enable is ``scan_en``. Synthesis infers further gates
only for flops on an ungated clock, so every gated branch is one gate deep
(runs/r04b_cts_nested_gates.rst). clk_core has 119 gates over 11,922
registers, 528 ungated registers and 10 SRAM clock pins. The tree adds 25
copies of 14 gates. clk_cfg has one
gate over 44 registers and 38 ungated registers.

flow/clock_tree.tcl builds the tree from the placed sinks, so that every
register and SRAM clock pin sits the same number of cells below its clock pin:

========= ================================ ================== =====================
level     cell                             placed at          drives
========= ================================ ================== =====================
root      BUFx24                           core edge, at pin  trunk (clk_core) or
                                                              gates (clk_cfg)
trunk     BUFx16f                          centre of gates    4 level-1 buffers
level 1   BUFx16f                          centre of quarter  4 level-2 buffers
level 2   BUFx12f                          centre of quarter  about 10 gates
gate      ICG or copy, or BUFx4 for        centre of its      its driver only
          ungated sinks                    branches
driver    BUFx6f to BUFx24, sized          beside the gate    at most 4 branch
                                                              buffers within 60 um
branch    BUFx12                           centre of leaves   at most 8 leaves
                                                              within 40 um
leaf      BUFx12                           centre of sinks    at most 20 sinks
                                                              within 25 um
========= ================================ ================== =====================

The trunk and the two levels of four split the gates by halving their
placement at the median of the longer side, so each level-2 buffer takes about
ten gates that lie close together. Each gate is moved to the centre of its
branch buffers and drives one buffer beside it, so every gate sees one input
(1.1 to 2.3 fF, by the driver's size) and a short wire whatever the size of its
group. A gate whose branches do not fit four within 60 um gets a copy for each
further group (Gate copies, below). Ungated
registers and SRAM clock pins are grouped in the same way, and each group of
up to four branches hangs below a BUFx4 that stands in for the gate's delay.
Each SRAM clock pin has a leaf of its own beside the pin, outside the macro's
halo. The leaves and branches are made by halving each group's sinks until a
group fits its count and span.

After placement is legalized, each driver is given the size, BUFx6f to BUFx24,
that brings the mean arrival of its registers closest to the median of all
branches at SS with placement parasitics, and in the second pass closest to
the median moved by the branch's useful skew (Setup margin and useful skew,
below). Clock wires are
estimated on M5. The distribution and driver nets are routed with twice the
layer spacing (rule ``clock_double_spacing``), and branch and leaf nets with
the default rule. The tree stage then reads the SDC again, repairs setup with
16 ps of margin and hold by path class (Hold margin by path class, below), a
second session repairs hold in shift with scan_en free (flow/shift_hold.tcl),
and the global-route stage repairs again in the same way.
``scan_en`` is held constant by case analysis in both sign-off modes, and the
flow's shift session leaves it free, so it is timed there from its port with
the 2.0 ns shift budget. Its 12,700 loads get a buffer tree before global
routing.

Clock targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps the RTL, the floorplan, the pins and the placement of release
1.1 and replaces the clock tree. Its targets are set against release 1.1 (run
r13), with no timing margin given away.

=========================================== ============ =================
figure                                      1.1 (r13)    1.2 target
=========================================== ============ =================
clk_core skew at SS, sign-off               118 ps       70 ps at most
clk_core mean insertion at SS, sign-off     364 ps       320 ps at most
spread after the tree at SS (placement RC)  216 ps       110 ps at most
hold cells in the final netlist             4,778        1,500 at most
hold, sign-off, both modes, every corner    +2.8 ps      +5 ps at least
setup, func, SS, sign-off                   +15.6 ps     +15.6 ps at least
cell power at TT on the workload            26.26 mW     24.5 mW at most
clock network power at TT                   7.70 mW      7.0 mW at most
final cells                                 74,551       71,500 at most
=========================================== ============ =================

The spread target halves release 1.1's spread. In release 1.1 the gated
branches reached their registers through two to four buffers below a gate that
itself sat five to ten levels below the pin, and the spread at the gates alone
was 164 ps (226 to 390 ps). In a tree in which every register sits eight cells
below the pin, what is left is the difference of load and wire between
branches. Driver sizing takes out the part above the drivers, and about three
levels below them (driver, branch and leaf) keep some 30 ps each, so 110 ps is
reachable. The sign-off skew is measured on extracted wires between related
registers, and read 118 ps against 216 ps of spread in release 1.1. By the same
ratio 110 ps of spread gives 60 ps, which leaves 10 ps below the 70 ps target
if related registers share as much of the tree as before. The cells alone give
about 250 ps of insertion at SS and the wires about 100 ps, and the mean
insertion at sign-off read 0.875 of the placement estimate in release 1.1 (364
against 416 ps). That puts the 1.2 tree at about 310 to 330 ps at sign-off, so
the 320 ps target has no room.

A hold miss needs a capture register clocked later than its launch register
by more than the shortest path between them. Halving the spread removes most
of the 4,390 endpoints that the repair after the tree found in release 1.1,
and the 339 cells of the shift repair and global route are independent of
the tree, so 1,500 cells leave room for both. Release 1.1 lost 12.2 ps of the
15 ps flow margin between the global-route estimate and sign-off at FF. With
+5 ps required at sign-off, the flow margin becomes 5 + 12.2 = 17.2 ps, rounded
up to 20 ps for the scatter of that loss. Cell power falls with the dummy
loads and about 3,000 hold cells that the new tree does not need, and the
final cell count follows from the same cells.

Clock and hold targets of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps the RTL (commit ee0eb04), the testbench, the floorplan, the
pins and the placement of release 1.2 (3_place.odb SHA-1 581a0905) and changes
the tree stage and the repairs. Its targets are those of release 1.2, against
release 1.2's figures (run r14):

=========================================== ================== =================
figure                                      release 1.2 (r14)  release 1.3 target
=========================================== ================== =================
hold cells in the final netlist             9,701              1,500 at most
final cells                                 78,156             71,500 at most
setup, func, SS, sign-off                   +2.3 ps            +15.6 ps at least
hold, sign-off, both modes, every corner    +5.3 ps at FF      +5 ps at least
cell power at TT on the workload            24.77 mW           24.5 mW at most
clock network power at TT                   6.13 mW            7.0 mW at most
clk_core skew at SS, sign-off               85.1 ps            70 ps at most
spread after the tree at SS (placement RC)  112.6 ps           110 ps at most
clk_core mean insertion at SS, sign-off     297.1 ps           320 ps at most
=========================================== ================== =================

Setup in shift and at the other corners stays met, and so does every target of
the specification.

Hold margin by path class
^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.2 repaired every hold endpoint to one 20 ps margin, derived from
release 1.1's worst loss between the global-route estimate and sign-off. Most
of its 9,701 hold cells sat on scan links, whose estimate and extraction
differ little. Release 1.3 gives each class of endpoint its own margin:
the +5 ps target plus the worst drop of that class from the flow's estimate to
sign-off's extraction.

scripts/hold_endpoints.tcl writes the hold slack of every endpoint of r14's
databases: the flow's estimate (placement and global-route parasitics, slow
and fast corner loaded together as in the flow's repairs, on 5_1_grt.odb with
the SDC that the stage wrote) and extraction (sign-off's SPEF of r14 at SS, TT
and FF, one corner a session, parasitics before the SDC as sign-off reads
them), in func and in shift. scripts/hold_classes.py sorts the endpoints into
classes by their worst hold path and the tree (scripts/tree_report.tcl) and
gives the drop, flow slack minus extracted slack, as a distribution. The full
tables are in runs/r16_hold_classes.rst. The drop is taken over the endpoints
whose global-route slack lies between 20 and 25 ps: those that the repair left
at its 20 ps margin or just above it. An endpoint with more flow slack has
more room than its drop (every endpoint of r14 keeps +5.3 ps or more at
sign-off). The flow repairs the worse of its slow and fast corner, which is
the fast corner for hold. Extraction at SS keeps at least 19 ps more than the
flow's slack in every class, and the TT drop stays below the FF drop, so the
FF drop sets every margin:

====================== ======== ========================= ====== ====================================
class                  ends     FF drop, median / 99% /   margin derivation
                       (func)   worst (ps)                (ps)
====================== ======== ========================= ====== ====================================
scan-in, one leaf      8,608    0.8 / 2.5 / 3.9           9      5 + 3.9
scan-in, one gate      3,345    0.8 / 4.1 / 5.0           10     5 + 5.0
scan-in, between gates 565      0.8 / 8.4 / 15.1          21     5 + 15.1, up to the next ps
register D inputs      12,366   1.0 / 3.1 / 6.4           12     5 + 6.4, up to the next ps
SRAM inputs            1,004    -0.9 / 10.5 / 11.7        17     5 + 11.7, up to the next ps
from input ports       126      worst 21.7 (all ends)     27     5 + 21.7, up to the next ps
clk_cfg to clk_core    127      extracted +36 ps at FF    12     as register D inputs
output ports           177      -17.2 worst               12     as register D inputs
====================== ======== ========================= ====== ====================================

Scan-in pins between gates include the links from ungated registers and
lockup latches. The class of inputs from ports holds the endpoints whose worst
hold path starts at an input port, the reset synchronizers' first stages among
them in shift (r15b's case, ``rst_core_n`` into ``u_core_reset.first_stage``
at -1.5 ps at FF). None of its endpoints lay in the
20 to 25 ps band, because no port path needed a hold cell in r14, so its
worst drop over all its endpoints is taken: 21.7 ps, from ``sample_tlast``
into ``u_sample_input.skid_last[1]`` (33.4 ps estimated, 11.7 ps
extracted). That drop is not wire: the port delays refer to the register
clock pin that arrives nearest the mean when the SDC is read
(``at_mean_arrival``), and the flow read its SDC before it had parasitics, so
its reference register (``u_checker/pending_first_bank``) was not sign-off's
(``u_primary_cfar/test_reference[2]`` at FF). The tree stage and the shift
session now read the SDC again once the tree is sized and estimated, and keep
the larger margin until a release shows the drop gone. Scan-enable pins, which
only the flow's shift session times (sign-off holds ``scan_en`` in both
modes), keep the margin of register D inputs.

flow/hold_repair.tcl repairs once per margin, from the largest down. Each
pass leaves out the endpoints of classes with a smaller margin by a hold false
path that it takes off again after the pass, so the last pass, at 9 ps, sees
every endpoint. The tree stage and global routing (after the stage's own
repair at the smallest margin, flow/route_hold.tcl) run the passes in func,
and the shift session runs them in shift with placement parasitics, which is
shift's last repair before the route.

What extraction still shows below +5 ps on the routed database is repaired by
the ECO stage (flow/eco.tcl with flow/eco_list.tcl), not by a larger margin
before the route. Its round reads the routed database's own extraction, which
is sign-off's, and repairs hold to 7 ps: the target and 2 ps for the wires of
the nets that the round routes again.

Setup margin and useful skew
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The tree stage's and global route's repairs keep 16 ps of setup margin
(``TREE_SETUP_MARGIN``): sign-off read setup 2.5 ps better than the flow's
global-route estimate on r14, so 16 ps leaves the +15.6 ps target with a few
ps to spare. r15b's 16 ps margin stopped its hold repair with RSZ-0064 once the
hold repair ran into it, so each hold pass that leaves hold below its margin
runs again without the setup margin: hold comes first.

The 50 worst setup paths of r14 at SS (scripts/setup_paths.tcl, sign-off's
SPEF, slack +2.3 to +36.3 ps) launch from few registers: 25 from the branch
of ``u_lockstep_control/u_gate_lag`` (24 of them from
``checker_coefficient[12]`` alone, clock at 341.6 ps, 44 ps after the mean
arrival) and 15 from ``u_coefficient_table.u_gate_coefficient`` (320.6 to
322.2 ps), and 40 of them capture in the four ``u_gate_partial`` branches of
the two engines (320.5 to 352.6 ps). ``u_gate_lag`` drives 352 registers
over 153 um and was late for that reason, which the gate copies below
take out. Beyond that, each branch's target arrival follows from the paths
through it. After the drivers are sized to the median, the tree stage reads
the worst setup slack of the paths that the branch's registers launch and of
those that they capture (placement parasitics, SS, before the repair). A
branch whose launches are below the setup margin while its captures have
more slack is aimed earlier by the least of the shortfall, half the
difference and 20 ps, and a branch whose captures are short is aimed later the
same way. Half the difference keeps the branch's own captures no worse than
its launches after the move. The hold cost of an earlier branch (its launches
reach their captures sooner) falls to the hold repair after the tree, at the
margins above.

Gate copies
^^^^^^^^^^^

A driver cannot balance a branch net of any span. At SS the M5 clock wire
of the platform's RC (19.3 ohm and 0.172 fF per um) adds an Elmore delay of
0.5 r c L^2 + r L C_in, 8 ps for 60 um into a BUFx12 input (1.5 fF), 22 ps for
100 um and 54 ps for 180 um, and the driver's own delay rises by about 0.35
ps per fF (BUFx16f at 20 ps input slew: 25.4 ps at 11.5 fF, 38.4 ps at 46 fF).
Four branch inputs within 60 um load a driver with about 25 fF and keep it near
the median stage delay of r14 (33 ps), and r14's ungated groups of at most
four branches within 60 um landed at 329 ps mean, before the median (347 ps).
The gates whose branches spread further landed late in r14:
``u_checker/u_gate_queue`` (14 branches over 179 um) at 393 ps mean and
``u_primary/u_gate_beat`` (97 um) at 426 ps.

So the tree stage splits each gate's branches into groups of at most four
within 60 um, as for the ungated registers, and places a copy of the gate (the
same cell, the same ``ENA`` and ``SE`` nets) beside each further group's
driver. The copies hang on the level-2 buffers as taps of their own. The
enable net then reaches every copy, and the repairs after the tree buffer it
against its clock-gating setup check at SS.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register port crosses into clk_core by a four-phase request and
acknowledge, with two-flop synchronizers (``sync_cell``) on the request and the
acknowledge. The address, write flag and write data are held in clk_cfg
registers from the request until the acknowledge and are sampled in clk_core as
qualified data. The read data are held in clk_core registers and sampled in
clk_cfg the same way. The hold registers have no reset.

Safety mechanism limits
-----------------------

The comparators see differences between the two engines only. Faults in the
retained buffer, the coefficient table, the packer, the register port and the
output FIFOs are common to both copies and are not detected. The output beats
are the primary's.

Floorplan
---------

The die is a rectangle of 1.5:1 with the long side on the south, sized for 54%
utilization of the core, counting cells, taps and macros. The five 256 x 128
macros (16.72 x 84 um), the 256 x 64 macro (16.72 x 42 um) and the two 64 x 64
two-ports (8.36 x 28 um) take 8,193 um2. The trial synthesis gives the cell
area, and flow/floorplan.tcl derives the core from it. For the netlist of run
r10, at RTL freeze, the derivation is:

================================ ==============
item                             area (um2)
================================ ==============
cells, with the scan flops       10,426
macros                           8,193
taps (about 6,180 of 0.029 um2)  180
total                            18,799
core at 54%                      34,813
================================ ==============

A core of 1.5:1 with that area is 229.1 x 151.7 um after rounding to the row
and site grid. The die adds 1.08 um on each side for the rows' margin,
231.228 x 153.900 um (35,586 um2), which is the die-area goal of
signoff/lunella_rsp.toml. The macro row takes 84 um of
the 151.7 um core height, which leaves a south band of about 66 um, and the six
row macros take 100.3 um of the width, which leaves about 129 um for the three
channels.

The 84 um tall macros stand in one row along the north edge, in R0 or MY only,
because their pins are on one vertical edge on M4. From west to east:
``u_checker/u_bank_a`` (MY), ``u_checker/u_bank_b`` (R0), ``u_retained`` (MY),
``u_coefficients`` (R0), ``u_primary/u_bank_a`` (MY), ``u_primary/u_bank_b``
(R0). Each engine sits in the channel between its two banks, whose pins face
it. The retained buffer and the coefficient table face the central channel,
which holds the retained-buffer read register, the checker's delay line, the
coefficient register and the stall logic. The primary engine is on the east,
nearest the output pins.

The south band holds the packer beside the sample pins, the comparators and
output FIFOs in the middle, each copy's magnitude, sums macro and CFAR below
its engine, and the register port in the south-west beside the west pins,
which stand below the macro row. Signals route on M1 to M7, over the macros on
M5 to M7.

Power grid
~~~~~~~~~~

The cell rails run on M1 and again on M2 above them (0.018 um, one rail pair
every 0.54 um), joined by V1 along their length. The block's supply pins are
vertical M9 straps, 0.8 um wide, VDD and VSS alternating every 2.5 um, so each
net has a strap every 5 um. Every rail gets a via stack from M2 to the M9
strap of its own net wherever the two cross, so no point of a rail lies more
than 2.5 um from a stack. The SRAM supply bars on M4 reach the M9 straps by
stacks at each crossing. M8 straps, 0.12 um wide, lie between two rails every
19.98 um per net and tie the M9 straps together.

Sign-off feeds each net over its M9 pins, so the drop is the sum of the rail
between two stacks, the stack and, for a macro, its M4 bars. The platform's
resistances give 70 ohm/um for the M1 rail and 46 ohm/um for M2, 27.8 ohm/um
for the pair, and 17.2, 11.8, 8.2 and 6.3 ohm per cut for V1 to V3, V4 and V5,
V6 and V7, and V8. The cells draw 25.5 mW of the 60.9 mW at the workload
(run r10, TT), 36 mA at 0.7 V over about 48,000 um of rail per net, or
0.76 uA/um on average. The allowance below takes three times that (2.3 uA/um)
for the datapath rows.

============================================= ============ ============
item                                          r10 grid     this grid
============================================= ============ ============
rail, ohm/um                                  70 (M1)      27.8 (M1+M2)
stack pitch on a rail, per net                10 um        5 um
longest rail end beyond its last stack        about 20 um  2.5 um
drop along a rail end, j r L^2 / 2            32 mV        0.2 mV
current per stack (5 um of rail)              23 uA        12 uA
drop in a stack of two cuts a level (40 ohm)  0.9 mV       0.5 mV
============================================= ============ ============

The rail ends beside the macros dominated r10 (worst node at a row's end
beside the two-port ``u_primary_sums``, 22.2 mV), together with the two-port
sums macros themselves, which an M9 strap of each net crossed once or twice. With a strap
every 5 um per net, each 8.36 um two-port gets one or two crossings of each
net on each of its 18 bars. The target was 12.5 mV (1.8%) per rail, which
leaves 5 mV, a quarter of the r10 figure, for what this estimate leaves out
(current crowding at the macro pins and the cells' own pin resistance).

Sign-off of run r12 (folder full_r12) read 13.5 mV (1.93%) on VDD and 9.2 mV
(1.31%) on VSS at 61.6 mW, both at the two-port ``u_primary_sums``. The cell
rails' worst node is 5.8 mV, as estimated. The two-ports take 5.85 mW each
(2.86 mW for each of their two clock pins) through a few M4-to-M9 stacks, up to 0.46 mA in one stack, so their drop
exceeds the 12.5 mV target by 1 mV while staying 4 mV inside the limit. More
crossings over the two-ports (straps over each of them at 2.5 um per net) are
the next step if the SoC's share of the drop needs the room.

M8 carries current only between M9 straps, which are all fed as pins, so its
current is the difference between neighbouring straps and stays small. In
r12 the largest M8 segment current is below 1e-16 A, so the 0.12 um width,
chosen for its spacing to the stacks' via pads, carries its current.

Power, area and test
--------------------

The static IR drop must stay within 2.5% per rail, taking 4 mW per 256 x 128
macro, 2.5 mW for the 256 x 64 and 2 mW per two-port, 26.5 mW in total.
Sign-off adds ``power.macro_mw`` on top of a macro's own Liberty power, so the
configuration adds only the difference between the stated figure and the
Liberty power at the workload.

SLVT cells may be at most 32% of the cells. Every flop except the reset
synchronizers' is a scan flop, in eight chains balanced within 10% and
stitched by location, with a lockup latch where a chain passes from clk_cfg to
clk_core flops, and no chain ending on a synchronizer's first stage. Clock
gates use the kit's ICG with its test enable on ``scan_en``. Macro enables are
held off while ``scan_en`` is 1, so shift writes no memory.
