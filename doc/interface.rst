lunella-rsp interface
=====================

The slice has three AXI4-Stream ports on clk_core, a request and acknowledge
register port on clk_cfg, a fault output and the scan ports. All inputs are
sampled on the rising edge of their clock, and all outputs change only after a
rising edge.

Ports
-----

===================== ==== ======== ===========================================
port                  dir  clock    function
===================== ==== ======== ===========================================
clk_core              in            core clock, 941 ps
rst_core_n            in   clk_core core reset, active low, synchronized inside
clk_cfg               in            register port clock
rst_cfg_n             in   clk_cfg  register port reset, active low
sample_tdata[63:0]    in   clk_core two channels of one sample
sample_tvalid         in   clk_core
sample_tlast          in   clk_core last beat of a pair
sample_tready         out  clk_core registered
spectrum_tdata[63:0]  out  clk_core two channels of one spectrum bin
spectrum_tuser[1:0]   out  clk_core mismatch, replay
spectrum_tvalid       out  clk_core
spectrum_tlast        out  clk_core last beat of a pair
spectrum_tready       in   clk_core
detection_tdata[63:0] out  clk_core detection or marker beat
detection_tuser[1:0]  out  clk_core mismatch, rerun
detection_tvalid      out  clk_core
detection_tlast       out  clk_core marker beat
detection_tready      in   clk_core
cfg_req               in   clk_cfg  request, four-phase
cfg_write             in   clk_cfg  1 for a write
cfg_addr[9:0]         in   clk_cfg  word address
cfg_wdata[31:0]       in   clk_cfg
cfg_rdata[31:0]       out  clk_cfg  valid while cfg_ack is high after a read
cfg_ack               out  clk_cfg  acknowledge, four-phase
fault                 out  clk_core sticky until core reset
scan_en               in            scan shift enable, 0 in func
test_mode             in            test mode, 0 in func
scan_in[7:0]          in   clk_core scan chain inputs
scan_out[7:0]         out  clk_core scan chain outputs
===================== ==== ======== ===========================================

The streams follow AXI4-Stream: a beat transfers on a rising edge where
``tvalid`` and ``tready`` are both high, and an offered beat stays unchanged
until it transfers.

Sample stream
-------------

A beat holds one sample of two channels (bits 15:0 I and 31:16 Q of the even
channel, bits 47:32 I and 63:48 Q of the odd channel). A pair is 256 beats in
range mode and 128 beats in Doppler mode, in sample order, with
``sample_tlast`` on its last beat. A chirp is 12 pairs in range mode, the
channels in pair order. In Doppler mode a range bin is 12 pairs, each holding
the 128 chirps' values of that range bin for two channels, and range bins
follow in increasing order from ``START_BIN``.

``sample_tready`` is low while the core is in reset, while ``run`` is 0 and
the pair being received has ended, while no retained slot is free, and for
single cycles while the input buffer is full. As the
last free slot fills, up to two more beats can be taken. They wait in the input
buffer, and a framing error on them is recorded when they leave it.

A ``sample_tlast`` on any beat but the pair's last, or a pair's last beat
without ``sample_tlast``, is a framing error. The partial pair is discarded,
with the beat that has the error and at most one beat taken after it.
``STATUS.framing_error`` is set, ``FRAMING_COUNT`` counts up, ``run`` is
cleared and ``sample_tready`` goes low. The next beat after software sets
``run`` again is beat 0 of pair 0.

Spectrum stream
---------------

Each pair leaves as one beat per point: 256 beats in range mode and 128 in
Doppler mode. Beat p holds bin ``bitrev(p)`` (8 bits in range mode, 7 in
Doppler mode) of both channels, in the sample beat's layout. ``tlast`` marks
the pair's last beat.

====== ================================================================
tuser  meaning
====== ================================================================
bit 0  on a pair's last beat: a beat of this pass mismatched
bit 1  on every beat of a replayed pair
====== ================================================================

A replayed pair follows its first pass directly and comes before the next
pair. A replayed pair whose last beat carries both bits raised ``fault``.

Detection stream
----------------

After each range bin in Doppler mode, the slice sends its detections in
increasing Doppler bin order and then one marker beat with ``tlast``.

======== ============================= =====================================
bits     detection beat                marker beat
======== ============================= =====================================
20:0     cell sum S[d]                 number of detections (7:0), rest 0
45:21    reference sum R[d]            0
52:46    Doppler bin d                 0
60:53    range bin                     range bin
62:61    0                             0
63       0                             1
======== ============================= =====================================

The range bin is ``START_BIN`` plus the number of earlier range bins received
in full since ``run`` was set, modulo 256. A list that leaves after ``run`` is
set again keeps its tag. ``tuser`` has the spectrum stream's meaning:
bit 0 on the marker beat of a list that mismatched, bit 1 on every beat of a
rerun list. A rerun list follows the first list directly.

Fault
-----

``fault`` rises at most four clk_core cycles after the checker's mismatching
beat leaves its engine in a replay or rerun, and it stays high until the core
reset. ``STATUS.fault`` reads the same bit.

Register port
-------------

The port is a four-phase handshake on clk_cfg. The master raises ``cfg_req``
with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable, and holds them until
``cfg_ack`` rises. The slice raises ``cfg_ack`` when the access has completed
in clk_core, with ``cfg_rdata`` valid for a read, and holds both until
``cfg_req`` falls. It then lowers ``cfg_ack``, and the master may raise the
next request once ``cfg_ack`` is low. ``cfg_rdata`` is 0 after a write.
clk_cfg can have any period of 4.0 ns or more, at any phase to clk_core, and
can stop between accesses while ``cfg_ack`` is low.

