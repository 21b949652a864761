..
   ==========================================================================
   interface.rst : ports, registers and packet formats of srch
   ==========================================================================

=====================================
Bussum-SRCH interface specification
=====================================

1 Ports
=======

srch has one core clock (``clk``) and one sample clock (``smp_clk``). Every
input is registered at the boundary in its own clock domain, and every output
leaves a flop. The ports are listed below by edge.

============== ===== ===== ========= ====== ==========================================
Port           Dir   Width Clock     Edge   Function
============== ===== ===== ========= ====== ==========================================
clk            in    1               south  Core clock, 90 MHz
rst_n          in    1     async     south  Core reset, active low
scan_en        in    1     clk       south  Scan shift enable, opens every clock gate
test_mode      in    1     static    south  Bypasses the reset synchronizers
scan_in        in    8     clk       south  Scan chain inputs (bit 0 on smp_clk)
scan_out       out   8     clk       south  Scan chain outputs, low in functional RTL
smp_clk        in    1               west   Sample clock, 7.68 MHz
smp_rst_n      in    1     async     west   Sample domain reset, active low
smp_valid      in    1     smp_clk   west   A sample is present on smp_i and smp_q
smp_i          in    4     smp_clk   west   In-phase sample, two's complement
smp_q          in    4     smp_clk   west   Quadrature sample, two's complement
s_axis_tdata   in    32    clk       east   Configuration packet word
s_axis_tvalid  in    1     clk       east   Configuration word valid
s_axis_tlast   in    1     clk       east   Last word of a configuration packet
s_axis_tready  out   1     clk       east   srch accepts a configuration word
m_axis_tdata   out   32    clk       east   Report packet word
m_axis_tvalid  out   1     clk       east   Report word valid
m_axis_tlast   out   1     clk       east   Last word of a report packet
m_axis_tready  in    1     clk       east   The receiver accepts a report word
============== ===== ===== ========= ====== ==========================================

Both stream links follow the AXI4-Stream handshake. A word moves in a cycle in
which tvalid and tready are both high. Once m_axis_tvalid is high it stays high,
with m_axis_tdata and m_axis_tlast unchanged, until the word is accepted.

1.1 Sample interface
--------------------

The front end forwards ``smp_clk`` with the data. Each rising edge of smp_clk
with smp_valid high carries one sample, and the samples come at two per chip
(3.84 Mchip/s). A cycle with smp_valid low carries no sample and does not
advance the time base, so the front end must send samples without loss. The
front end may stop smp_clk. srch takes a sample rate of at most 9 MHz.

The samples cross into the core through an 8-entry asynchronous FIFO. The
core takes one sample from the FIFO at most every four clk cycles and never
falls behind, so the FIFO cannot fill in operation. A sample that meets a full
FIFO is dropped and sets the sticky flag OVERFLOW in the STATUS register when
the next sample reaches the core.

