lunella-rsp verification
========================

The top-level testbench (tb/lunella_rsp_tb.sv, with its package
tb/lunella_rsp_tb_pkg.sv) drives the slice at its ports alone, as the radar
DMA, the two stream sinks and the register master of the SoC would. It was
written from the specification (plan.rst) and the interface specification
(interface.rst). It never looks inside the design. Every expected spectrum
beat, detection beat and saturation count comes from the reference model
through the vector files in tests/cases (see tests/cases/README.rst). Verilator
5 builds it with ``--binary --timing``, and ``make bench`` (tb/tb.mk) builds it
with the RTL and the project's macro models in sim/ and runs every run listed
in design.json from the repository root, as sign-off does.

Testbench
---------

Clocks and resets
~~~~~~~~~~~~~~~~~

clk_core runs at the period given by ``+period_ns`` (0.941 ns), and clk_cfg at
4.0 ns. Both are generated from absolute edge times with offsets of 0.3183 ns
and 1.7071 ns, so the two clocks drift through every phase and the 1 ps
rounding of a half period never accumulates. Both resets are active low and
are asserted and released between clock edges while the clocks run. Checks
start once both resets have been released and synchronized.

Sampling
~~~~~~~~

Every agent works at the falling edge of its clock. It reads the outputs,
which may change only at a rising edge, and drives the inputs for the next
rising edge, so no check depends on the order of events at an edge. A
handshake seen at a falling edge completes at the following rising edge.

Agents
~~~~~~

=================== ==========================================================
agent               behaviour
=================== ==========================================================
register master     Four-phase accesses from a queue, one at a time. While
                    ``cfg_req`` is low, ``cfg_addr``, ``cfg_wdata`` and
                    ``cfg_write`` carry random values. A reset of clk_cfg
                    abandons the access in progress.
DMA source          Sends pairs from the vector files, one job per pair. A
                    beat is offered in a set share of the cycles (500 of 1000
                    unless stated, 1000 for "DMA always valid") from a seeded
                    xorshift sequence that does not look at ``sample_tready``,
                    and an offered beat is held until it is taken. The driver
                    fails the run if ``sample_tvalid`` falls or
                    ``sample_tdata`` or ``sample_tlast`` changes while a beat
                    refused at the last rising edge is offered. Only a reset
                    of the DMA, with which the bench restarts it after a
                    framing error or a core reset, may withdraw such a beat.
                    While no beat is offered the data and ``sample_tlast`` are
                    random. A job can carry a misplaced ``sample_tlast`` or
                    none, or end part way through a pair. In the workload run
                    the DMA is paced instead: an offer is due once the offers
                    fall behind 0.32 of the ready cycles in which it holds a
                    pair, and it is raised at random up to three beats early.
spectrum sink       Always ready, or ready in a set share of the cycles with
detection sink      random stalls of 100 to 3,000 cycles (about one per 4,096
                    cycles), or ready except for runs of 1 to 5 cycles (about
                    one run per 16 cycles), or ready in exactly one cycle of
                    four, or ready except for isolated single cycles at
                    random (one in ten, never more and never two in a row).
=================== ==========================================================

A pair whose replay is left open on purpose (the FAULT_INJECT collisions
below) may arrive either clean or with ``tuser[0]`` on its last beat and a
clean replay behind it. The scoreboard then inserts the replay's beats and
counts it.

Checks made in every run
~~~~~~~~~~~~~~~~~~~~~~~~

============================== ================================================
output                         check
============================== ================================================
every clk_core output          changes only at the time of a clk_core rising
                               edge
``cfg_ack``, ``cfg_rdata``     change only at the time of a clk_cfg rising edge
spectrum and detection stream  each beat equals the next expected beat in data,
                               ``tuser`` and ``tlast``; a beat with none
                               expected fails; an offered beat stays unchanged
                               until taken
``sample_tready``              low from the second edge after ``rst_core_n``
                               falls until ``run`` is written again, from the
                               third edge after a framing error, and from three
                               cycles after ``run`` is cleared at a pair
                               boundary
both ``tvalid``                low from the second edge after ``rst_core_n``
                               falls until the reset is released
``fault``                      low unless a replay or rerun was expected to
                               mismatch; high within four cycles of that
                               replay's or rerun's mismatching beat and of its
                               last beat leaving the port; never falls except
                               in a core reset; low from the third edge of a
                               core reset
``cfg_ack``                    rises only after ``cfg_req`` rose, falls only
                               after ``cfg_req`` fell, low from the third edge
                               of a cfg reset and never during one for a
                               request made in it
``cfg_rdata``                  stable while ``cfg_ack`` is high, 0 after a
                               write, the expected value after a read
control outputs                not unknown after reset (``$isunknown``, which
                               Verilator, having two states, never reports)
============================== ================================================

A run fails on a watchdog when its simulated time passes its limit, when a
register access is not acknowledged within 400 clk_cfg cycles, or when a stream
with beats still expected sends none for 60,000 cycles. Each vector file must
hold exactly its stated number of words.

Stops
~~~~~

Every run stops the slice the same way. Once the DMA has sent its last pair,
or in two places while it is still inside it, the bench clears ``run`` and
then alternates a START_BIN write of a new value with a STATUS read until
STATUS shows ``stopped``. A STATUS read that completes while a beat is still
expected must not show ``stopped``, and a START_BIN write that completes while
a beat is still expected must be refused and set ``write_refused``. Both rules
hold whatever the crossing's timing, because an access that completes with a
beat owed was taken in clk_core while that beat was owed. A write that
completes with nothing owed may be taken or refused. The bench then restores
START_BIN and clears ``write_refused`` if it set it.

A pair whose first beats were taken before ``run`` was cleared must still be
taken whole (``sample_tready`` is checked low only from the third edge after
its last beat) and processed before ``stopped``. The doppler, backpressure,
inject_range, registers and framing runs clear ``run`` as soon as the DMA has
sent its last pair, so ``stopped`` is checked over hundreds of cycles with
pairs in their middle stages and, in the backpressure run's Doppler bins,
through the last commits, the CFAR pass and the list.