With clk_cfg at 4.0 ns and clk_core at 0.941 ns, at any phase of clk_cfg to
clk_core, and outside resets, the access time is:

- request to acknowledge: ``cfg_ack`` rises on the fourth to sixth clk_cfg
  rising edge after ``cfg_req`` rises. A coefficient table read while stopped
  takes five or six edges, any other access four or five.
- request to release: ``cfg_ack`` falls on the first clk_cfg rising edge
  after ``cfg_req`` falls. A master that lowers ``cfg_req`` on the clk_cfg
  falling edge after ``cfg_ack`` rises sees ``cfg_ack`` fall on the fifth to
  seventh rising edge after its request.

While clk_core is in reset a request waits without acknowledgement and
completes after the reset. While clk_cfg is in reset ``cfg_ack`` is low and
no request is taken. A request still high when the clk_cfg reset ends is taken
then. An access that had reached clk_core before clk_cfg went into reset still
completes there, and its acknowledge is dropped.

Registers
---------

Addresses are word addresses on ``cfg_addr``. Unlisted addresses read 0 and
ignore writes. Settings can be written only while ``STATUS.stopped`` is 1; a
settings write at any other time is ignored and sets
``STATUS.write_refused``.

======= ================== ====== ============================================
address name               access fields
======= ================== ====== ============================================
0x000   CONTROL            RW     0 run, 1 mode (0 range, 1 Doppler)
0x001   STATUS             R/W1C  see below
0x002   RANGE_SCALE        RW     7:0 halving bit per range stage
0x003   DOPPLER_SCALE      RW     6:0 halving bit per Doppler stage
0x004   CFAR_SCALE         RW     7:0 threshold scale
0x005   START_BIN          RW     7:0 range tag of the first range bin
0x006   FAULT_INJECT       RW     see below
0x008   SATURATION_COUNT   R/W    15:0, saturates; any write clears
0x009   FRAMING_COUNT      R/W    15:0, saturates; any write clears
0x00A   REPLAY_COUNT       R/W    7:0 spectrum replays, 15:8 CFAR reruns,
                                  each saturating; any write clears
0x00B   IDENTITY           R      0x4C52_0002 (LANES in 3:0)
0x200   COEFFICIENT        RW     table word w, half h at 0x200 + 2w + h
..0x3FF
======= ================== ====== ============================================

After the core reset every register reads 0 except IDENTITY, the coefficient
window and STATUS, which reads 0x1 (``stopped``) once the core is out of reset.

``CONTROL.mode`` is a setting. ``CONTROL.run`` can be written at any time; a
write that changes only ``run`` while not stopped is accepted. A write to
CONTROL while not stopped that would change ``mode`` is refused whole.

STATUS bits:

==== ================== =======================================================
bit  name               meaning
==== ================== =======================================================
0    stopped            run is 0, the pair being received has ended, and the
                        engines, CFAR and output FIFOs are empty
1    fault              the fault output; cleared only by the core reset
2    write_refused      a settings or table write was refused (W1C)
3    framing_error      a framing error occurred (W1C)
4    spectrum_mismatch  a spectrum pair mismatched (W1C)
5    detection_mismatch a detection list mismatched (W1C)
6    saturation         a stage saturated (W1C)
==== ================== =======================================================

FAULT_INJECT fields: bit 0 ``once`` (clears itself after one corrupted beat),
bit 1 ``every`` (every pair or list while set), bit 2 target (0 the checker's
spectrum beat, 1 the checker's detection beat), bits 13:8 the data bit to
invert, bits 23:16 the beat index within the pair or list. With both set,
``every`` decides, and ``once`` clears after the first corrupted beat. A beat
index past the end of a pair corrupts nothing. An index past the last detection
of a list corrupts its marker beat. FAULT_INJECT can be written at any time,
and a write in the cycle that ``once`` clears itself wins.

Coefficient window
~~~~~~~~~~~~~~~~~~

Address 0x200 + 2w holds bits 31:0 of table word w and 0x201 + 2w bits 63:32.
A write of the low half is held in a register. A write of the high half writes
the whole word, the held low half and the written high half, into the table.
Software therefore writes the low half first. A read returns the half from the
table. While not stopped, table writes are refused like settings, and table
reads return 0. The table and the held low half keep their contents through
the core reset.

Where requests meet
-------------------

=============================================== ===============================================
case                                            outcome
=============================================== ===============================================
settings write while running                    ignored, write_refused set
CONTROL write of run while running              accepted. Setting run lets whole pairs finish
                                                and discards a partial pair
coefficient write while running                 ignored, write_refused set
coefficient read while running                  returns 0, table untouched
FAULT_INJECT write while a beat is corrupted    the new value applies from the next beat
status W1C in the cycle a bit is set            the bit stays set
counter write in the cycle it counts            cleared, the count is lost
framing error in the cycle run is written       run is cleared
access in the first cycle after core reset ends completes normally
access as a core reset begins                   done before the reset, which clears it, or
                                                done after it, and acknowledged once
access during core reset                        waits, completes after the reset
access during cfg reset                         not taken, no acknowledge
misplaced or missing sample_tlast               pair dropped, run cleared, counted
long back-pressure on spectrum_tready           engines stall, no data lost, no false mismatch
long back-pressure on detection_tready          engines and CFAR stall, no data lost
mismatch on a pair's last beat                  last beat carries tuser[0], pair replayed
mismatch during a replay                        fault set, pair's last beat carries both bits
detection mismatch during a rerun               fault set, rerun marker carries both bits
=============================================== ===============================================