A sample enters the FIFO on the smp_clk edge after the one that carries it,
so the last sample before smp_clk stops waits until the clock runs again. It
counts in the time base (TIME and a capture's start) one smp_clk period plus
at most seven clk cycles after the edge that carries it: two synchronizer
stages and four stage registers, and one cycle more when the synchronizer
misses an edge.

1.2 Reset
---------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own clock domain. The table below states what each reset
clears and how long it must be held. Either reset clears the whole sample FIFO,
both pointers and both pointer synchronizers, so that neither side can see a
false count.

=============== ================================================ ===========================
Reset           Clears                                           Minimum low time
=============== ================================================ ===========================
rst_n           The core, the sample FIFO and the sample capture 3 clk periods (40 ns)
                registers. Registers return to their defaults.
smp_rst_n       The sample capture registers and the FIFO. The   2 smp_clk periods (260.4 ns)
                core restarts its search (section 1.3).
=============== ================================================ ===========================

rst_n is asserted into both domains at once and released by each domain's own
synchronizer. Its length is set by the core's restart synchronizer and the two
sample stage flops, which need three clk edges. smp_rst_n must be seen by the
core's two-flop restart synchronizer, which needs three clk edges, and by the
sample capture registers, which need one smp_clk edge to load the reset state
of their enable. Two smp_clk periods cover both. With smp_clk stopped, the
sample side stays in reset after rst_n is released and the core runs without
samples.

No port accepts a transfer while the logic behind it is in reset:
s_axis_tready and m_axis_tvalid are low while the core is in reset, and
samples are discarded while the sample side is in reset. The first word
accepted on s_axis after rst_n is released is taken as a packet header.

1.3 Outcome of a reset on traffic
---------------------------------

The table below gives the outcome of each reset for traffic in flight.

=================================== ============================================ =================================
Traffic                             rst_n                                        smp_rst_n alone
=================================== ============================================ =================================
Configuration packet in progress    Discarded. The sender restarts the packet    Unaffected
                                    from its header after the reset.
Report packet in progress           Cut without tlast. The receiver must drop    Unaffected
                                    a report that rst_n cut.
Search round, capture, queued jobs  Lost                                         Aborted, flushed, STATUS report
Dwell in progress                   Lost                                         Completes and reports
Sample in the FIFO or stage flops   Lost                                         Lost. The sample in flight at
                                                                                 assertion is undefined and never
                                                                                 reaches the search.
Registers                           Defaults                                     Kept
Time base                           Restarts at 0 with the first sample          Restarts at 0 with the first sample
=================================== ============================================ =================================

After smp_rst_n alone the core aborts the search round, drops any pending
capture and every queued job, marks the buffer empty, sets RESTART in STATUS
and sends a STATUS report. The dwell in progress, if any, still reads an intact
buffer and sends its report.

When both resets are asserted together and smp_rst_n stays low for more than
three clk cycles after rst_n is released, the core sees a sample restart as
well and sends a STATUS report. If smp_rst_n is released three or fewer clk
cycles after rst_n, the STATUS report may or may not be sent.

1.4 Stream link timing
----------------------

Both links are registered at their pins. s_axis_tdata, s_axis_tvalid and
s_axis_tlast are loaded into pin registers and reach no other logic, and
s_axis_tready is a register that depends on no input of its own cycle. The
configuration parser takes its words from a three-word input buffer behind
the pin registers. m_axis_tdata, m_axis_tvalid and m_axis_tlast leave a
two-word output slice, an output register and a skid register, and
m_axis_tready drives nothing but the load of these two. Each link moves one
word per cycle.

The table below gives the latencies in clk cycles when no earlier word waits
in the link, counted from the cycle at whose end a word is transferred or in
which the named condition first holds (cycle 0).

=========================================== ============================================ ======
From (cycle 0)                              To                                           Cycles
=========================================== ============================================ ======
Last word of a configuration packet         The packet's action is taken                 2
accepted
Last word of a WRITE accepted               The written registers hold the new values    4
The action of a held packet can be taken    s_axis_tready high for its last word         1
A report word leaves its source             The word on m_axis_tdata with m_axis_tvalid  1
m_axis_tready high on a held word           The next word on m_axis, if one is ready     1
=========================================== ============================================ ======

While m_axis_tready is low, the slice takes one word more from its source
into the skid register, and m_axis_tdata and m_axis_tlast stay unchanged until
the held word is accepted. The words of a report can be separated by idle
cycles, since a PROFILE report reads its words from the profile RAM.

2 Time base and timing conventions
==================================

The core counts the samples that it takes from the FIFO. The time base
``hc`` is the count modulo 76,800, so one time-base frame is 38,400 chips of
two samples, and a time-base slot is 5,120 samples. The first sample after
either reset has hc = 0. All timings in packets are half-chip positions in the
time-base frame (0 to 76,799).

The cycle counter ``cyc`` counts clk cycles from the release of the core reset
(0 in the first cycle after release) and wraps at 2^32. Reports carry cycle
stamps from it.

3 Configuration packets
=======================

A configuration packet is a header word followed by its payload, with
s_axis_tlast on the last word. The header gives the opcode, the payload length
in words and a tag that every report caused by the packet carries.

======== ====================================================================
Bits     Header field
======== ====================================================================
31:24    Opcode
23:16    Payload length in words
15:0     Tag
======== ====================================================================

The opcodes are listed below. Reserved bits must be zero and are ignored.

======= ========== ======= ================================================================
Opcode  Name       Length  Payload and action
======= ========== ======= ================================================================
0x01    WRITE      1+N     Word 1 bits 7:0 first register address. Words 2 to N+1 are
                           written to N consecutive registers, N = 1 to 16.
0x02    READ       1       Bits 7:0 first register address, bits 12:8 count N (1 to 16).
                           A REG_DATA report returns N registers.
0x10    SEARCH     0       Starts an automatic search round (section 5).
0x11    ABORT      0       Stops the search round, drops a pending capture and flushes
                           the job queue. A running capture of the round stops and leaves
                           no valid capture. A running host capture completes, and so
                           does the dwell in progress, the one whose first code has been
                           loaded. A dispatched dwell that has not loaded its first code
                           is flushed.
0x12    CAPTURE    1       Bits 16:0 start time hc. The buffer captures 4,096 samples
                           starting with the next sample whose time base equals it and
                           that reaches the core three or more clk cycles after the
                           packet's action.
0x20    VERIFY     1       Bits 22:17 code group, bits 16:0 frame timing T.
                           Queues a verification dwell (section 6.3).
0x21    PATH       2       Word 1 bits 12:0 scrambling code number, bits 19:16 profile
                           slot. Word 2 bits 16:0 window start W. Queues a path search
                           (section 6.4).
0x30    PROFILE    1       Bits 3:0 profile slot. A PROFILE report returns the slot.
======= ========== ======= ================================================================

3.1 Malformed packets
---------------------

A packet that cannot be executed is discarded up to and including its tlast
word, and an ERROR report with the packet's tag is sent. The checks are made
in the order of the table, and the first that fails gives the code.

===== =========================================================================
Code  Condition
===== =========================================================================
1     Unknown opcode
2     Length field differs from the length that the table gives for the opcode
      (for WRITE, a length under 2)
3     tlast arrives before the stated length (packet too short)
4     tlast is absent on the last stated word (packet too long)
5     A field is out of range: a timing of 76,800 or more, a READ count of 0 or
      over 16, a WRITE length of 18 or more, or a register address past 0x0F,
      the last one of a READ or WRITE range included
6     SEARCH while a search round is running
7     VERIFY or PATH with the job queue full while no capture is valid, pending
      or running and no search round is running
===== =========================================================================

Codes 1, 2 and 5 are detected once the words that hold the fields have
arrived. Nothing of a discarded packet takes effect, so a WRITE with an error
changes no register.

3.2 Back-pressure
-----------------

s_axis_tready is low while a packet's action or report cannot be taken, and
the packet is then held on its tlast word until it can. A response is owed
while it waits to be sent or while the tlast word of a packet that sends one
(an ERROR or a REG_DATA) is on its way to the parser. The table below gives
when each kind of packet end is held.

=========================== ==================================================
Packet end                  Held while
=========================== ==================================================
Malformed (codes 1 to 7)    Three responses are owed
READ                        Any response is owed
VERIFY or PATH              The job queue is full, or the last word of another
                            VERIFY or PATH is on its way to the parser
CAPTURE                     A capture is pending or running
PROFILE                     A PROFILE report is in progress
WRITE, SEARCH, ABORT        Never
=========================== ==================================================

A word without tlast is accepted at the latest in the third cycle in which it
is offered. The link decodes each packet from the word in its pin registers,
one word behind the pins, so it takes a word that it has not yet decoded only
if every packet end that the word could be can be taken. Otherwise it refuses
the word once and decides from the pin registers. The table below gives the
causes of a refused word without tlast and how late it is accepted.

=================================== ============================== ==========
Cause                               Word                           Cycles late
=================================== ============================== ==========
A READ, job, capture or PROFILE end The word after a header        1
is blocked
The packet's last word by its       That word, without tlast       2
length would meet a blocked end
Two responses owed                  The word after each word taken 1
                                    undecoded
Three responses owed                Every word                     2
=================================== ============================== ==========

During a search round the link keeps the last job-queue entry free for a
VERIFY or PATH whose last word may come next, so the round's eighth job can
wait for a dwell to leave the queue. A CAPTURE accepted from the cycle in
which the sample before the round's capture slot boundary reaches the core to
three cycles later is pending behind the round's (section 5).

4 Registers
===========

Registers are 32 bits wide at addresses 0x00 to 0x0F. A write to a read-only
register or to an unused address below 0x10 is ignored. Bits not listed read
as zero. A register written while a step or dwell runs takes effect from the
next step or dwell that latches it.

======= ========= ==== ======== =============================================================
Address Name      Type Reset    Fields
======= ========= ==== ======== =============================================================
0x00    ID        RO   53524348 Identifier
0x01    BUILD     RO   00000004 Bits 7:0 DESP_PER_GEN (4 shown), bits 15:8 revision (0 base, 1 final;
                                00000104 in the final revision)
0x02    PSC       RW   00100601 Bits 3:0 psc_slots (1 to 15, 0 reads as 1), bits 11:8 psc_shift,
                                bits 21:16 psc_excl (chips)
0x03    SSC       RW   00000701 Bits 3:0 ssc_frames (1 to 8, 0 reads as 1, 9 to 15 as 8),
                                bits 11:8 ssc_shift
0x04    VER       RW   00000040 Bits 7:0 ver_thr (sixteenths); final revision: bits 15:8
                                div_thr (sixteenths), reset 00001840
0x05    PATH      RW   80206004 Bits 2:0 prf_shift, bits 15:8 path_thr (sixteenths),
                                bits 23:16 ps_pre (half-chips), bit 31 auto_path
0x06    STATUS    RW1C 00000000 Bit 0 OVERFLOW, bit 1 RESTART, bit 2 ROUND (read only,
                                a search round is running), bit 3 BUFFER (read only,
                                a capture is valid)
0x07    SLOT      RW   00000000 Bits 3:0 next automatic profile slot
0x08    TIME      RO   00000000 Bits 16:0 current time base hc
======= ========= ==== ======== =============================================================

The PSC register field psc_excl resets to 16 chips, psc_shift to 6 and psc_slots
to 1. In the final revision div_thr resets to 24 and is the diversity flag's
threshold (plan section 12.3), and in the base revision bits 15:8 of VER read
as zero. The SSC register resets to one frame and an ssc_shift of 7. The PATH
register resets to prf_shift 4, path_thr 96, ps_pre 32 and auto_path on.
Writing a 1 to a STATUS flag clears it.

4.1 When register values take effect
-------------------------------------

The table below gives the point at which each field is latched. A write after
that point takes effect at the next such point.

========================== ====================================================
Fields                     Latched at
========================== ====================================================
psc_slots, psc_shift,      The first sample of step 1
psc_excl
ssc_frames, ssc_shift      The last sample before step 2
ver_thr, prf_shift,        The dispatch of each dwell
path_thr, div_thr
ps_pre, auto_path, SLOT    The verification result that queues a path search
========================== ====================================================

A host write to SLOT in the cycle of an automatic increment wins. A STATUS
flag that is set in the cycle of its clear stays set. REG_DATA holds the
registers as they were when the READ executed, and TIME gives the time base
that the next sample will get. A WRITE takes effect four cycles after its
last word is accepted (section 1.4), so a READ packet that follows it returns
the written values.

5 Automatic search round
========================

A SEARCH packet runs the three steps of the cell search on the live sample
stream and then verifies and path-searches what it finds. Its reports carry the
SEARCH packet's tag.

1. Step 1 accumulates psc_slots slots of primary sync energy, starting at the
   next chip position 0 (plan section 2.2), picks eight slot timings and sends
   a STEP1 report.
2. Step 2 starts at the first time-base slot boundary after step 1 ends,
   accumulates secondary sync energies for 15 x ssc_frames slots at the eight
   timings, decodes a group and frame timing for each and sends a STEP2 report.
3. The buffer capture starts at the first slot boundary of the last frame of
   step 2 and sends a CAPTURE report. If the bank is busy or the job queue is
   not empty at that moment, the capture waits for both to clear and starts at
   the next slot boundary. A host capture that is pending or running then
   also makes it wait, so the round's capture starts at a later slot
   boundary, and a host capture whose hc passes while the round's capture
   runs starts a frame later.
4. The eight hypotheses are queued as verification dwells in order of
   decreasing metric (equal metrics in candidate order). Each verified cell is
   then queued for a path search, with window start T - ps_pre and the profile
   slot from SLOT, which then increments, if auto_path is set.
5. A DONE report follows the last report of the round.

A round that is aborted, or that a sample restart stops, sends no DONE, and
ABORT sends no report of its own. Reports already owed are still sent. A
SEARCH that arrives during a sample restart waits for it to end. If the peak
picker ends with fewer than eight entries, the missing candidates are reported
last with position 0 and energy 0, and step 2 processes them at position 0.

A capture is pending from the acceptance of its CAPTURE packet until its first
sample. From that sample until the capture completes no capture is valid. A
second CAPTURE is held while one is pending or running. A capture
starts with jobs queued only when no valid capture exists, so that a job sent
before the first CAPTURE cannot block it. A VERIFY or PATH that finds the
queue full with no capture to come is refused with error code 7
(section 3.1), so that the link is never held for good.

Jobs from the search round and from VERIFY and PATH packets share one job
queue of eight entries, which dispatches in order. The order in which the round
and the configuration link enter jobs is free, so reports of different sources
can interleave in any order. The results of a dwell depend only on the capture
and the job.

6 Reports
=========

Every report is a header word and a payload. The header has the report type in
bits 31:24, the payload length in bits 23:16 and the tag in bits 15:0. Reports
leave in whole packets, one at a time. The report types are listed below.

====== ========== ======= ==================================================
Type   Name       Length  Sent for
====== ========== ======= ==================================================
0x81   REG_DATA   N       READ
0x82   ERROR      1       A malformed packet
0x83   STATUS     1       A sample restart (tag 0)
0x90   STEP1      8       Step 1 of a search round
0x91   STEP2      16      Step 2 of a search round
0x92   CAPTURE    2       Each completed capture
0x93   DONE       1       The end of a search round
0xA0   VERIFY     7       Each verification dwell
0xA1   PATH       7 or 8  Each path search (8 in the final revision)
0xB0   PROFILE    65      PROFILE
====== ========== ======= ==================================================

6.1 Short reports
-----------------

The ERROR payload holds the error code in bits 7:0 and the opcode in bits
15:8. The STATUS payload is the STATUS register when the report is formed,
so a RESTART clear made before then shows in it. The CAPTURE payload is the
capture start hc (word 1, bits 16:0) and the sample power P, the sum of
I^2 + Q^2 over the 4,096 captured samples (word 2, bits 19:0). The DONE payload
holds the number of verified cells in bits 3:0.

6.2 Search reports
------------------

STEP1 holds the eight candidates in order of decreasing energy (equal energies
in increasing position). Word c holds candidate c.

====== =============================================================
Bits   STEP1 word c (c = 1 to 8)
====== =============================================================
27:16  Chip position j in the slot (0 to 2,559)
15:0   Accumulated energy A(j)
====== =============================================================

STEP2 holds two words per candidate, in STEP1 order.

====== =============================================================
Bits   STEP2 word 2c-1 and word 2c (c = 1 to 8)
====== =============================================================
31:26  Code group g (word 2c-1)
25:22  Slot shift s (word 2c-1)
16:0   Frame timing T = 5,120 s + 2 j (word 2c-1)
19:0   Decoder metric M (word 2c)
====== =============================================================

6.3 VERIFY report
-----------------

A verification dwell tests the eight primary codes of group g at DESP_PER_GEN
half-chip timings starting at T - floor(DESP_PER_GEN / 2).

====== ====== ====================================================================
Word   Bits   VERIFY field
====== ====== ====================================================================
1      31     Verified
1      30     From a search round
1      29:27  Candidate index in STEP1 order (0 for a VERIFY packet)
1      26:24  Code index i of the best code (primary code 8 g + i)
1      23:20  Offset d of the best timing
1      16:0   Refined timing T' + d
2      19:0   Best energy E*
3      22:0   Sum N7 of the other seven codes' best energies
4      15:0   Ec/Io in 1/256 dB, two's complement (0x8000 if E* or P is 0)
4      21:16  Code group g
5      31:0   Cycle of the dwell's first code load
6      31:0   Cycle at which the result completed
7      16:0   Capture start hc B
7      27:24  DESP_PER_GEN
====== ====== ====================================================================

6.4 PATH report
---------------

A path search despreads one cell's code at 128 half-chip positions, W to
W + 127, and writes the profile slot.

====== ====== ====================================================================
Word   Bits   PATH field
====== ====== ====================================================================
1      31     From a search round
1      30:27  Profile slot
1      26:24  Candidate index in STEP1 order (0 for a PATH packet)
1      16:0   Window start W
2      12:0   Scrambling code number
2      23:16  Number of detected paths (0 to 128)
2      30:24  Position of the strongest path (0 to 127)
3      15:0   Ec/Io in 1/256 dB, two's complement (0x8000 with no detected path)
3      31:16  RMS delay spread in 1/16 half-chip
4      15:0   Profile value of the strongest path
4      31:16  Noise floor N_P, saturated to 16 bits
5      31:0   Cycle of the dwell's first code load
6      31:0   Cycle at which the result completed
7      16:0   Capture start hc B
7      27:24  DESP_PER_GEN
====== ====== ====================================================================

In the final revision the PATH report has eight words. Words 1 to 7 are as
above, and word 8 holds the antenna-2 figures of plan section 12.3, taken over
the detected paths like the Ec/Io of word 3.

====== ====== ====================================================================
Word   Bits   PATH field, final revision
====== ====== ====================================================================
8      31     Diversity flag (0 with no detected path)
8      26:24  Number n+ of the dwell's six symbols with antenna-2 sign +1 (2 to 4)
8      15:0   Antenna-2 Ec/Io in 1/256 dB, two's complement (0x8000 with no
              detected path, E2sum of 0 or P of 0)