Fault timing at the port
~~~~~~~~~~~~~~~~~~~~~~~~

``fault`` must rise within four cycles of the checker's mismatching beat
leaving its engine, which the port does not show. The primary's beat leaves
the port only after its comparison, because the output FIFO threshold counts
the two-cycle compare delay and the last beat carries the comparison's result.
The bench therefore requires ``fault`` high at the fourth rising edge after
the port transfer of the mismatching beat of the faulting pass, and after the
transfer of that pass's last beat. The sinks are always ready in the runs that
raise ``fault``.

Detection lists without a vector file
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A faulting Doppler replay never commits its mismatching beat, and the vector
files hold lists for one CFAR_SCALE only. For those range bins the bench
computes the list from the expected spectrum beats, leaving out any beat that
is never committed, by the magnitude, sum and CFAR rules of plan.rst. Before
it does, it computes all three lists of doppler_detections.hex the same way
and fails on any difference.

Runs
----

Each run loads the settings and the 512 halves of the coefficient table
through the register port after reset, and again after every core reset in
the middle of a run. It ends by stopping the slice as described under Stops
and reading STATUS and the counters. The run is selected by ``+test=`` and
``+seed=`` (default 1).

==================== ========================================================== =============== =================
run                  drives and checks                                          design review   vectors
==================== ========================================================== =============== =================
workload             Three chirps in range mode at the limits of the DMA        2, 6, 14, 21    range
                     model: the DMA paced at 0.32 of the ready cycles and the
                     spectrum sink dropping ready in isolated single cycles.
                     Prints ``FIGURE range_cycles`` and fails above 13,500
                     cycles. Fails if the DMA offered a beat in less than
                     0.32 of the cycles with ``sample_tready`` high and a pair
                     to send. SATURATION_COUNT 0.
doppler              Three range bins with all lists, then four pairs of a      1, 6, 8, 22     Doppler
                     fourth bin cut off by a stop (no list). Setting ``run``
                     again restarts the tag at START_BIN. A last bin whose
                     twelfth pair is sent at 100 of 1000 cycles, with ``run``
                     cleared after its 30th beat: the pair and the list must
                     still come. Prints ``FIGURE doppler_cycles``. No
                     ``tuser`` bit and no ``fault`` anywhere (model case 8).
                     Then, at CFAR_SCALE 15 and START_BIN 40 with the DMA
                     always valid, ``run`` is cleared inside the fifth pair of
                     a bin and set again about 45 cycles after its last beat,
                     while those pairs are still in the engines. The five
                     pairs leave as spectra and the next bin's list, tagged
                     40, holds its own sums only.
backpressure         Twelve range pairs, then two range bins at CFAR_SCALE 1    1, 2, 3, 5, 9,  range, Doppler
                     (24 to 39 detections a list, more than the FIFO holds),    23
                     with both sinks at a seeded share of ready cycles (300 to
                     800 of 1000 spectrum, 200 to 800 detection) with long
                     stalls, and the DMA at a new rate of 200 to 1000 per pair
                     with gaps of 100 to 1,500 cycles. One ``once`` injection
                     on the first pair and one on the first list, each
                     replayed among the stalls. Then three chirps and a range
                     bin with the DMA always valid, the sinks always ready
                     (seed 1, prints ``FIGURE range_cycles``) or the spectrum
                     sink not ready for runs of 1 to 5 cycles (seed 2). No
                     other mismatch, REPLAY_COUNT 0x0101.
inject_range         Single mismatches (``once``) on beats 0, 128 and 255 of    4, 17           range
                     pairs sent one at a time, then on beats 255 and 0 of the
                     first of several pairs sent back to back, so that the
                     next pair is abandoned and restarted. Then six streams of
                     three pairs with the DMA always valid, each started and
                     stopped on its own, with ``once`` on beat 100, 0 or 255
                     of the first pair (armed while stopped) or of the second
                     (armed once the first has left). Each gives ``tuser[0]``
                     on the last beat, a replay with ``tuser[1]`` and ``once``
                     cleared, with no fault. Then ``every`` on beat 200 of two
                     pairs in a row: both bits on each replay's last beat and
                     ``fault`` in time. Six more pairs pass with ``fault``
                     held. STATUS W1C, REPLAY_COUNT 13 and its clear.
inject_doppler       Range bin 0 with the DMA always valid and ``every`` on     4, 17, 22       Doppler
                     beat 100, written when pair 3 starts to leave and cleared
                     after beat 101 of its replay: ``fault`` in time, and a
                     list without pair 3's channels in Doppler bin 19. Three
                     clean bins and a stop follow. After a core reset, bin 0
                     sent pair by pair with ``once`` on beats 0, 64 and 127, a
                     beat index past the pair (no mismatch, ``once`` stays
                     set) and ``every`` on beat 10 of pair 10, whose list
                     lacks that beat. Then twelve pairs with FAULT_INJECT
                     written in chosen cycles around the cycle a ``once``
                     injection fires (below), a streamed bin with a single
                     mismatch on its first pair, and a bin with ``every`` on
                     beat 5 in all 12 pairs (Doppler bin 80 counts as S = 0).
                     After a second core reset the same bin is the first range
                     bin, while the sums macro still holds an older sum for
                     bin 80.
inject_detection     Four range bins streamed without pause. Bin 0 ``once``     9, 16, 26       Doppler
                     on detection 0, bin 1 ``once`` past the last detection
                     (the marker), bin 2 ``every`` on detection 1 (``fault``),
                     bin 3 clean right behind the faulting rerun. After a core
                     reset, five bins at CFAR_SCALE 1 with the DMA always
                     valid: ``once`` on detection 0 of bins 0 and 1, the
                     detection sink ready in one cycle of four for bin 1's
                     lists, ``every`` on detection 0 of bin 3 (``fault``), bin
                     4 clean. REPLAY_COUNT 0x0300 both times. Then 22 bins
                     with ``every`` on beat 5 of all 264 pairs: the spectrum
                     replay count holds at 0xFF (REPLAY_COUNT 0x03FF).
