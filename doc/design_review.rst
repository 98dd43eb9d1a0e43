lunella-rsp design review
=========================

The first version of the architecture was examined by reading alone, against
the statement of work's requirements. Concrete cases were worked through its
schedule, stall, slot and reset rules, and a fault was recorded only where such
a case showed it. Rows 25 to 27 were found later by reading the architecture
again in the same way, and row 28 by the view check on the routed macro.
Rows 29 to 41 come from the same kind of review of the release 1.2 clock
structure (plan.rst, Clock gating and the clock tree), given only the
requirements and that section and worked with the kit's Liberty figures. Rows
42 to 47 come from a review of the release 1.3 sections (plan.rst, Clock and
hold targets of release 1.3), given the requirements, those sections and the
databases of attempt r16 after the tree stage and global routing, and worked
as cases at FF in both modes, at SS on a copied gate's enable, on the branches
that useful skew moved, on the port registers and on power. Its sign-off
figures were projections from r14's drop for each endpoint. Rows 48 to 51
were found in simulation of the RTL of ee0eb04 against the run control rule,
and row 52 by a review of their repair of the same kind, worked as cases cycle
by cycle and with a directed testbench of random run writes. The
fix column gives the rule as the specification (plan.rst) and the interface
specification (interface.rst) now state it, and the last column names the run
that covers the case. Results are kept in verification.rst and runs/.

