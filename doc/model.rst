Reference and cycle models
==========================

Two Python models stand beside the RTL. The reference model
(model/reference.py) computes every output of the slice bit for bit from the
arithmetic in the specification, and it decides what is correct when the RTL
and the model differ. The cycle model (model/cycles.py) runs the transform
schedule, the lockstep stall and the intake cycle by cycle and gives the
throughput figures. Both need Python 3 and numpy only.

Reference model
---------------

The model works on whole pairs. A pair is held as two integer arrays (I and Q)
of shape (lanes, points), and every function below follows the specification
without shortcuts: the constant-geometry stages with the twiddle exponent
e(s, j), the window products in stage 0, full-width Q30 products, the 34-bit
sum, the shift of 15 or 16 with rounding to nearest and ties up, and
saturation. A sum outside 34 bits raises an error, which no 16-bit input and
table can cause.

======================= =======================================================
function                result
======================= =======================================================
``coefficient_table``   the 256 table words (Hann windows and twiddles)
``transform``           one transform per row in output position order, and the
                        saturation flag of every lane, stage and butterfly
``saturation_cycles``   ``SATURATION_COUNT`` increments for the flags of a pair
``magnitude``           max(\|I\|, \|Q\|) + ((3 min(\|I\|, \|Q\|)) >> 3)
``doppler_sums``        S[d] of a range bin in natural bin order
``cfar``                detections (d, S[d], R[d]) in increasing bin order
``detection_list``      detection beats and the marker beat of a range bin
``make_beat``           a stream beat from the two lanes' samples
``packer_word``         the 128-bit bank word from beats 2k and 2k + 1
``range_chirp``         spectrum beats and saturation count of a chirp
``doppler_range_bin``   spectrum beats, detection beats, saturation count and
                        sums of a range bin
======================= =======================================================

``SATURATION_COUNT`` counts primary-engine cycles. One cycle is one butterfly
index j of one stage of one pair, because each lane completes one butterfly
per cycle, and it counts once when any output component of either lane
saturated. The model counts first passes only. In the RTL, cycles of a
replay, and of the work that a replay abandons, are counted too.

Test vectors
------------

``make cases`` (``python3 model/make_cases.py``) writes the vectors into
tests/cases/, whose README.rst lists the files, the settings and the cases.
``python3 model/make_cases.py --check`` generates them into a scratch folder
and fails when a committed file differs. The last run of the generator gave
these figures:

====================================== ==========================================
case                                   result
====================================== ==========================================
range, 3 chirps, RANGE_SCALE 0xEE      no saturation
Doppler, 3 range bins                  no saturation, 4, 0 and 3 detections
full scale, 1 chirp, RANGE_SCALE 0x00  7,905 cycles with a saturated component
====================================== ==========================================

Tests
-----

``python3 -m pytest -q model`` runs model/test_reference.py. It checks:

* the twiddle exponent formula, by a floating-point constant-geometry
  transform against numpy's FFT in bit-reversed order, and the table layout
  and its sign convention T = (c - i s) / 32768,
* the fixed-point transform against numpy's FFT of the windowed input for
  random inputs and five scale patterns per mode, within an L2 bound built
  from half an LSB of rounding per component and stage and the twiddle
  quantization, propagated through the stage gains,
* every stage output against exact division of the 34-bit sum, which must
  lie in (-0.5, 0.5] with a mean near zero, and the tie cases of the shift,
* the vectorized model against a scalar model written from the stage
  equations, bit for bit with the saturation flags, at small and full scale,
* the overflow case of a 45-degree twiddle on full-scale inputs (39,553
  before saturation with halving), -j on -32768, and a full-scale chirp,
* CFAR plateaus (one detection at the lowest bin, none for a plateau of all
  128 bins), the strict threshold, wrap-around, full-scale sums with a
  33-bit product and 64 detections from alternating sums,
* beat, word and detection layouts, and the committed vectors against the
  generator,
* the cycle model's range budget, the Doppler bank rule and the DMA always
  valid (below).

The environment variable ``MODEL_FAULT`` runs the whole suite on a broken
model, and two tests inject the same faults directly and expect them to be
caught.

=========================== ============================================
run                         result
=========================== ============================================
``MODEL_FAULT`` unset       26 passed
``MODEL_FAULT=twiddle``     8 failed, 18 passed (conjugated twiddle)
``MODEL_FAULT=rounding``    4 failed, 22 passed (truncation)
=========================== ============================================

Note that truncation stays inside the L2 bound of the numpy comparison. It is
caught by the stage rounding test and the scalar model.

Cycle model
-----------

The model issues one read command per advancing cycle from a sequencer of the
specification's schedule and sends each command to the primary at once and to
the checker through a delay line of two advancing cycles. Each engine has its
own pipeline of seven registers behind the read issue, its own two banks and
its own write-back stage. A butterfly output travels in the slot after the
group's second read, so the first word of a group is written seven cycles
after the second read and the second word one cycle later.