resets               Core resets with a register request whose first clk_core   10, 25, 27      Doppler
                     edge lies 2 edges before to 3 edges after the edge that
                     first samples ``rst_core_n`` high, and cfg resets with a
                     request at the 1st to 4th clk_cfg falling edge after
                     ``rst_cfg_n`` rises (Reset cases). A core reset in the
                     middle of a range bin: nothing moves, a read started in it
                     completes after it, and every register reads its reset
                     value. A restart gives a correct bin and list. A cfg reset
                     while the core streams, holding a write of CONTROL that
                     must not be taken, and one that catches a write already in
                     clk_core, which must complete. The settings keep their
                     values. Then 17 core resets at the 4th to 20th edge after
                     the last spectrum beat of a range bin, each followed by a
                     clean bin and REPLAY_COUNT 0 (Mutant 1, checker CFAR
                     start).
registers            Every register's value after power-on, unmapped            18              coefficients,
                     addresses, IDENTITY, settings, FAULT_INJECT and CONTROL                    full scale
                     read and write, STATUS bits, table read-back of all 512
                     halves, the low-half register, every refused write while
                     running and while draining, table reads while running,
                     the exempt writes and one pair, then one pair at 100 of
                     1000 cycles with ``run`` cleared after its 60th beat.
                     Then every register is moved off its reset value (a
                     framing error, a replayed full-scale pair, a refused
                     write, FAULT_INJECT, ``mode`` and ``run``) and read again
                     after a core reset.
framing              Range mode: ``sample_tlast`` on beat 100, none on beat     10, 25          range, Doppler
                     255, and one on beat 0 of the first pair after a restart.
                     Doppler mode: a pair one beat short after five good ones.
                     The DMA goes on with the next pair each time. Each error
                     drops its pair and whatever was taken after it, clears
                     ``run``, sets ``framing_error`` and counts. The loaded
                     pairs finish and a restart gives correct spectra and a
                     list tagged START_BIN. Then ``run`` is cleared and set
                     again about 3,000 cycles later while a pair is cut after
                     100 or 99 beats (range) or 57 beats (Doppler), and, with
                     the DMA always valid, while two beats of a third pair
                     wait in the input buffer behind two loaded slots. The cut
                     beats are dropped without a framing error, and the DMA's
                     restart at a pair boundary gives correct spectra and a
                     list tagged START_BIN. Last, two range pairs go back to
                     back into an idle slice with the DMA always valid, and
                     ``run`` is cleared inside the second and set again to land
                     3 edges before to 2 edges after the edge of its last beat
                     (planned on the clk_cfg edge, landing 4 clk_core edges
                     after it). A second pair cut by the landing is sent only
                     up to it, without ``sample_tlast``, and the next pair is
                     offered from the cycle after the landing, where its first
                     beat is taken after a cut. A cut pair leaves nothing, a
                     whole pair whose last beat waits in the input buffer or
                     packer leaves whole, and the next pair is correct with no
                     status bit or count.
fullscale            One full-scale chirp with no stage halved. Bit-exact       11, 23          full scale
                     saturated spectra, SATURATION_COUNT as the model gives
                     it (7,905), then eight more chirps, after which it must
                     hold at 0xFFFF (nine chirps count 71,145, eight would
                     count 63,240). The saturation bit and its clear.
mode_change          Two chirps with the DMA offering a beat in every cycle,    2, 12, 18       range, Doppler
                     the last pair drained before ``run`` is cleared, a mode
                     change while stopped, a Doppler bin, and back to range
                     for a chirp with the spectrum sink ready in exactly one
                     cycle of four. Then, at CFAR_SCALE 15 and START_BIN 40
                     with the DMA always valid, three bins with ``run``
                     cleared inside the last pair and set again about 40
                     cycles after its last beat, before the third list has
                     left. That list keeps its sums and tag 42, and the next
                     bin is tagged 40.
==================== ========================================================== =============== =================

Design review row 7 (macro models) is exercised by every run, because the bench
is built with the project's models in sim/. Rows 13, 15, 19, 20 and 24 are not
testbench matters.

Model-checking cases
~~~~~~~~~~~~~~~~~~~~

Each testbench case of model_checking.rst is held by the run below.

=== ============================== ================================================
no. case                           run, part
=== ============================== ================================================
1   replay data                    inject_range, the six streams with the DMA
                                   always valid
2   slot of a faulted pair         inject_doppler, first range bin
3   processing after a fault       inject_doppler, the three bins after the first
                                   and the stop
4   sums at a range-bin boundary   inject_detection, bins 0 and 1 after the core
                                   reset
5   progress after a detection     inject_detection, bins 3 and 4 after the core
    fault                          reset
6   CFAR during the bin wait       inject_detection, bins 1 and 2 after the core
                                   reset
7   Doppler bin without a commit   inject_doppler, the last bin before and the bin
                                   after the second core reset
8   commit lag                     doppler
9   output back-pressure           backpressure seed 2, the part with the DMA
                                   always valid
10  FIFO margin                    mode_change, last chirp
11  conflicts in both copies       mode_change, backpressure seed 1 (DMA always
                                   valid part)
12  Doppler stage-0 bank           mode_change, backpressure seed 1, inject_doppler
                                   first four bins
13  full skid with both slots held backpressure seed 1 (prints ``FIGURE
                                   range_cycles``), seed 2 with spectrum stalls
=== ============================== ================================================

The cases are run as written, with these differences. Case 1 places its three
beat positions in three streams of one run rather than in three runs. Case 6
uses CFAR_SCALE 1, so that the lists outlast the detection FIFO and the rerun
is held by the sink. Case 7 takes the first range bin after a core reset, not
after power-on, because only then does the sums macro hold a known older sum.
Case 9 stalls the spectrum sink at random throughout, because the port does
not show when a last stage runs.