Testbench runs are those of tb/lunella_rsp_tb.sv, selected by ``+test=`` and
``+seed=``. The Murphi models (formal/slots.m, formal/pipeline.m) run under
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 34 22

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A Doppler transform has seven stages, so pair n's last stage reads bank
       B. Stage 0 of pair n + 1 went to bank B as well and overwrote words the
       last stage had not yet read, alike in both copies, so nothing was
       flagged.
     - serious
     - Stage 0 of pair n + 1 writes the bank that pair n's last stage does not
       read. That is bank B in range mode and bank A in Doppler mode.
     - ``+test=doppler``, ``+test=backpressure`` (both modes), model/cycles.py
   * - 2
     - With the DMA always valid, pairs 0 and 1 fill both slots and the skid
       buffer fills. A stall on a full skid then froze pair 0, whose slot was
       the only one that could free.
     - serious
     - The packer stalls the engines only when its skid buffer is full, a slot
       is free and stage 0 holds the retained port. Without a free slot it
       lowers ``sample_tready`` and never stalls the engines.
     - model/cycles.py (DMA always valid), formal/pipeline.m, ``+test=workload``
   * - 3
     - The register after a macro was held by the stall, but the macro output
       is valid only in the cycle after the read and the write-back write in
       the stall cycle replaces it. Words were lost at stage boundaries,
       differently in the two copies.
     - serious
     - The capture register loads in every cycle after a read, and a one-word
       hold register with a valid bit keeps the word through the stall. The
       coefficient table keeps its address and enable and reads the held word
       again.
     - ``+test=backpressure +seed=1`` and ``+seed=2``, ``+test=workload``, all
       on the sim/\*.v macro models, whose read data are unknown outside the
       cycle after a read
   * - 4
     - A mismatch on the first or a middle beat marked the pair, but the slot
       was freed when the last beat compared clean. The packer refilled it, and
       the replay ran on new data, compared clean and left as valid.
     - serious
     - A slot is held until its pair ends with no mismatch, its replay ends
       with no mismatch, or ``fault`` is raised on the pair. The engines
       abandon all work on the next pair and replay the marked pair first.
     - ``+test=inject_range``, ``+test=inject_doppler`` (first, middle and
       last beat), formal/slots.m
   * - 5
     - Every stall drained the write-back stage of both copies, so output
       back-pressure let last-stage beats out of one copy and not the other.
       The comparator then paired the wrong beats, and a healthy slice could
       raise ``fault``.
     - serious
     - In a bank-conflict stall only the copy whose own write conflicts
       completes it. Last-stage outputs never leave an engine during a stall.
     - ``+test=backpressure +seed=1`` and ``+seed=2`` (no mismatch),
       model/cycles.py, formal/pipeline.m
   * - 6
     - Interleaving the last stage with the next pair's stage 0 cycle by cycle
       gave the transposer two words of different pairs.
     - serious
     - The two stages interleave in groups of two reads, so the transposer
       always pairs words of one pair.
     - ``+test=workload``, ``+test=doppler``
   * - 7
     - The kit's SRAM models OR each write into the stored word (a0 then 05
       reads a5), so the checker's inverted data went wrong at the first
       rewrite and every pair mismatched. Icarus also rejects their timing
       block.
     - serious
     - The project's own models of the three macros write plainly (sim/\*.v).
     - every testbench run, in four-state simulation
   * - 8
     - Sums were committed when the comparison ended, so both copies committed
       and started CFAR in the same cycle. The detection comparator had no
       partner beat, and the first detection raised ``fault``.
     - serious
     - The checker commits, starts its CFAR pass and reruns it two advancing
       cycles after the primary.
     - ``+test=doppler`` (detections with no mismatch), formal/slots.m
   * - 9
     - A range bin can give 64 detections, more than the FIFO holds, so most of
       a list has left before its mismatch is known. The detection stream had
       no way to mark the list or its rerun.
     - serious
     - ``detection_tuser[1:0]`` has the spectrum stream's meaning. Bit 0 is set
       on the marker beat of a mismatched list and bit 1 on every beat of the
       rerun.
     - ``+test=inject_detection``
   * - 10
     - A core reset alone could complete a handshake at its first edge and
       clear the read data after the acknowledge. After the reset the beat
       counter restarted in mid-pair and mixed two pairs without a flag.
     - serious
     - The synchronized core reset gates ``sample_tready``, both ``tvalid``
       outputs and the core acknowledge. The handshake's hold registers have
       no reset. After a core reset ``run`` is 0, and setting it makes the next
       beat beat 0 of pair 0 with the range tag from ``START_BIN``.
     - ``+test=resets``, ``+test=framing``
   * - 11
     - A radix-2 stage can grow by 1 + sqrt(2). Full-scale inputs with a
       45-degree twiddle reach 39,553 after halving, and a 32-bit butterfly sum
       reaches 2^31 with a -j twiddle on -32768.
     - serious
     - Butterfly sums are kept at 34 bits. Every stage rounds, saturates to 16
       bits and counts the cycle in ``SATURATION_COUNT``.
     - model/test_reference.py, ``+test=fullscale``
   * - 12
     - The last stage waited for a next pair, so the end of a stream never
       drained the engines and a mode change was refused for good.
     - serious
     - With no next pair loaded the last stage runs alone at half rate. A stage
       0 with no last stage to share runs alone at full rate.
     - ``+test=mode_change``, model/cycles.py
   * - 13
     - Timing ``scan_en`` at its 470 ps functional budget to about 10,000
       scan-enable pins needs about 515 ps against 441 ps available, and it
       would make every flop a port register.
     - serious
     - ``scan_en`` and ``test_mode`` are held at 0 by case analysis in
       ``func``.
     - sign-off timing in ``func`` (sdc, constrained, slack)
   * - 14
     - A slot is held from its load to the last compare of its pair. A DMA
       paced at its average rate gives about 15,500 cycles per chirp against
       the 13,500-cycle budget.
     - serious
     - The DMA model is stated: at least 0.32 beats per cycle while
       ``sample_tready`` is high, and a spectrum sink that is ready through
       each 256-cycle interleave except for isolated cycles. The workload uses
       it.
     - ``+test=workload`` (``FIGURE range_cycles``), model/cycles.py (DMA
       model)
   * - 15
     - Sign-off adds ``power.macro_mw`` on top of a macro's Liberty power, so
       the 4 mW in the locked limits counted a 256 x 128 macro at about 7.4 mW.
     - serious
     - The figure is out of the locked limits. The configuration adds only the
       difference between the stated figure and the Liberty power at the
       workload.
     - power and ir checks of the sign-off run on r10 (power 60.9 mW with
       35.4 mW in the macros; the drop of 3.17% is over its limit and is
       listed in signoff/pending)
   * - 16
     - Range bin r + 1 makes its first commit about 320 cycles after bin r's
       last, but bin r's CFAR pass, compare and rerun take about 323. The new
       commits overwrote sums that the rerun still read.
     - medium
     - The first last stage of bin r + 1 is not issued until bin r's pass and
       any rerun have finished, clean or faulted (row 26).
     - ``+test=inject_detection`` (double mismatch at a range-bin boundary),
       formal/slots.m
   * - 17
     - After ``fault`` the failing pair's slot was never freed, so the intake
       stopped for good.
     - medium
     - The faulted pair is sent with both ``tuser`` bits on its last beat, its
       slot is freed and processing goes on. ``fault`` holds until the core
       reset.
     - ``+test=inject_range``, ``+test=inject_doppler`` (double mismatch),
       formal/slots.m
   * - 18
     - The ``run`` bit, the stopped status, the write-one-to-clear bits, table
       reads while running and a 64-bit table word written in two halves had
       no defined behaviour.
     - medium
     - Settings and table writes are taken only while stopped, and the outcome
       of each collision is given in interface.rst (Where requests meet).
     - ``+test=registers``, ``+test=mode_change``
   * - 19
     - Two channels per beat map onto two lanes only, so one or three lanes
       break the beat format.
     - minor
     - A change of ``LANES`` is specified again before it is made, with the
       beat mapping, the packer, the memories and the floorplan.
     - none (the trial synthesis record in runs/ gives the lane count)
   * - 20
     - Chains stitched by location cross the two clock domains, ``test_mode``
       had no function, and shift wrote the memories.
     - medium
     - Both clocks shift from one tester edge, with a lockup latch where a
       chain passes from clk_cfg to clk_core flops. ``test_mode`` bypasses the
       reset synchronizers, and macro enables are held off while ``scan_en``
       is 1.
     - sign-off timing in ``shift``, scripts/scan_shift.py (a shift through
       every chain of the netlist), the crossings check
   * - 21
     - Three orders were unstated: stage 0 reads in natural order, spectra
       leave in bit-reversed order and the input is pair-major.
     - minor
     - interface.rst states the beat order of every stream.
     - ``+test=workload``, ``+test=doppler``, model/test_reference.py
   * - 22
     - Two beats that update one sums word with whole-word writes lose one of
       the updates.
     - medium
     - A commit writes one 32-bit half through the two-port's write mask. The
       first commit to a bin within a range bin writes without adding.
     - ``+test=doppler``, ``+test=inject_doppler`` (replay commits only the
       beats not yet committed)
   * - 23
     - The CFAR product needs 33 bits, a plateau needs a tie rule, the FIFO
       threshold had no derivation, and a stalled comparator or fault logic
       would lose its partner beats.
     - medium
     - The product is 33 bits unsigned, the threshold is strict, and the local
       maximum is strict towards lower bins only. The almost-full flag is set
       at 16 - D beats with D stated in the RTL. Comparators, fault logic,
       counters and output FIFOs are never held by the stall.
     - model/test_reference.py (plateaus, full-scale sums),
       ``+test=fullscale``, ``+test=backpressure`` (no push lost)
   * - 24
     - The locked size of 100,000 cells lets 150,000 synthesized cells pass,
       three times the estimate.
     - minor
     - No change. The planned size is twice the estimate on purpose, because
       synthesis settings alone move the count by half. The 50,000
       placed-cell target is tracked by the project's own figure and sets
       ``LANES``.
     - sign-off size check, the trial synthesis record in runs/
   * - 25
     - In Doppler mode a pair that arrives one beat short is dropped, but the
       slice still counts 12 pairs per bin. From then on each range bin sums
       channels of two bins under one tag, without a flag. A core reset in
       mid-bin does the same.
     - serious
     - A framing error clears ``run`` and the intake stops with
       ``sample_tready`` low. Software restarts the DMA at a chirp or range-bin
       boundary and sets ``run``, which clears the pair and bin counters.
       After a core reset ``run`` is 0.
     - ``+test=framing``, ``+test=resets``
   * - 26
     - After a second detection mismatch, bin r's detections never compare
       clean, so the first commit of bin r + 1 waited for ever. Both slots
       filled and the streams stopped.
     - serious
     - The wait ends when the pass and any rerun have finished, clean or
       faulted. It holds only the issue of the next bin's first last stage,
       not the common stall, so CFAR keeps advancing.
     - ``+test=inject_detection``, formal/slots.m
   * - 27
     - An asynchronously asserted reset cleared the synchronizer at once and
       pulled ``sample_tready`` and both ``tvalid`` low just before a clock
       edge, so the DMA's registers could see different values.
     - medium
     - Both edges of each reset pass two flops without asynchronous clear,
       and the core resets and port gates come from their output. The clock
       must run during reset.
     - ``+test=resets`` (reset asserted between edges, outputs change only
       after an edge), sign-off timing
   * - 28
     - An integrator timing ``fault`` from the Liberty model of release 1.0
       got its clock-to-output 6.6 ps earlier than flat timing at SS, 7.3 ps
       at TT and 8.2 ps at FF, because the port buffer sat 97 um from the
       west-edge pin and the model lumps its 18 fF of port wire onto it.
     - low
     - An ECO on the routed database puts a BUFx4 at the core edge beside
       the pin, so the port net is short and the long wire lies inside the
       model's arc (flow/eco_list.tcl, release 1.1). Release 1.2 places the
       same buffer in the tree stage (flow/clock_tree.tcl).
     - runs/r13_eco_fault.rst, scripts/check_views.py on the views of
       release 1.1, sign-off with ``[frozen]``

   * - 29
     - One driver cannot bring a wide gate's branch net to the median: by the
       Liberty model a gate over 800 registers stays 38 ps late at SS after
       the best size. r14's latest branches are the widest gates
       (``u_primary/u_gate_beat``, 97 um, up to 428 ps, and
       ``u_checker/u_gate_queue``, 179 um, up to 404 ps, against a mean of
       352 ps).
     - high
     - Open in 1.2. Several drivers under one gate, or a gate split into
       copies sharing its enable, each driving at most two branches.
     - runs/r14_clock_tree.rst (tree by level and by gate)
   * - 30
     - The SRAM pins share stand-ins with ungated groups of up to four
       branches without a span limit, which by the model leaves them 42 ps
       late at SS.
     - high
     - r14 measured the SRAM pins at 347.6 to 369.8 ps against a mean of
       352.3 ps at SS, so the case read 17.5 ps late. Each macro on a stand-in
       of its own was tried in a4 and not kept (row 36).
     - runs/r14_clock_tree.rst, attempt a4
   * - 31
     - The insertion derivation counted six cells where the structure has
       eight, so the 320 ps target was derived with no room.
     - medium
     - Derivation corrected in plan.rst (Clock targets of release 1.2). The
       target is kept as set.
     - sign-off mean insertion of release 1.2 (README)
   * - 32
     - In shift both clocks leave one tester edge and clk_cfg's tree is five
       cells to clk_core's eight, so cfg-to-core links miss hold by about
       145 ps at FF before repair.
     - medium
     - The shift session repairs them with delay cells (369 in r14), as in
       release 1.1. Balancing clk_cfg would turn the core-to-cfg links the
       other way under clk_cfg's 100 ps hold uncertainty.
     - sign-off hold in shift
   * - 33
     - Drivers sized at SS cancel wire differences with cell delay, which
       shrinks at FF, so two quarters balanced at SS can differ by 13 ps at FF.
     - medium
     - Open. r14 spreads 113 ps at SS and 56 ps at FF (placement parasitics).
       Sizing on the worse of SS and FF is not done.
     - runs/r14_clock_tree.rst, sign-off hold at FF
   * - 34
     - The hold-cell target assumed that halving the spread removes most
       endpoints, but scan links keep only about 7.5 ps above the 20 ps margin
       at FF with no skew, and less between leaves.
     - medium
     - Confirmed: with r14's tree and no hold repair, 8,252 scan-in pins and
       1,510 other inputs lie below the 20 ps margin (a6), and leaves drawn
       along the chains (a5) left 10,652 endpoints. Release 1.2 has 9,701 hold
       cells. The target stays open (README).
     - runs/r14_clock_tree.rst (Hold cells)
   * - 35
     - By the inventory the clock network draws 8.7 to 10 mW at TT with BUFx12
       leaves and branches, above the 7.0 mW target. BUFx6f has the same
       input and about half the internal energy.
     - medium
     - BUFx6f leaves and branches were tried in a4, whose spread grew to
       192 ps, so 1.2 keeps BUFx12. The clock network of release 1.2 draws
       6.13 mW at TT on the workload (scripts/power_groups.tcl), inside the
       target.
     - sign-off power, scripts/power_groups.tcl
   * - 36
     - Moving a gate to its branches' centre lengthens its enable path by up
       to 37 ps at SS.
     - medium
     - Kept: a4 left the gates by their enable logic, and the gate then drove
       up to 100 um of wire and took 29 to 130 ps (22 to 74 ps moved). r14's
       setup was -100 ps before the repair after the tree and +1.3 ps after,
       and +2.3 ps at sign-off on a path between two branches, not on an
       enable.
     - runs/r14_clock_tree.rst, sign-off setup
   * - 37
     - Drivers aim at the median branch while the port check measures port
       registers against the mean arrival.
     - low
     - Open in 1.2. a4 and a5 aimed at the register-weighted mean.
     - scripts/clock_report.tcl on the routed database (README)
   * - 38
     - The spread derivation counted five levels and the skew arithmetic gave
       5 ps to spare where it gives 10.
     - low
     - Derivation corrected in plan.rst.
     - plan.rst
   * - 39
     - "Every gate sees the same load" is not true: the driver's input is
       1.1 to 2.3 fF, which moves an ICGx1 by 7 ps at SS.
     - low
     - Wording corrected in plan.rst. Sizing re-times the gate with each
       driver size.
     - plan.rst
   * - 40
     - ``scan_en`` was said never to be timed, but the shift session leaves it
       free and times it from its port.
     - low
     - Wording corrected in plan.rst.
     - plan.rst
   * - 48
     - Run set again while a pair was part received: beats 0 to 99 of a pair
       taken, run cleared and set again 3,000 cycles later. The intake
       restarted its beat count, but the retained slot kept loading from word
       50, so the next whole pair left rotated by 100 samples.
     - high
     - Setting run drops the beats of a pair that the port has not finished,
       in the input buffer, the packer and a partly loaded slot (plan.rst,
       Run control).
     - ``framing`` (cut after 100, 99 and 57 beats)
   * - 49
     - Run set again with two beats of a third pair waiting in the input
       buffer behind two loaded slots. They were counted as beats 0 and 1 of
       the next pair, so a correctly framed stream gave a framing error and
       cleared run.
     - high
     - As row 48. The input buffer keeps only the tail of a pair that the port
       had finished.
     - ``framing`` (two beats in the input buffer)
   * - 50
     - Run set again while the pairs of a range bin cut by the stop were still
       in the engines. Their commits came after the first-touch record was
       cleared on the rise of run, so the next bin's first touches added onto
       them.
     - high
     - The first commit of a range bin's first pair clears the record, and
       run no longer does (plan.rst, Detection pass).
     - ``doppler`` (cut in the fifth pair)
   * - 51
     - Run set again before the detection pass of a whole range bin had
       started. The clear on the rise of run zeroed its sums, and the pass
       took the tag that run had just loaded from START_BIN (40 for 42).
     - high
     - Each slot records its pair's range-bin tag, and the pass takes the tag
       of the bin's twelfth pair (interface.rst, Detection stream).
     - ``mode_change`` (run set before the third list)
   * - 52
     - If a range bin's first pair has no clean beat in its first pass or its
       replay, no commit carries the first-commit mark, and the bin's later
       pairs add onto the record of a bin cut before it. ``fault`` is already
       raised by then.
     - low
     - Open. A flag set at such a pair's end would give the mark to the
       bin's next commit.
     - none
   * - 41
     - Leaf nets are estimated on M5 but route on M2 and M3, so the far sink
       of a 20-sink leaf is about 5 ps later than estimated, inside a branch.
     - low
     - Open. Balancing again on global-route parasitics is not done.
     - sign-off hold and skew
   * - 42
     - The tree stage keyed the port endpoints by their timing names and looked
       the pins up by their database names, whose brackets are escaped, so
       only scalar names reached the port class. In func 21 of 197 endpoints
       whose worst hold path starts at a port were in it, and
       ``u_sample_input.skid_data[0][67]/D`` from ``sample_tdata[3]`` got the
       12 ps margin (+14.5 ps at global route, -7.2 ps projected).
     - high
     - Fixed for release 1.4: flow/hold_repair.tcl compares the endpoint
       names with their brackets unescaped, and the tree stage of r17 put 422
       endpoints in the port class. The class is still taken from any hold
       path that starts at a port, not from the start of the worst one.
       On r16's extraction the case read +0.03 ps at FF.
     - r16 extraction (runs/r16_release_1_3.rst), sign-off hold
   * - 43
     - The class drops were taken over the endpoints that the 20 ps repair had
       left at 20 to 25 ps. An endpoint's drop belongs to its wire, and with
       margins of 9 to 12 ps endpoints with more wire end near the margin:
       ``u_spectrum_compare/delay_position[0][1]/D`` sits at +12.6 ps with its
       own r14 drop of 15.9 ps (-3.3 ps projected), and 15 endpoints of that
       delay line are projected below +5 ps.
     - high
     - Open. On r16's extraction no register D endpoint fell below +5 ps (the
       delay line's projection did not come true: the SRAM inputs
       ``wd_in[45]`` and ``wd_in[48]`` were the nearest at +5.0 and +5.5 ps at
       FF), but the rule stays unsound. For the next release the classes'
       worst drop over endpoints below 40 ps (scripts/hold_classes.py prints
       it) or a margin for each endpoint from its own drop.
     - r16 extraction (runs/r16_release_1_3.rst)
   * - 44
     - The 1,500 hold-cell target was carried over from release 1.2. b1 held
       2,678 at global route, 910 of them from the SRAM pass (50 ps of hold
       required at every SRAM input) and about 550 from the scan-in pass
       between gates, much of it the clk_cfg registers with 100 ps of hold
       uncertainty.
     - medium
     - Target kept and listed as missed, with the cells by pass (README).
     - r16 (runs/r16_release_1_3.rst)
   * - 45
     - By Liberty figures the cell power comes to about 24.7 mW against 24.5 mW:
       the hold cells save about 0.29 mW and the 25 copies with their drivers
       add 0.19 to 0.25 mW.
     - medium
     - Measured on the released database (scripts/power_groups.tcl).
     - r16 power groups (README)
   * - 46
     - Useful skew misses its aims: ``_3997_`` was aimed 4.2 ps later and ended
       14.6 ps earlier on BUFx24, and ``ctree_clk_core_gate_8`` missed a
       -20 ps aim by 23 ps. The slacks were read before the repair, which then
       closed the paths that the move was meant to help. Read after a setup
       repair (attempt r16b), no branch qualified.
     - low
     - Open. The tree stage's log gives each branch's offset and the arrival
       that it reached. A size that moves a branch the wrong way is not
       rejected.
     - r16 and r16b tree stages (runs/r16_release_1_3.rst)
   * - 47
     - The plan said that global routing repairs hold by class in both modes.
       Global routing repairs func only, and shift is last repaired in the
       shift session on placement parasitics.
     - low
     - Wording corrected in plan.rst.
     - plan.rst
   * - 48
     - Run set again while a pair was part received: beats 0 to 99 of a pair
       taken, run cleared and set again 3,000 cycles later. The intake
       restarted its beat count, but the retained slot kept loading from word
       50, so the next whole pair left rotated by 100 samples.
     - high
     - Setting run drops the beats of a pair that the port has not finished,
       in the input buffer, the packer and a partly loaded slot (plan.rst,
       Run control).
     - ``framing`` (cut after 100, 99 and 57 beats)
   * - 49
     - Run set again with two beats of a third pair waiting in the input
       buffer behind two loaded slots. They were counted as beats 0 and 1 of
       the next pair, so a correctly framed stream gave a framing error and
       cleared run.
     - high
     - As row 48. The input buffer keeps only the tail of a pair that the port
       had finished.
     - ``framing`` (two beats in the input buffer)
   * - 50
     - Run set again while the pairs of a range bin cut by the stop were still
       in the engines. Their commits came after the first-touch record was
       cleared on the rise of run, so the next bin's first touches added onto
       them.
     - high
     - The first commit of a range bin's first pair clears the record, and
       run no longer does (plan.rst, Detection pass).
     - ``doppler`` (cut in the fifth pair)
   * - 51
     - Run set again before the detection pass of a whole range bin had
       started. The clear on the rise of run zeroed its sums, and the pass
       took the tag that run had just loaded from START_BIN (40 for 42).
     - high
     - Each slot records its pair's range-bin tag, and the pass takes the tag
       of the bin's twelfth pair (interface.rst, Detection stream).
     - ``mode_change`` (run set before the third list)
   * - 52
     - If a range bin's first pair has no clean beat in its first pass or its
       replay, no commit carries the first-commit mark, and the bin's later
       pairs add onto the record of a bin cut before it. ``fault`` is already
       raised by then.
     - low
     - Open. A flag set at such a pair's end would give the mark to the
       bin's next commit.
     - none

The same reading found these sound: the macro area of 8,193 um2, the core of
about 207 x 138 um estimated before synthesis with a 100.3 um macro row and
room for three channels, the pin counts of both edges, the SRAM read of 240 ps
in the 911 ps available, the coefficient word of 32 bits needed per cycle, the
magnitude and sum widths, the CFAR pass time, the bank parity in range mode,
and the IR drop with M9 straps about 20 um apart per net. The pin count then
was 203 on the south edge. With ``detection_tuser[1:0]`` from row 9 it is 205,
and the west edge has 100.