These properties are the ones that the RTL must share with the model:

============================ ====================================================
property                     value
============================ ====================================================
read-to-write latency        7 cycles from a group's second read to its first
                             write, 8 to its second
checker lag                  2 advancing cycles
interleave                   groups of two reads, the last stage of pair n
                             first and then stage 0 of pair n + 1
range bank parity            stage 0 of pair n + 1 writes the bank that pair n's
                             stage 0 did not, so the roles swap every pair
Doppler bank parity          stage 0 of every pair writes bank A
last stage alone             one group of two reads every four cycles
stage 0 alone                full rate
============================ ====================================================

The stall is the OR of a bank conflict in either copy, the input rule and the
registered almost-full flag of the spectrum FIFO. A copy with a conflict
writes its write-back word in the stall cycle and empties that stage, and the
other copy holds. Stage-0 reads use the retained port of the primary only,
because the checker takes its stage-0 data through the delay line. The packer
writes a word only in a cycle without a stage-0 read, and a stall cycle has
none. A slot is freed in the cycle after the checker's last beat of its pair
has compared.

Where the specification leaves a detail open, the model assumes:

=============================== ================================================
detail                          assumed
=============================== ================================================
intake buffer                   two-beat skid, then a one-beat half register of
                                the packer
``sample_tready``               registered, high when the skid holds at most one
                                beat and the next beat has a slot
input stall                     skid full, half register full, a slot held and
                                a stage-0 read about to issue
DMA model                       offers a beat in 0.32 of the cycles in which
                                ``sample_tready`` is high, as the testbench's
                                workload run does (an offer is due once the
                                offers fall behind 0.32 of the ready cycles and
                                comes at random up to three beats early)
spectrum FIFO flag              at 12 of 16 beats (D = 4)
spectrum sink                   with the DMA model, not ready in isolated single
                                cycles at random (one in ten, never more),
                                otherwise always ready
CFAR pass                       160 advancing cycles after the last commit
=============================== ================================================

Checks
~~~~~~

Every bank word carries the pair and stage that wrote it. A write to a word
that its consumer stage has not yet read counts as an overwrite, and a read
of a word not written by the stage before counts as a stale read. The model
also compares each beat that leaves the checker with the primary's beat of two
advancing cycles earlier, and reports a deadlock when no beat enters or leaves
for 20,000 cycles. It runs two rules that the specification replaced, and the
checks must fail on them:

* stage 0 of a Doppler pair on the bank opposite pair n's stage 0 gives 621
  overwritten words in 24 pairs (words 5 to 31 of every pair), in both copies,
* a stall whenever the skid is full deadlocks at cycle 580 with the DMA always
  valid.

Figures
~~~~~~~

``python3 model/cycles.py`` (six chirps or range bins per run, 4 s) gave:

================================= ============== ================= ===========
run                               first 12 pairs steady state      its stalls
================================= ============== ================= ===========
range, DMA model                  14,255         13,322 per chirp  1,034
range, DMA always valid           13,547         13,080 per chirp  792
range, DMA random at 0.32         14,096         13,216 per chirp  802
Doppler, DMA model                6,729          6,273 per bin     767
Doppler, DMA always valid         6,291          6,048 per bin     672
================================= ============== ================= ===========

A chirp ends when the last beat of its twelfth pair leaves the spectrum port,
and the steady state is the longest chirp after the first two. The first
figure counts from the first cycle in which ``sample_tready`` is high. Every
run had no overwrite, no stale read, no compare misalignment and no deadlock.
With the sink always ready the spectrum FIFO never held more than 3 beats, so
the output stall never rose.

With the DMA model the range workload takes 13,322 cycles per chirp, 178
within the 13,500-cycle budget. Of the 1,034 stall cycles in that chirp, 792
are bank conflicts (216 in the primary only, 216 in the checker only and 360
in both at once) and 243 are output stalls, one cycle having both causes. None
comes from the input. The port runs at full rate during the interleave, so the
FIFO cannot drain while the sink drops ready. It fills to its flag, and every
drop then costs an advancing cycle. With the sink always ready the chirp takes
13,080 cycles. A range pair takes 1,090 cycles with the sink always ready:
1,024 of issue and 66 of stalls. A boundary between two middle stages costs 10
stall cycles, eight for the words still in the primary's pipeline and two more
for the checker's, which conflicts two advancing cycles later. The boundary
into the last stage costs 8 and the boundary after the interleave 8, because
only half of the words in flight there go to a bank.

A Doppler pair takes 504 cycles with the DMA always valid (448 of issue and 56
of stalls). With the DMA model a Doppler pair's 128 beats need 400 cycles,
longer than the about 370 cycles from the free slot to the next last stage, so
the next stage 0 joins the interleave late and a range bin takes 6,273 cycles,
71 of its stalls from the output. The CFAR pass never held a last stage: the
next range bin's first last stage came at least 171 cycles after the previous
pass had ended.