Collisions in the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write reaches clk_core at the first clk_core edge after
``cfg_req`` rises, plus a latency that is fixed. The bench can therefore place
a write in a chosen clk_core cycle relative to a port event. It plans the
clk_cfg falling edge on which the master raises ``cfg_req`` (at least 50 ps
from either clk_core edge) and starts the DMA, which is always valid, so that
the pair's first sample beat transfers a chosen number of cycles before the
edge that samples the request. The run fails if either lands elsewhere.

inject_doppler uses this for a FAULT_INJECT write in the cycle a ``once``
injection fires and clears itself. Each of twelve Doppler pairs of one range
bin is armed with ``once`` on beat 64 (data bit 40), and the write sets
``once`` on beat 200 (data bit 9), which lies past the end of the pair. Every
correct outcome leaves the written value in the register: a write before the
armed beat replaces the injection and the pair passes clean, and a write in or
after the cycle of the armed beat leaves that beat corrupted, the pair
replayed and the new value armed for a beat that never comes. The first pair
measures when beat 64 leaves the port. A bisection over the landing cycle then
finds the first write that comes too late to stop the armed beat, and the
pairs left over land there and in the cycles just after it. The run fails if
the writes do not land on both sides of that cycle.

The other two collisions of the interface specification cannot be told apart
at the ports in this way. A STATUS write-one-to-clear in the cycle a bit is set
leaves the bit set, which is also what a write one cycle earlier gives, and a
counter write in the cycle the counter counts loses the count, which is also
what a write one cycle later gives. The bench knows the landing cycle relative
to a port event, but not the cycle in which the event sets the bit or the
count inside the slice, so the rule and its opposite give the same port
behaviour. Neither is tested.

Reset cases
~~~~~~~~~~~

Each reset is applied alone while the slice is busy, and each is followed by
an access in the first cycle after it ends. All four cases are in the resets
run.

======================== ============================== ==================================================
case                     part of the resets run         outcome checked
======================== ============================== ==================================================
``rst_core_n`` alone in  The core reset in the middle   No stream handshake output is high from the second
traffic                  of range bin 0, with pairs in  edge of the reset. A read raised during it
                         the engines and the DMA inside completes after it with the right data. Every
                         a pair, and the 17 resets as a register reads its reset value, ``sample_tready``
                         detection pass starts.         stays low until ``run`` is set, and the next bin
                                                        gives correct spectra, its list and REPLAY_COUNT
                                                        0.
``rst_cfg_n`` alone in   Two cfg resets while range bin ``cfg_ack`` stays low. A CONTROL write raised
traffic                  2 streams.                     during the reset is not taken, and a write already
                                                        in clk_core completes there. ``run``, ``mode`` and
                                                        the settings keep their values, and every beat and
                                                        the list of the bin arrive as expected.
access in the first      18 short core resets at the    An IDENTITY read, a STATUS read (0x1) and a
cycle after              start of the run.              START_BIN write with its read-back complete
``rst_core_n`` ends                                     normally at each of six landings.
access in the first      8 short cfg resets after       An IDENTITY read and a START_BIN write with its
cycle after              those.                         read-back complete normally at each of four
``rst_cfg_n`` ends                                      landings.
======================== ============================== ==================================================

Both resets pass a two-flop synchronizer, so a domain leaves reset at the
second rising edge of its clock that samples the pin high. The register
request also passes two flops in clk_core, so a request first sampled by
clk_core at the edge that first samples ``rst_core_n`` high reaches the core
in its first cycle out of reset. The bench plans these landings as it plans
the collisions above. It places the release and the request so that the
request's first clk_core edge comes 2 edges before to 3 edges after the pin's
(lags -2 to 3), and it fails if either lands elsewhere. At lags -2 and -1 the
access is made during the reset and must wait for its end.

For clk_cfg, ``rst_cfg_n`` rises 1.0 ns after a rising edge, and the request
is raised at the 1st to 4th falling edge after that. The third is the first
cycle after the reset ends. A request raised at the first or second falling
edge comes while the synchronized reset is still asserted. The master holds
it, as the four-phase handshake requires, and the bench requires it to be
taken once the reset ends. The run fails if a request is raised at another
edge.

The sign-off gatesim check runs these cases on the synthesized and the final
netlists, from three random starts and from all ones. On the final netlist of
run r12 (``signoff run signoff/lunella_rsp.toml -j 12``, folders full_r12 and
full_r12_record) the resets run passes from every start on both netlists, as
do the other eleven runs (24 of 24 items). The resets run simulates 482 us
(``make bench TB_DIR=build/tb_work``).

Surviving mutants
~~~~~~~~~~~~~~~~~

The first mutant run left five survivors. The runs now contain these cases for
them.

=== ============================================= ==========================================
no. mutant                                        cases added
=== ============================================= ==========================================
2   cfar_detector.sv:79, the checker's CFAR start reruns with the DMA always valid, lists
    term of its active flag inverted              longer than the FIFO, a detection sink at
                                                  one cycle in four and a faulting rerun
                                                  right before a clean bin
                                                  (inject_detection)
5   lockstep_control.sv:104, slot queue head      replays of the first and the second pair
    stuck at 0 in ``started[head]``               of streams of three pairs, each stream
                                                  started and stopped on its own
                                                  (inject_range), and 36 range pairs with
                                                  the DMA always valid (backpressure)
18  sram_64x64_2p.sv:17, ``~scan_en`` stuck at 1  none (see below)
    in the checker sums macro's write enable
25  fft_engine.sv:229, the checker's issue stage  STATUS and refused START_BIN writes polled
    field cleared with its valid bit              through every drain (Stops)
96  lockstep_control.sv:343, ``engines_idle``     the same, and two stops made while the DMA
    stuck at 1 in ``stopped``                     is still inside its last pair
=== ============================================= ==========================================