====== ====== ====================================================================

Bits not listed are zero. A receiver tells the two formats apart by the
payload length in the header, 7 in the base revision and 8 in the final one,
which the revision field of BUILD confirms. The back-pressure and reset rules
of sections 1.3 and 6.6 apply to the longer report unchanged.

6.5 PROFILE report
------------------

Word 1 holds the slot in bits 3:0. Words 2 to 65 hold the profile, two
positions per word, position 2 w in bits 15:0 and position 2 w + 1 in bits
31:16 of word w + 2. A slot that no path search has written returns undefined
values. A PROFILE of a slot that a path search is writing returns each
position from either the old or the new profile.

6.6 Report order and flow control
---------------------------------

Each dwell's report space is reserved before the dwell is dispatched, and a
dwell is dispatched only when space can be reserved. A blocked report link
therefore holds dispatch, and no result is lost or overwritten. A dwell counts
as queued work only once its report space is reserved. Step, capture and DONE
reports wait in their source while the link is blocked, and the search round
waits for its next report point. Configuration responses hold the
configuration link (section 3.2).

Reports from the dwell FIFO go first, then search reports, then configuration
responses, then PROFILE reports, each at a packet boundary.

The source of the next report is chosen once the last word of the report
before it has entered the output slice, where it can still wait behind one
more word (section 1.4). The priority therefore applies among the sources that
are ready at that point. The words of a report and the reports of one source keep their
order.

7 Throughput
============

The figures below are measured from report stamps. A group hypothesis takes at
most 2,300 cycles from its first code load to its completion stamp. A path
search takes at most 4,500 x 8 / DESP_PER_GEN cycles. While dwells are queued
with their report space reserved, the generator bank takes the next code at
most 8 cycles after a pass's last chip.