The slot-head mutant (5) changes no beat and no flag, only the schedule. In
its presence the workload's chirp takes 14,174 cycles instead of 13,072, so
the workload now fails above the 13,500-cycle budget of the sustained
workload, which catches it.

The ``scan_en`` mutant lets the checker's sums macro be written while
``scan_en`` is 1. The specification holds macro enables off while ``scan_en``
is 1, but it defines the function only with ``scan_en`` at 0, and with
``scan_en`` at 1 every clock gate passes the clock, so every register with an
enable may change. A port test must therefore hold the slice stopped, raise
``scan_en`` for a while and reset the core before using it again. The sums
macro is then harmless, because the first-touch record is cleared at the core
reset, the first commit to a Doppler bin writes without adding and a bin
without a commit reads as 0. Whatever the macro holds is never seen at a port.
The coefficient table, which the same stretch could check, is also not
defined across a core reset: interface.rst states that every register reads 0
after it and lists the table's window among the registers, while a memory
keeps its contents. The stretch is therefore not part of the runs.

The sign-off run in build folder function_r1 still leaves three of these
mutants (2, 25 and 96 above), numbered 1, 25 and 97 in its mutants.csv. Their
changes, read from the mutated netlist of that run, are:

=== ============================ ===============================================
no. place                        change
=== ============================ ===============================================
1   cfar_detector.sv:79 in       ``start`` inverted as the condition of
    ``u_checker_cfar``           ``active <= 1'b1``, so the line reads
                                 ``if (~start) active <= 1'b1; else if
                                 (marker_due) active <= 1'b0;``
25  fft_engine.sv:229 in         the core reset also clears ``issue_stage[2]``,
    ``u_checker``                which the RTL leaves alone in reset
97  lockstep_control.sv:343      ``engines_idle`` stuck at 1 in ``stopped``
=== ============================ ===============================================

Formal checks
^^^^^^^^^^^^^

``make -C formal/survivors survivors`` checks mutant 25 against the original
RTL with a miter and proves an invariant of the original for mutant 97 (see
below). These are the two survivors of the current mutant run. With
``MUTANTS=cfar_start`` it runs the miter of mutant 1, which found the
port-visible case that the resets run now covers. A script writes the mutated copy of the RTL under
build/survivors, or the folder that ``BUILD`` names, so no mutated source is
kept. Yosys reads both copies with read_slang and flattens them. A flop behind a clock gate becomes a flop with
an enable on the root clock, because the gate latches ``ENA | SE`` while the
clock is low. Both copies start from the same arbitrary state, are reset the
same way and see the same inputs, with ``scan_en`` and ``test_mode`` held at
0. From the cycle after the reset every compared output must agree in every
cycle. Two cuts keep the models small, and neither can hide a difference:

* The macros are removed. Their read data become inputs shared by both
  copies, and the enable, write, address, data and mask pins must agree.
* One butterfly lane, driven by the original copy, serves both copies. The
  lane enables must agree, and each lane input must agree in the cycles in
  which its enable loads it.

ABC runs the bounded check (``bmc3``) to a frame or a time limit. If it finds
nothing, signal correspondence by k-step induction (``scorr``) and ``ind``
try to prove the miter, and ``pdr`` follows if they do not close. A
counterexample is replayed into trace.vcd in the check's folder, which
formal/survivors/trace.py prints cycle by cycle. The target fails on a
counterexample, an error or an undecided result, and passes only when every
check of every mutant is proved. Run as ``make -C formal/survivors survivors
BUILD=../../build/survivors_r12`` on the two survivors, it passes in about
1 min 30 s on one core (both proved equivalent). With mutant 1 added
(build/survivors_work/full, 2 min 46 s) it fails on that mutant's
counterexample, as it must.

=== ============================ ===================== =================================== ==================
no. miter                        bounded check         unbounded proof                     outcome
=== ============================ ===================== =================================== ==================
1   cfar_detector, any power-up  difference in frame 2 not run                             counterexample
    state
1   cfar_detector, after a pass  difference in frame   not run                             counterexample
                                 19
25  fft_engine (``INVERT`` 1)    none in 20 frames     induction closes with 1 frame       proved equivalent
97  invariant of lunella_rsp,    none in 24 frames     induction closes with 2 frames      proved
    primary part
97  invariant of lunella_rsp,    none in 24 frames     induction with unique states        proved
    checker part                                       closes with 16 frames
=== ============================ ===================== =================================== ==================

Run with ``MUTANTS=sample_ready``, the target checks sign-off mutant 110
(``mismatch`` stuck at 0 in the next value of ``sample_tready``), which the
framing run kills. It finds a difference in frame 13: a CONTROL write that
sets ``run``, then a beat with ``sample_tlast`` on beat 0, after which the
mutant holds ``sample_tready`` high one cycle longer. The target fails there
as it must.

Mutant 1, checker CFAR start
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutated checker detector sets ``active`` in every advancing cycle without
a start. Between passes this only runs its pass clock, because every pass
ends with ``read_count`` at 74, past the read sequence. A core reset clears
``active`` but leaves the read sequence where it stands. After a reset in the
settle phase of a pass (its first eight advancing cycles) the mutated checker
takes the pass up again on its own. It reads the 74 words, which read as zero
because the reset clears the record of touched bins, and sends the marker
beat of an empty list. The primary sends nothing, so detection_compare counts
a mismatch, and the first list after the reset leaves with ``tuser[0]`` on
its last beat and a rerun behind it. A reset later in the pass drops the
reads in flight, the window stops short of bin 127 and nothing is sent.

The miter over cfar_detector compares ``cfar_read`` and ``beat_valid`` in
every cycle, ``cfar_read_address`` while ``cfar_read`` is high, and
``beat_data`` and ``beat_last`` while ``beat_valid`` is high, as their users
in the slice do. From an arbitrary power-up state it finds a difference in
frame 2, with a power-up ``read_count`` below 74. The second check starts
with ``read_count`` at 74 and allows a start only while the original detector
is idle and not within eight advancing cycles of a core reset, as in the
slice. Its trace (build/survivors/cfar_start/checker_cfar_after_pass) is:

========= ================================== ================================
frame     inputs                             result
========= ================================== ================================
0         ``core_reset`` high                both detectors idle
1 to 8    ``advance`` high, no start         no read in either copy
9         ``rerun_start`` and ``advance``    pass starts, ``settle`` 0 next
13        ``core_reset`` high, ``settle`` 3  pass stopped in both
14 to 19  ``advance`` high, no start         the mutant sets ``active`` in
                                             frame 15 and reads word 59 in
                                             frame 19, the original stays
                                             idle
========= ================================== ================================

Built with the options of ``make bench``, the bench shows the effect at the
ports. With the mutant the doppler run fails on the last beat of the first
list (``expected data 9fc0000000000004 user 00 last 1, got 9fc0000000000004
user 01 last 1``) and then on the rerun beats (``user 10``), while the
original passes. The sign-off mutant runs power up with every register at all
ones (``+verilator+rand+reset+1``), so ``read_count`` starts at 127 and the
mutant survives there. A power-up state cannot be set from the ports, so the
resets run ends with a case built on the core reset.

With both sinks always ready and the DMA always valid, the run sends range bin
1 of the Doppler vectors, whose list is empty, and holds the next bin back.
It takes the clk_core edge that transfers the last spectrum beat of the bin's
twelfth pair. The checker starts its pass 11 cycles after the compare of that
beat (the pass state register, the eight-cycle commit drain and the two-cycle
lag), which is the ninth cycle after that edge. The bench asserts
``rst_core_n`` so that it is first sampled low at the 4th to the 20th rising
edge after that edge, one reset per bin. ``core_reset`` then first rises in
the 6th to 22nd cycle, which covers the settle phase (resets at edges 7 to 15)
with three cycles to spare on either side. After each reset the bench reloads
the settings and the table, sets ``run``, sends range bin 0 and requires its
list with no ``tuser`` bit, then reads REPLAY_COUNT and requires 0.

The mutant was built by hand in a scratch copy of the RTL under
build/tb_work/mutant_cfar_start, with the checker's detector as a module of
its own whose line 78 reads ``if (~start) begin``, and with the options of
``make bench``. Powered up at all ones (``+verilator+rand+reset+1``), as in
the sign-off mutant runs, it passes the doppler run and fails the resets run.
The first failures come after the reset on edge 7::

    BENCH FAIL at 143880.630 ns: detection beat at cycle 152903 (detection list
      of range bin 0, pass 0, beat 4): expected data 9fc0000000000004 user 00
      last 1, got 9fc0000000000004 user 01 last 1
    BENCH FAIL at 143905.707 ns: REPLAY_COUNT after a core reset at edge 7 of a
      detection pass: register 00a reads 00000100, expected 00000000 (mask
      0000ffff)

The five beats of the rerun (``user 10``) follow as unexpected beats. With the
error limit raised in a scratch copy of the bench (build/tb_work/planted), the
mutant fails after the resets on edges 7 to 15 and after no other, which is
the window the miter gives. The unchanged RTL passes the run from zeros and
from all ones.

Mutant 25, checker issue stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core reset clears ``issue_valid``, and ``issue_stage`` is used only with
it. The field passes to ``macro_stage`` and ``capture_stage`` with their
valid bits, and the operands take it only for a valid second read. The
twiddle address takes it without a valid bit, but the checker leaves its
coefficient read outputs open. The miter over fft_engine with ``INVERT`` 1
compares in every cycle the outputs that the slice uses from the checker
(``conflict``, ``beat_valid``, ``beat_data``, ``beat_position`` and
``idle``). The bounded check finds no difference in 20 frames, which take a
reset, a stall and the first issue after it through the lanes to the
write-back stage. Induction with one frame then closes with these helper
assertions, which are proved with the miter: every register agrees between
the copies, except ``issue_stage``, ``macro_stage`` and ``capture_stage``,
which agree whenever their valid bit is set, and the coefficient read address
and high-half flag, which are not compared. Without them neither induction
nor 300 s of ``pdr`` closes. The proof holds for every input sequence at the
engine's ports, so the mutant is equivalent at the ports of the slice and can
be set aside as proved.

Mutant 97, engines_idle in stopped
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mutant differs from the original only in the next value of ``stopped``,
so the two agree at the ports exactly when the original never has every
other term of ``stopped`` true while an engine is busy. This is proved for
the original in every state that can follow a core reset with ``scan_en``
and ``test_mode`` at 0. Mutant 97 is therefore equivalent at every port of
the slice and is set aside as proved.

The proof reads the flattened slice with every memory word as a register of
its own and the clock gates turned into enables, as for the miters. The
macros and the butterfly lanes are removed, so their outputs are free. The
register port at its clk_core outputs, the data that reach the control only
through comparisons and detections, the core reset, both almost-full flags,
``cfar_busy``, ``detection_fault``, ``backend_idle``, ``spectrum_empty`` and
the permit register are cut to free values, which can only add behaviour.
The claim then needs only ``run``, ``intake_busy``, ``slots_busy``,
``replay_request`` and ``primary_command_valid`` clear, which is a stronger
statement than ``stopped`` needs. It is split into two parts. Each is proved
by k-step induction together with its helper invariants, which are asserted
and proved with it, and the bounded check from the reset is the base case.
formal/survivors/stopped.py lists the invariants.

======= ============================ ========================== ========== ===================================
part    further cuts                 goal                       helper     result
                                                                invariants
======= ============================ ========================== ========== ===================================
primary the checker's ``conflict``,  with the other terms       190        no violation in 24 frames (1.5 s),
        ``beat_valid`` and ``idle``  clear, the primary is                 induction closes with 2 frames
                                     idle and was idle in the              (0.7 s)
                                     last two advancing cycles
                                     (``idle_0``, ``idle_1``)
checker the primary's commands,      the checker is idle        53         no violation in 24 frames (10.3 s),
        the input stall, ``mode``    whenever ``idle_1`` is set            induction with unique states closes
                                                                           with 16 frames (21.0 s)
======= ============================ ========================== ========== ===================================

The figures are from ``make -C formal/survivors survivors
BUILD=build/survivors_work/full``.

The primary part ties every command, sequencer context, pipeline stage,
serializer entry and compare stage to a loaded slot, and shows that a slot is
freed only when nothing in flight names it. The case that needs care is the
cycle after a pair's last beat compares, in which the slot is released and
``start_next`` could start the same slot again if the engine were ready for a
new pair. The engine is not ready, because the next pair is then still
loading or in its first stage. Two counters of advancing cycles, one since
the last last-stage read and one since the last other read, carry this
timing. The head pair's last items reach the compare at most 16 cycles after
its final read, while the next pair needs at least 64 cycles to leave its
first stage. Further invariants fix the read phases of the last stage, the
spacing of the last-stage butterflies and the serializer, which never holds
more than two words.

The checker part keeps two copies of the primary's registers, taken in the
last two advancing cycles. Every checker register equals the older copy,
those with a reset value in every cycle and the others while their valid bit
is set. A checker write-back that conflicts may keep ``result_valid`` set
until the end of its stall cycle. The step of this induction needs three
advancing cycles, so it is run with unique states, which rule out stall
cycles that change nothing. The part assumes that ``mode`` changes only while
no command is pending or in the delay line and the primary is idle and was
idle in its last two advancing cycles. The primary part proves exactly this
as its invariant ``mode_quiet``, because a CONTROL write changes ``mode`` only
while stopped.

Both parts have been seen to fail on planted faults. With
``MUTANTS="release_early permit_early"`` the target loads ``release_valid``
from ``last_beat`` instead of ``pair_done``, so a marked pair frees its slot
before its replay, and ``checker_last_permit`` from ``permit`` instead of
``permit_lag``. The induction of the primary part and that of the checker
part are then open, and the target fails (build/survivors_work/planted).

Without helper invariants no attempt closed. The miter over lunella_rsp found
no difference in 22 frames within 180 s. The invariant on the original, with
433 flops, showed no violation in 76 frames, induction with four frames did
not close and ``pdr`` was undecided after 300 s. ``pdr`` on the cut models of
the two parts (sby with the abc pdr engine, build/survivors_work/scratch) was
undecided after 30 min each.

Throughput figure
~~~~~~~~~~~~~~~~~

``range_cycles`` is the number of clk_core rising edges between the transfer
of the last spectrum beat of chirp 2 and that of chirp 3 in the workload run,
so it counts one chirp of 24 range transforms in steady state, stalls
included. The backpressure run with seed 1 prints the same count for its
three chirps with the DMA always valid, which is not the DMA model and is not
the project's figure. ``doppler_cycles`` is the same count between range bins
2 and 3 of the doppler run and has no target.

Results
-------

All twelve runs were built with the RTL of this revision and run by ``make
bench``, and all pass. ``signoff run signoff/lunella_rsp.toml --only
lock,design,bench,coverage,mutants`` passed every check it ran (build folder
function_r1): bench 16 of 16 items, coverage 100% of 1,269 lines and 533 of
536 branches, mutants 28 of 30 over all modules and 19 of 20 in control logic
(one proved equivalent, one set aside as scan-mode only and redrawn).

After the reset cases were added, ``make bench TB_DIR=build/tb_work`` passed
all twelve runs in the times below (wall clock, Verilator 5.046, 17.1 s in
all against a budget of 40 s for each run). ``signoff run
signoff/lunella_rsp.toml --only bench,mutants -j 2 --out
build/tb_work/mutants`` then passed both checks: bench 16 of 16 items with
18.8 s of RTL simulation, and mutants 29 of 30 over all modules and 19 of 20
in control logic (one proved equivalent, one set aside and redrawn).

==================== ======= ======== ==================================================
run                  result  time (s) figure
==================== ======= ======== ==================================================
workload             pass    0.8      range_cycles 13,072 (limit 13,500; DMA at 0.48)
doppler              pass    0.5      doppler_cycles 6,048
backpressure seed 1  pass    0.9      lists of 39 and 30 detections, range_cycles
                                      13,072 with the DMA always valid
backpressure seed 2  pass    1.0      lists of 30 and 24 detections
inject_range         pass    0.7      REPLAY_COUNT 13
inject_doppler       pass    1.2      FAULT_INJECT written in the cycle ``once`` fires
inject_detection     pass    3.7      REPLAY_COUNT 0x0300 in both parts, then 0x03FF
resets               pass    4.2      482 us simulated, 17 core resets in detection
                                      passes, REPLAY_COUNT 0 after each
registers            pass    0.4
framing              pass    0.3
fullscale            pass    1.9      SATURATION_COUNT 7,905 after one chirp, 0xFFFF
                                      after nine
mode_change          pass    1.5
==================== ======= ======== ==================================================

That workload run offered a beat in 9,216 of 19,372 cycles with
``sample_tready`` high (0.48), with both sinks always ready. The workload now
runs at the limits of the DMA model. In the sign-off function run on commit
44e1acd (``--only lock,design,bench,mutants,coverage``) the DMA offered a beat
in 9,216 of the 28,791 cycles with ``sample_tready`` high and a pair to send,
the spectrum sink dropped ready in 4,036 of 40,757 cycles, and the last
spectrum beats of the three chirps left at cycles 29,112, 42,373 and 55,629
(``range_cycles`` 13,256). That run passed bench 16 of 16 items, coverage
99.8% of 1,302 lines and 551 of 555 branches, and mutants 29 of 30 over all
modules and 19 of 20 in control logic, with survivors 25 and 97.

FAULT_INJECT collision
~~~~~~~~~~~~~~~~~~~~~~

In inject_doppler a FAULT_INJECT write reaches clk_core in the cycle in which
the armed beat is corrupted (646 cycles after the pair's first sample beat).
The first RTL read that write back as 0x00C8_0900 for 0x00C8_0901, because the
registered self-clear of the value that fired cleared the ``once`` bit just
written, against interface.rst. The register now ignores a self-clear in the
cycle after a write, and the run passes.

Mutants
~~~~~~~

The three survivors of the last mutant run are analysed under Surviving
mutants. The checker CFAR's start term (1) changes the ports after a core
reset in the settle phase of a detection pass, and the resets run now
catches it. In the sign-off run in build/tb_work/mutants its verdict is
caught, by test=resets, with the failures quoted under Mutant 1. That run
leaves two survivors, 25 and 97. The checker's issue-stage field (25) is
proved equivalent.
The ``engines_idle`` term of ``stopped`` (97) is proved never to decide the
next value of ``stopped``, so that mutant is equivalent at the ports.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

Each group of checks was run once against faults planted in the outputs of the
unchanged RTL by a wrapper built outside the repository, and against damaged
copies of the vector files. Every planted fault below made its run fail.

==================================================== ================ ==============================================
planted fault                                        run              first failure
==================================================== ================ ==============================================
one input bit inverted                               workload         spectrum beat mismatch
one spectrum data bit, one detection data bit        workload,        beat mismatch
                                                     doppler
``tlast`` on a middle beat, ``tuser`` cleared        workload,        beat mismatch
                                                     inject_range
``tuser[0]`` dropped on a faulting replay            inject_range     beat mismatch
``tuser`` of a rerun marker 10 instead of 11         inject_detection beat mismatch
``fault`` stuck at 0, or 20 cycles late              inject runs      fault not raised within four cycles
``fault`` 2 cycles late                              inject runs      none (passes)
``fault`` raised with no mismatch                    workload         fault raised with no mismatching replay
offered beat withdrawn for a cycle                   backpressure     beat withdrawn or changed
``spectrum_tvalid`` 0.1 ns after the edge            workload         output changed away from a rising edge
``sample_tready`` high after a core reset            resets           sample_tready high while run is 0
``cfg_rdata`` wrong on one acknowledge               workload         cfg_rdata not 0 after a write
a beat never offered                                 workload         watchdog
vector file one line short or long, settings missing workload         file does not hold its words
one detection beat of the vector file changed        inject_doppler   testbench CFAR differs from the file
==================================================== ================ ==============================================

Of the checks added since, the 13,500-cycle limit was seen to fail the
workload with the slot-head mutant on, and the FAULT_INJECT read-back fails on
the RTL itself.

The reset cases were run the same way, from build/tb_work/planted, a scratch
build of the unchanged RTL inside a wrapper that plants each fault below when
its plusarg is given, with a copy of the bench that can move its own reset
and request by one edge. Each fault failed the resets run as shown, and the
run passes with none of them.

======================================================== ============================================================
planted fault                                            first failures in the resets run
======================================================== ============================================================
``cfg_rdata`` bit 0 inverted on the access whose request IDENTITY and STATUS read wrong and ``cfg_rdata`` not 0 after
reaches clk_core with the release of ``rst_core_n``      the START_BIN write, at lag 0 alone
a false ``cfg_ack`` while ``rst_core_n`` is low          STATUS read wrong at lag -2, then a register access
                                                         completed while clk_core was in reset
a request raised at the third clk_cfg falling edge after no ``cfg_ack`` for the IDENTITY read at the third edge, none
``rst_cfg_n`` rises is ignored                           at the first two
the release of ``rst_core_n`` 0.94 ns later than         testbench: reset or request not where it was planned
planned, or the request after a cfg reset one falling
edge later (bench copy)
mutant 1 (checker CFAR start), power-up at all ones      marker beat with ``tuser`` 01 and REPLAY_COUNT 0x0100 after
                                                         the resets on edges 7 to 15
======================================================== ============================================================

The settings read after the cfg reset and the reset values read after the
core reset in traffic use the same register check as the REPLAY_COUNT read
above but have not been seen to fail on their own. The other checks added
since have not been seen to fail.

Readings of the specification
-----------------------------

Every register reads 0 after the core reset except STATUS, which reads 0x1.
The registers run checks all 32 bits of CONTROL, STATUS, the four settings,
FAULT_INJECT and the three counters after power-on and after a core reset in
the middle of the run. IDENTITY is a constant and the coefficient window reads
a memory, so neither is taken to be covered by that rule. The bench reloads
the table after every core reset and tests neither its retention nor its
clearing. The following are tested as the text reads, where another reading
is possible:

* A ``once`` injection whose beat index lies past the end of the pair corrupts
  nothing and stays set.
* A FAULT_INJECT value written while a ``once`` injection fires keeps its own
  ``once`` bit. The written value applies from the next beat, and the
  self-clearing belongs to the value that corrupted the beat.
* The held low half of the coefficient window is one register for the whole
  table, so a high-half write to word 11 after a low-half write to word 10
  writes the held value into word 11. A refused low-half write leaves the held
  value unchanged.
* A CONTROL write that would change ``mode`` while not stopped is refused
  whole, including a ``run`` value of 0.
* The synchronized core reset gates ``sample_tready`` and both ``tvalid``
  directly, so they are low from the second rising edge after the pin falls.
  ``cfg_ack`` and ``fault`` are allowed one edge more.
* After a framing error ``sample_tready`` must be low from the third edge after
  the failing beat.
* Each full-scale chirp counts as many saturating cycles as the first, so nine
  chirps take SATURATION_COUNT past 0xFFFF.

Not tested
----------

The STATUS write-one-to-clear and the counter write in the cycle of their
event are not tested, for the reason given under Collisions in the register
port. FRAMING_COUNT and the CFAR rerun count of REPLAY_COUNT would need 65,535
framing errors and 255 range bins to saturate, which do not fit in the time
budget of the runs, so they are not taken to their limits. Scan shift and a ``scan_en`` stretch in functional operation are not
tested. The ``$isunknown`` checks have effect only in a four-state simulator,
and the bench has been run in Verilator alone.
