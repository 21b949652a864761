..
   ==========================================================================
   plan.rst : Bussum-SRCH specification and implementation plan
   ==========================================================================

==============================
Bussum-SRCH specification
==============================

1 Design
========

Bussum-SRCH (``srch``) is the WCDMA cell-search and path-search engine of a
drive-test scanner receiver. It takes 4-bit I/Q samples at two samples per chip
on the front end's 7.68 MHz clock and runs the three-step cell search on a
75 MHz core clock (90 MHz in the grade of section 14): slot timing from the primary synchronization code (PSC), code
group and frame timing from the secondary synchronization codes (SSC), then
verification of the group's eight primary scrambling codes and a path search of
each verified cell over a 128-position delay window. Configuration and reports
travel as packets on two 32-bit AXI4-Stream links, specified in the interface
specification (doc/interface.rst).

The block is one flat level, ``srch``, in sky130hd with nine
sky130_sram_2kbyte_1rw1r_32x512_8 macros and about 47,000 standard cells (the
planned 36,000, corrected by the first synthesis in section 10). Two
revisions are built from one repository in one outline with the same pins. The
base revision is the first customer build. The final revision adds
second-antenna pilot detection and is implemented in the base outline.

The sizing parameter ``DESP_PER_GEN`` is the number of despreaders fed by each
of the eight scrambling-code generators. It was planned at 8 and is set to 4
by the rule of section 10.

2 Search function
=================

This section defines the search exactly. The reference model (model/) and the
RTL implement it bit for bit, and every report field follows from it.

2.1 Samples and time base
-------------------------

A sample is r = I + jQ with I and Q in -8 to 7. The core numbers the samples it
takes from the FIFO as n = 0, 1, 2 and so on from the last reset, and the time
base is hc(n) = n mod 76,800. Sample n is written r(n). A chip is two samples.

2.2 Step 1: slot timing
-----------------------

The PSC is c_k = a(k mod 16) x b(floor(k / 16)) for k = 0 to 255, with

* a = (1, 1, 1, 1, 1, 1, -1, -1, 1, -1, 1, -1, 1, -1, -1, 1)
* b = (1, 1, 1, -1, -1, 1, -1, -1, 1, 1, 1, -1, 1, -1, 1, 1)

which is the 3GPP TS 25.213 section 5.2.3.1 sequence without its (1 + j)
factor. The matched filter gives, at every sample n,

* Y(n) = sum over k of c_k x r(n - 510 + 2k)
* E(n) = Re(Y)^2 + Im(Y)^2 (25 bits)

The chip position of sample n is j(n) = ((hc(n) - 510) mod 5,120) >> 1, so the
slot that the filter sees at n begins at sample n - 510. The slot energy of
position j pairs the sample n0 with (hc(n0) - 510) mod 5,120 = 2 j and the one
after it:

* e(j) = min(65,535, (E(n0) + E(n0 + 1)) >> psc_shift)

Step 1 starts at the first sample after the SEARCH with j = 0 and (hc - 510)
even, and accumulates psc_slots slots of 2,560 positions. The first slot
writes A(j) = e(j), and each later slot A(j) = min(65,535, A(j) + e(j)).

The peak picker then scans j = 0 to 2,559 once, in order, with a list L of at
most eight entries (position, value) and the exclusion distance Z = psc_excl.
The distance of two positions is the circular one, min(abs(p - q), 2,560 - abs(p - q)).
For each j with value v = A(j):

1. C is the set of entries of L within distance Z of j.
2. If C is not empty, (j, v) replaces every entry of C when v is greater than
   each of their values. Otherwise nothing changes.
3. If C is empty and L holds fewer than eight entries, (j, v) is added.
4. If C is empty and L is full, (j, v) replaces the entry with the smallest
   value (among equal values the one with the lowest position) when v is
   greater than that value.

The eight candidates are L in order of decreasing value, equal values in
increasing position. The pick must end before the next time-base slot boundary,
which is at least 4,611 samples after the last slot.

2.3 Step 2: code group and frame timing
---------------------------------------

Step 2 starts at S, the first sample after step 1 with hc(S) mod 5,120 = 0. For
candidate c at position j_c, a window begins at every sample s0 = S + 5,120 m +
2 j_c for m = 0 to 15 ssc_frames - 1. The window's time-base slot is
q = floor(hc(s0) / 5,120), and its chip values are

* x_i = r(s0 + 2i) + r(s0 + 2i + 1) for i = 0 to 255

The SSC pattern is z_i = zb(floor(i / 16)) x bb(i mod 16), with
bb = (a_1 to a_8, -a_9 to -a_16) and zb = (1, 1, 1, -1, 1, 1, -1, -1, 1, -1, 1,
-1, -1, -1, -1, -1). Each window gives 16 block sums and a 16-point Hadamard
transform:

* B_b = sum over i = 16 b to 16 b + 15 of z_i x x_i, for b = 0 to 15
* Y_k = sum over b of (-1)^popcount(k AND b) x B_b, for k = 0 to 15 (SSC k + 1)
* e_k = min(65,535, (Re(Y_k)^2 + Im(Y_k)^2) >> ssc_shift)

The windows of the first 15 slots write A(c, q, k) = e_k, and later ones
A(c, q, k) = min(65,535, A(c, q, k) + e_k).

The comma-free decoder then forms, for each candidate, group g = 0 to 63 and
shift s = 0 to 14,

* M(c, g, s) = sum over q = 0 to 14 of A(c, q, SSC(g, (q - s) mod 15) - 1)

where SSC(g, t) is the SSC number of slot t in group g from 3GPP TS 25.213
Table 4 (model/tables.py holds it). The hypothesis of candidate c is the (g, s)
with the largest M, visited in order of g and then s with a strictly greater
value needed to replace. Its frame timing is T_c = 5,120 s + 2 j_c.

2.4 Buffer capture
------------------

A capture stores 4,096 consecutive samples, buffer sample 0 being the one whose
time base equals the start time B. It also sums the sample power

* P = sum over the 4,096 samples of I^2 + Q^2 (20 bits)

Every dwell reads this buffer. A capture runs only with the generator bank idle
and the job queue empty, and dwells dispatch only with a valid capture.

2.5 Scrambling code generation
------------------------------

The downlink code n follows 3GPP TS 25.213 section 5.2.2. The x and y
sequences have the states X(i) and Y(i), whose bit b is x(i + b) and y(i + b).
They start at X(0) = 0x00001 and Y(0) = 0x3FFFF, and one step makes

* x(i + 18) = x(i + 7) XOR x(i)
* y(i + 18) = y(i + 10) XOR y(i + 7) XOR y(i + 5) XOR y(i)

A generator holds the state pair (X(i + n), Y(i)) for chip i of code n and
gives

* zI = X[0] XOR Y[0]
* zQ = parity(X AND 0x08050) XOR parity(Y AND 0x0FF60)
* chip c = (1 - 2 zI) + j (1 - 2 zQ)

The masks 0x08050 (bits 4, 6, 15) and 0x0FF60 (bits 5, 6, 8 to 15) give the
sequences advanced by 131,072 chips, which the quadrature branch needs. The
code restarts at every frame of 38,400 chips. A generator loaded at chip phase
k0 starts from X(n + k0) and Y(k0), and where k0 + k reaches 38,400 it reloads
X(n) and Y(0) at that chip.

2.6 Dwells
----------

A dwell despreads six symbols of 256 chips from the buffer, starting at a
symbol boundary of the hypothesis. For a timing H (half-chip, time-base frame)
its first boundary in the buffer is at buffer sample u = (H - B) mod 512, where
the code phase is k0 = ((B + u - H) mod 76,800) >> 1, a multiple of 256.

Despreader m = DESP_PER_GEN x i + d (generator i = 0 to 7, d = 0 to
DESP_PER_GEN - 1) reads buffer tap o at chip k = 0 to 1,535 of a pass, that is
buffer sample u_p + o + 2k, with the chip c(k) of its generator. It forms

* sI = I x cI + Q x cQ and sQ = Q x cI - I x cQ
* the symbol sums S_t = sum over the 256 chips of symbol t (14 bits each)
* e_t = (Re(S_t)^2 + Im(S_t)^2) >> 8
* E_m = sum over t = 0 to 5 of e_t (20 bits)

The two dwell kinds set the taps and codes as below.

============ =================================== ===============================
Item         Verification of group G at T        Path search of code n at W
============ =================================== ===============================
Timing H     T - floor(DESP_PER_GEN / 2)         W
Generator i  Code 16 (8 G + i)                   Code n on every generator
Tap o        d                                   DESP_PER_GEN x i + d
Passes       1                                   ceil(128 / (8 DESP_PER_GEN))
Pass p start u_p = u                             u_p = u + 8 DESP_PER_GEN x p
Position     Timing H + d                        Position 8 DESP_PER_GEN x p + o
============ =================================== ===============================

The last chip of a dwell is at most buffer sample 511 + 143 + 3,071 = 3,725,
inside the 4,096-sample buffer for every cell timing. Positions of 128 and
above in the last pass are computed and dropped.

2.7 Verification decision
-------------------------

For each generator i, Emax_i is the largest E over its despreaders (the lowest
d on a tie). The best code i* is the lowest i with the largest Emax_i, with
offset d*, E* = Emax_i* and N7 the sum of the other seven Emax_i. The group is
verified when

* 112 x E* > ver_thr x N7

that is, when E* is more than ver_thr / 16 times the mean of the others. The
refined timing is T' + d* with T' = H, and the verified code is
16 (8 G + i*).

2.8 Path profile and metrics
----------------------------

A path search stores P(p) = min(65,535, E >> prf_shift) for each position
p = 0 to 127 in its profile slot. The noise floor and detection are

* N_P = (3 x P_cap) >> (10 + prf_shift), with P_cap the capture's power P
* position p is a path when 16 x P(p) > path_thr x N_P

Over the detected paths, with weights P(p):

* S0 = sum P(p), S1 = sum P(p) x p, S2 = sum P(p) x p^2
* spread = floor(sqrt(floor(256 x (S0 x S2 - S1^2) / S0^2))), in 1/16 half-chip
* Esum = S0

The strongest path is the detected position with the largest P(p), the lowest
on a tie. With no detected path the strongest position, its value and the
spread are 0, and Ec/Io is 0x8000, as it is when P is 0.

Ec/Io is 10 log10(4 E / (3 P)) for a verification, with E = E*, and
10 log10(2^(2 + prf_shift) Esum / (3 P)) for a path search, because a pilot
that carries the fraction Ec/Io of the received power gives E = 3,072 Ec over
six symbols, while P = 4,096 Io (both in squared sample units). The dB
figure comes from a table-and-add logarithm, of the kind that the report "VLSI
Design for Multimedia Audio and Virtual Reality" (section 3, part 2) describes.
For an integer x of at least 1, with k the position of its leading one and f
the 8 bits below it (zero-filled),

* LOG2Q(x) = 256 k + TA[f >> 3] + TB[f >> 5][f AND 7]

which is 256 log2 x within about two units, one from the tables and one from
the mantissa bits that are dropped. The tables below hold TA and TB.

===== ==========================================================================
Table Values by index
===== ==========================================================================
TA    5 16 27 38 48 58 68 77 86 95 104 113 121 129 138 145 153 161 168 175 182
      189 196 203 210 216 222 229 235 241 247 253
TB 0  -5 -3 -2 -1 1 2 3 5
TB 1  -4 -3 -2 -1 1 2 3 4
TB 2  -4 -3 -2 -1 1 2 3 4
TB 3  -4 -3 -2 -1 1 2 3 4
TB 4  -3 -2 -1 0 0 1 2 3
TB 5  -3 -2 -1 0 0 1 2 3
TB 6  -3 -2 -1 0 0 1 2 3
TB 7  -3 -2 -1 0 0 1 2 3
===== ==========================================================================

The report value is ecio = floor((LOG2Q(a) - LOG2Q(b)) x 771 / 256), saturated
to -32,767 to 32,767, in 1/256 dB, with a = 4 E* or 2^(2 + prf_shift) Esum and
b = 3 P. The constant 771 is 256 x 10 log10(2) rounded.

2.9 Search round and job order
------------------------------

The scheduler runs one search round at a time and one dwell at a time. A
round's hypotheses are queued by decreasing M (equal values in candidate
order), and the round queues a path search for each verified hypothesis, with
W = (T' + d* - ps_pre) mod 76,800 and the profile slot from SLOT. Jobs
dispatch from one queue of eight entries in order. VERIFY and PATH packets
take a free queue entry ahead of the round, so they can hold the queue full
for as long as the host sends them. The round's path searches therefore wait
in a buffer of eight entries, one for each hypothesis, and take W, SLOT and
auto_path with the verification result. A dwell is dispatched only
when its report space is reserved in the report unit, so a blocked report link
stalls dispatch and never loses a result. The bank takes the next code at most
8 cycles after the last chip of a pass when a dwell with reserved space is
waiting.

The figures below follow from this. A verification dwell is one pass. A path
search is ceil(128 / (8 DESP_PER_GEN)) passes loaded back to back with the
same generator states.

3 Units
=======

Every unit is one module on clk, except the sample capture on smp_clk. The
table below gives each unit's function, its pipeline and its cycle budget.

=================== ================================================== ============================
Unit                Function and pipeline                              Budget
=================== ================================================== ============================
srch_smp_if         Sample registers on smp_clk, 8-entry Gray FIFO,    One sample per 4 cycles
                    two clk stage flops outside the sample reset,
                    restart synchronizer, time base
srch_psc_mf         512-sample window behind a clock gate, 16 block    One sample per 4 cycles,
                    correlators and an outer sum, registered in        fixed latency
                    stages, energy squarer
srch_psc_acc        Read-modify-write of two positions per PSC word,   One word per 2 chips,
                    peak picker over 2,560 positions                   pick under 5,200 cycles
srch_ssc_corr       Eight chip accumulators, 16 block sums per         One window per candidate
                    candidate, shared Hadamard transform and squarer,  in flight
                    read-modify-write of SSC words
srch_cfd            Sequential metric over 64 x 15 hypotheses per      One term per cycle,
                    candidate, one-cycle compare-and-update            under 120,000 cycles
srch_sched          Search sequencer, job queue, dispatch, jump-ahead  Next states ready before
                    of code states for the next dwell                  the pass ends
srch_buf            Capture into BUF RAMs, registered read, window of  Two samples per cycle
                    8 DESP_PER_GEN samples that feeds the taps
srch_codegen        x and y registers, quadrature masks, reload at     One chip per cycle
                    the frame boundary
srch_despread       Complex despreading, symbol accumulator, hold      One chip per cycle
                    register in the drain chain
srch_energy         Drain of the hold chain, squarer, energy chain,    Drain under 100 cycles
                    decision, profile write, profile read port         per symbol
srch_metrics        Sums, shared multiplier, divider and square root,  Under 600 cycles a path
                    table-and-add logarithm, dwell report
srch_cfg_rx         Packet parser and register file                    One word per cycle
srch_rpt_tx         Dwell report FIFO with reservation, source         One word per cycle
                    arbiter, PROFILE reader
srch_sram_512x32    Macro wrapper, port 1 tied, read data register
srch_clock_gate     sky130_fd_sc_hd__sdlclkp wrapper
srch_sync           Two-flop synchronizer
srch_reset_sync     Reset synchronizer with test bypass
=================== ================================================== ============================

3.1 Pass timing
---------------

A pass starts with the load of the generators and the first read of its buffer
samples. The window fills in 4 DESP_PER_GEN cycles, the 1,536 chips follow one
per cycle, and each symbol's sums move into the hold registers on its last
chip. The pass occupies the bank for at most Lpass = 1,536 + 4 DESP_PER_GEN + 8
cycles. The energy unit drains the 8 DESP_PER_GEN hold registers one per cycle
while the next symbol accumulates.

4 Memories
==========

Every macro sits behind srch_sram_512x32 and uses port 0 only. Port 1 is held
deselected with its clock high. The macro turns port 1's word line and sense
amplifier on only while clk1 is low and its registered select is on, and with
no clk1 edge that register keeps its power-up value, so a high clk1 keeps
port 1 off whatever that value is. Read data leaves the macro after the falling edge and goes straight
into a register beside the macro, clocked through a clock gate that opens in
the cycle after a read, so the register holds its data until the next read.
The word layouts are given below.

======== ================= ============================================== ==============
Instance Use               Word w and its halves                          Words used
======== ================= ============================================== ==============
PSC0-2   Slot energy       w = j >> 1 over PSC0, PSC1, PSC2 in turn,      1,280 of 1,536
                           A(j) in bits 15:0 for even j
SSC0-1   Code energies     entry e = (15 c + q) x 16 + k, w = e >> 1 over 960 of 1,024
                           SSC0 then SSC1, even k in bits 15:0
BUF0-1   Sample buffer     w = s >> 2, sample s in byte s mod 4 as        1,024 of 1,024
                           I in bits 7:4 and Q in bits 3:0
PRF0-1   Path profiles     w = 64 slot + p >> 1 over PRF0 then PRF1,      1,024 of 1,024
                           even p in bits 15:0
======== ================= ============================================== ==============

The profile RAMs are full, so the final revision forms its antenna-2 figures
in the energy unit's registers during the path search.

5 Clocks, resets and modes
==========================

The clocks are clk (75 MHz, 13.333 ns, or 90 MHz, 11.111 ns, in the grade of
section 14) and smp_clk (7.68 MHz, 130.208 ns),
asynchronous to each other. The only crossings are the sample FIFO (Gray
pointers and the data words that they qualify), the two reset crossings into
the FIFO and the restart synchronizer. The SDC bounds each by set_max_delay of
one clk period (13.333 ns, 11.111 ns in the grade) with set_false_path
-hold, and the sign-off configuration lists them.

The interface specification gives each reset's effect and minimum length. The
sample FIFO's read pointer and its synchronizer are cleared asynchronously by
either reset. Two clk stage flops, which only rst_n clears, carry the FIFO's
read data and valid into the core, so an asynchronous clear by smp_rst_n never
reaches a running core flop within its setup window. The restart that smp_rst_n
causes reaches the core through a two-flop synchronizer. The sample in flight
at assertion is undefined and is dropped by the restart.

The modes are timed at ss_100C_1v60 for setup and ff_n40C_1v95 for hold, with
5% OCV, 0.4 ns setup and 50 ps hold uncertainty.

====== ======= ========= ========== ==========
Mode   scan_en test_mode clk        smp_clk
====== ======= ========= ========== ==========
func   0       0         11.111 ns  130.208 ns
shift  1       1         50 ns      50 ns
====== ======= ========= ========== ==========

6 Scan
======

Every flop is a scan flop. Eight chains are stitched by location after the
first global placement: chain 0 holds the smp_clk flops and chains 1 to 7 the
clk flops, balanced, so that no chain crosses a clock domain. No chain ends on
a synchronizer's first stage. Clock gates are sky130_fd_sc_hd__sdlclkp cells,
one per unit enable. Their test enable is scan_en (test_mode up to release
1.2), so that every gate is open in shift and follows its functional enable
in capture (section 14.6). In the
RTL, scan_in is unread and scan_out is tied low, so that both revisions have
the same pins.

In the first layout the chains hold 100 smp_clk flops (chain 0) and 2,557 clk
flops each (chains 1 to 7). The scan flush of the routed netlist shifts a
pattern through all eight chains at the shift period (run record
scan_shift_first).

7 Floorplan
===========

The outline is set by the final revision at 47% utilization, where utilization
is the standard-cell area (taps included, fill and decap excluded) over the
core less the macros. It was derived at RTL freeze from the routed base, since
the clock tree, repair and antenna diodes add to the placed area. No trial
synthesis of the final revision exists, so its added logic is taken as the
specification's 8% of the base. The table below gives the derivation.

====================================================== =============
Item                                                   Area (um2)
====================================================== =============
Nine SRAM macros, 683.1 x 416.54 um each               2,560,800
Standard cells at synthesis (run r08)                  635,900
Standard cells, base, routed (run r08)                 855,100
Standard cells, final revision (base plus 8%)          923,500
Core less macros, final revision at 47%                1,964,900
Core                                                   4,525,700
====================================================== =============

At an aspect of 1.6:1 with 617 rows, the core is 5,870 sites wide, or 2,700.2 x
1,678.24 um, which leaves 0.1% for the taps that the wider core adds. The
routed base in this outline fills 854,231 um2, or 43.3%, so the final revision
would sit at 46.8% (run r09). A first outline at freeze came from the routed
area of run r07 (851,218 um2) and measured 855,105 um2 once routed (run r08),
which would have put the final revision at 47.2%, so the outline was derived
again from run r08.

The width is the west clearance, three macros, two 62.1 um column channels and
a 516.6 um east logic column. The height is the north and south clearances,
three macros and the two horizontal channels A and B of 204.5 um each.

The macros stand in three rows of three columns against the west, north and
south core edges. Each macro is turned so that its port-0 data edge faces the
channel of its logic and its control edge faces a column channel, never the
core edge. The outer macros keep about 10 um of routing clearance from the core
edge, under a placement blockage, for the port-1 tie routes.

======================== ================ ================ ================
Row                      Column 0         Column 1         Column 2
======================== ================ ================ ================
North (faces channel A)  PSC0             PSC1             SSC0
Middle                   PSC2 (faces A)   PRF1 (faces B)   SSC1 (faces A)
South (faces channel B)  BUF0             BUF1             PRF0
======================== ================ ================ ================

The regions and their logic are listed below with their density after
detailed routing (run r09).

================================== ============================================ ========== =========
Region                             Logic                                        Memories   Density
================================== ============================================ ========== =========
Channel A (204.5 um)               Sample interface at the west end, matched    PSC0-2     45%
                                   filter, slot accumulation
Upper east column                  SSC correlator, decoder, scheduler,          SSC0, SSC1 53%
                                   configuration and report units, stream ports
Channel B (204.5 um)               Buffer read and window, eight groups of a    BUF0, BUF1 55%
                                   code generator and its despreaders, energy
                                   unit at the east end
Lower east column                  Metrics, profile access, the final           PRF1, PRF0 46%
                                   revision's pilot-pattern logic
================================== ============================================ ========== =========

The floorplan check reports each region's density at placement, at or below
65% in channel B and the lower east column in the base, so that the final
revision's added logic (8% of the base, about 68,000 um2, mostly in the energy
unit) fits there under the same insertion cap.

Clock, reset and scan pins sit on the south edge, with clk at the mouth of the
channel between columns 1 and 2. The sample interface is on the west edge at
channel A, and both stream links are on the east edge.

8 Clock tree
============

The clock insertion delay must be at most 3.5 ns to every flop and SRAM clk0
pin at the slow corner, in both revisions. The base targets 3.0 ns, which
leaves 0.5 ns for the final revision's added correlator flops under the same
cap.

The tree is built from the south clk pin by the tree builder, whose first
branch point lies in channel B at the mouth of the channel between macro
columns 1 and 2, with branches along both horizontal channels and into the
east column. The matched filter's window gate sits on the trunk line in
channel A, and the other clock gates stay beside their registers. A hand-built
trunk with the gates at its taps was tried first and spread the arrivals over
3.06 ns, because the builder balances no tap net against another and took each
gate as a leaf of its tap (run record r04).

The leaves aim at a clock slew of 180 ps at the slow corner. With the
libraries' own aim of 163 ps the builder made 2,745 buffers in up to 15 levels,
and the routed insertion reached 3.26 ns (run r08). At 180 ps it made 1,570
buffers in 10 to 13 levels. Sign-off caps the clock-pin slew at 150 ps at the
typical corner, where slews are about 1.6 times shorter than at the slow one.
The 90 MHz grade aims at 250 ps, builds the tree again while it is late
and sizes up the leaves whose slew is high (section 14.3).
The table below gives the insertion delay of the routed trees with extracted
wires (runs r11 and f01). The base's tree varied between layouts. After the
scheduler change its first layout reached 3.171 ns with 2,055 buffers in up
to 14 levels, and the layout with the recoded request entries 2.962 ns (run
record r11).

=============== ============= ================= ========= =================
Revision        Corner        clk, every sink   Spread    SRAM clk0 pins
=============== ============= ================= ========= =================
Base (r11)      ss_100C_1v60  2.651 to 2.962 ns 0.311 ns  2.651 to 2.775 ns
Base (r11)      tt_025C_1v80  1.534 to 1.699 ns 0.165 ns  1.534 to 1.588 ns
Base (r11)      ff_n40C_1v95  1.061 to 1.175 ns 0.114 ns  1.061 to 1.087 ns
Final (f01)     ss_100C_1v60  2.960 to 3.186 ns 0.226 ns  2.960 to 3.039 ns
Final (f01)     tt_025C_1v80  1.687 to 1.857 ns 0.170 ns  1.687 to 1.766 ns
Final (f01)     ff_n40C_1v95  1.160 to 1.301 ns 0.141 ns  1.160 to 1.231 ns
=============== ============= ================= ========= =================

Release 1.1 adds 105 clock gates, one before each SRAM's clk0 and three in
each despreader (section 13), and the tree is built with them in it. Each
gate is placed by its registers, so the gated part of a branch stops with
its gate. With these gates and no cell list, the builder kept to the clkbuf
family, which it reported as 38% more latency, and the routed insertion
reached 4.198 ns at the slow corner. The flow therefore names the tree's
cells, the buffers and inverters of both families that the release 1.0 tree
used (flow/config.mk), and the builder then made 1,193 buffers for the base
and 1,867 for the final revision. The table below gives the insertion delay
of the routed trees of release 1.1 with extracted wires (runs r13 and f03).

=============== ============= ================= ========= =================
Revision        Corner        clk, every sink   Spread    SRAM clk0 pins
=============== ============= ================= ========= =================
Base (r13)      ss_100C_1v60  2.496 to 2.906 ns 0.410 ns  2.562 to 2.712 ns
Base (r13)      tt_025C_1v80  1.455 to 1.667 ns 0.212 ns  1.488 to 1.557 ns
Base (r13)      ff_n40C_1v95  1.008 to 1.162 ns 0.153 ns  1.032 to 1.074 ns
Final (f03)     ss_100C_1v60  2.814 to 3.137 ns 0.323 ns  2.924 to 3.010 ns
Final (f03)     tt_025C_1v80  1.612 to 1.827 ns 0.215 ns  1.677 to 1.728 ns
Final (f03)     ff_n40C_1v95  1.113 to 1.285 ns 0.171 ns  1.148 to 1.202 ns
=============== ============= ================= ========= =================

The base's spread grew from 0.311 to 0.410 ns at the slow corner, with the
latest sinks behind the scheduler's queue gates. The shift mode gives the
same figures.

9 Power grid
============

Signal routing uses met1 to met4. The grid is met1 rails, met4 straps over the
logic regions and channels, and met5 straps over the whole block, including
the macros. The met5 straps belong to the chip grid and are the block's supply
pins. The SRAM rings (vccd1, vssd1) join VPWR and VGND through the met5
straps. Static IR drop must stay within 3% per rail (54 mV at 1.8 V), with
each SRAM at the power of its Liberty view plus the 3.0 mW that the
specification adds for it (section 13), which is more current than the
specification's 3 mW for each macro. The chip grid enters the block at the west and east
ends of the met5 straps, so sign-off feeds each strap at its two ends and not
along its whole length. The feed points are generated from the routed DEF.

10 Sizing
=========

DESP_PER_GEN is set at the first synthesis to come nearest 36,000 cells. Path
search covers 8 DESP_PER_GEN positions a pass, and a pass cannot share out
symbols because all despreaders read one window, so the pass count is
ceil(128 / (8 DESP_PER_GEN)). The table below gives the path-search cycles
against the scaled limit 4,500 x 8 / DESP_PER_GEN, from the reference model
(model/cycles.py), with a 500-cycle allowance for the last drain, profile write
and metrics.

============= ====== ======= ============= ============ ========
DESP_PER_GEN  Passes Lpass   Path cycles   Scaled limit Accepted
============= ====== ======= ============= ============ ========
4             4      1,560   6,740         9,000        yes
5             4      1,564   6,756         7,200        yes
6             3      1,568   5,204         6,000        yes
7             3      1,572   5,216         5,142        no
8             2      1,576   3,652         4,500        yes
9             2      1,580   3,660         4,000        yes
10            2      1,584   3,668         3,600        no
11            2      1,588   3,676         3,272        no
12            2      1,592   3,684         3,000        no
============= ====== ======= ============= ============ ========

DESP_PER_GEN is therefore chosen from 4, 5, 6, 8 and 9, the values that meet
the limit with at least 300 cycles to spare. If the count is still off
36,000 with the parameter set, the planned size is corrected here, and no
logic is added or cut to reach it.

The first synthesis of the whole design, with registers kept and before scan,
counted the cells below at each accepted value (run record r01). Every value
gives more than 36,000 cells, so DESP_PER_GEN is set to 4, the nearest, and
the planned size is corrected to about 47,000 cells. The matched filter's
512-sample window and adder trees, the SSC block-sum stores and the 20-bit
energy chain hold most of the excess.

============= ======== =========== ===========
DESP_PER_GEN  Cells    Registers   Area (um2)
============= ======== =========== ===========
4             46,879   18,006      635,591
5             48,240   18,790      664,758
6             51,088   19,574      702,236
8             55,272   21,142      764,377
9             56,699   21,926      792,060
============= ======== =========== ===========

The cells at DESP_PER_GEN 4 are split by unit below.

==================== ========= ======= ============
Unit                 Instances Cells   Area (um2)
==================== ========= ======= ============
srch_psc_mf          1         10,186  169,073
srch_despread        32        7,552   108,017
srch_ssc_corr        1         6,546   91,637
srch_metrics         1         4,155   41,152
srch_sched           1         3,698   45,221
srch_psc_acc         1         3,357   33,686
srch_energy          1         2,759   38,130
srch_rpt_tx          1         2,243   27,331
srch_codegen         8         1,649   22,631
srch_cfd             1         1,300   14,544
srch_cfg_rx          1         910     13,079
srch_buf             1         826     12,393
srch_smp_if          1         443     6,837
wrappers and top     10        1,255   11,860
Total, macros aside            46,879  635,591
==================== ========= ======= ============

11 Verification
===============

The reference model turns a sample stream and configuration packets into the
report packets that the RTL must send. Cycle stamps are not modelled. The
testbench compares every other field with the model and holds the stamps to
the throughput limits of the interface specification, section 7. The runs, the
review findings that they cover and the mutant and coverage checks are listed
in the design review table (doc/design_review.rst).

The RTL is frozen at commit 5f013b4 (peak picker with a packed candidate list).
From then on an RTL change needs a reason from a report, a review finding or a
failing test, and the floorplan keeps the outline of section 7.

12 Final revision
=================

The final revision adds second-antenna pilot detection to the path search. It
reports, for each path search, whether the cell transmits the antenna-2 pilot
of transmit diversity and the antenna-2 Ec/Io over the detected paths. The
verification dwell, the profile and every base figure stay as in sections 2.6
to 2.8. The first customer build is the base revision, so the final revision
is kept as a patch set on the frozen base (section 12.6).

12.1 Pilot pattern and signs
----------------------------

With transmit diversity, antenna 1 sends the pilot symbol A on every symbol and
antenna 2 sends s_k A on symbol k of the frame (k = 0 to 149), the pattern of
3GPP TS 25.211, section 5.3.3.1, as this specification takes it:

* s_k = -1 when k mod 4 is 0 or 1, and s_k = +1 when k mod 4 is 2 or 3

The pattern restarts at every frame boundary, so symbols 148, 149, 0 and 1
carry four equal signs. A path-search dwell starts at code phase k0, a
multiple of 256 (section 2.6), so its symbol t = 0 to 5 is symbol
k(t) = (k0 / 256 + t) mod 150 of the frame, and every position of the window
shares these six signs. Six consecutive symbols hold n+ = 2, 3 or 4 symbols
with s = +1 and n- = 6 - n+ with s = -1, at a frame boundary too, so both
groups are never empty.

12.2 Sign-group sums and amplitudes
-----------------------------------

For each position the symbol sums S_t of section 2.6 are split by sign into
C+ (the sum over the n+ symbols with s = +1) and C- (the sum over the n-
symbols with s = -1). The antenna amplitudes per symbol are half the sum and
half the difference of the sign-group means:

* A1 = (C+ / n+ + C- / n-) / 2
* A2 = (C+ / n+ - C- / n-) / 2

A constant antenna-1 pilot cancels from A2 for every mix of signs, and the
antenna-2 pilot from A1. A sum over the symbols weighted by s_t alone would
keep (n+ - n-) / 6 of antenna 1 and report a cell without diversity at about
-10 dB on antenna 2 when n+ and n- differ.

The hardware forms A2 without a division. Each symbol sum is weighted by
w_t = n- when s_t = +1 and w_t = -n+ when s_t = -1, and

* D = sum over t = 0 to 5 of w_t x S_t = 2 n+ n- x A2 (complex, 18 bits per
  part, since abs(D) is at most 2 n+ n- x 4,096 = 73,728 per part)
* E2 = (abs(D)^2 x K) >> 20, with K = 96 when n+ n- = 8 and K = 76 when
  n+ n- = 9 (20 bits)

K is 6,144 / (n+ n-)^2 rounded (exact for 8, 0.2% high for 9), so that
E2 = 6 abs(A2)^2 / 256 is the six-symbol energy that an antenna-1 pilot of the
same amplitude gives in E (section 2.6). Because the weights sum to zero, D is
exactly 0 for any constant pilot, and the antenna-2 figures of a cell without
diversity are noise alone.

12.3 Diversity flag and antenna-2 Ec/Io
---------------------------------------

E2 is formed for every position p of the window and added up over the
detected positions (16 x P(p) > path_thr x N_P, section 2.8), the same paths
over which Esum is taken. Positions of 128 and above in the last pass are
dropped with their profile values and are never added. With npath detected
paths,

* E2sum = sum over the detected positions of E2 (27 bits)

the diversity flag is set when npath is at least 1 and

* 16,384 x E2sum > div_thr x npath x 3 P

and the antenna-2 Ec/Io is

* ecio2 = floor((LOG2Q(4 E2sum) - LOG2Q(3 P)) x 771 / 256), saturated to
  -32,767 to 32,767, in 1/256 dB

which is the verification formula of section 2.8 with E2sum for E*, so that
ecio2 and the path Ec/Io both cover every detected path. ecio2 is 0x8000 when
no path is detected, E2sum is 0 or P is 0, and the flag is then 0.

The threshold div_thr is in sixteenths of the noise floor 3 P / 1,024 (N_P
before its shift) and resets to 24. Without antenna 2, D is a complex
Gaussian sum whose variance is 6 n+ n- sigma^2, with sigma^2 = P / 8 the noise
of one symbol sum (one sample a chip of power P / 4,096, 256 chips and a code
chip of power 2). E2 of one position is then exponential with a mean of
1.5 / (n+ n-) of 3 P / 1,024, which is 0.1875 of it at n+ n- = 8 and 0.167 at
9. At div_thr = 24 the threshold for one path is 1.5 times the floor, 8 and
9 times that mean, so a cell without diversity is flagged with a probability
of exp(-8) = 3.4 x 10^-4 (n+ = 2 or 4) or exp(-9) = 1.2 x 10^-4 (n+ = 3) per
path search. Over npath paths the sum of npath such noise terms is held to
npath times the threshold, which flags less often than one path does. The
compare works on P itself and not on the shifted N_P, whose truncation would
raise the rate up to fourteen times at low input power.

For one path the threshold is met by an antenna-2 pilot of
Ec/Io = 10 log10(1.5 x 3 x 4 / 3,072) = -22.3 dB. Over npath paths the flag
point of antenna 2's total Ec/Io rises by 10 log10(npath), because the noise
of every path is added. A strong single path is detected together with its
two half-chip neighbours, which hold about a quarter of its energy each, so
npath is 3 and the flag point is -22.3 + 4.8 = -17.5 dB over the three
positions. The reported path Ec/Io over the same positions is then
10 log10(11) = 10.4 dB higher for an antenna 2 at 10 dB below antenna 1, so
such an antenna 2 is flagged when the path Ec/Io is about -7 dB or more. This
is a generated antenna-1 pilot of about -9.3 dB, since the neighbours add
about 1.8 dB to the reported figure.

With diversity, the energy E of a position holds a cross term, since
E = (6 abs(A1)^2 + 6 abs(A2)^2 + 2 (n+ - n-) Re(A1 conj(A2))) / 256. The
profile and the path Ec/Io of a diversity cell therefore move with the
relative carrier phase of the antennas when n+ differs from n-, by up to
about 1.8 dB for equal antennas, and no antenna-1 figure follows from
subtracting E2 from them. For an antenna 2 at 10 dB below antenna 1 the term
moves E by +0.76 to -0.92 dB, while E2 does not depend on A1, because the
weights add up to 0.

The final revision's goals rest on these figures. The bench's diversity run
places four cells with an antenna 2 at 10 dB below an antenna 1 of -4.0 to
-2.7 dB at phases of 0, 90, 180 and 270 degrees, at least 5 dB above the flag
point, and cells without antenna 2 whose false-flag probability is below
10^-3 per path search in all. The goals are therefore no missed flag and no
false flag. The offset of ecio2 below the path Ec/Io is 10.4 dB, moved by
the cross term to 9.5 to 11.2 dB. The other cells of a capture add to the
symbol sums a term that does not change with the noise, and which moves the
offset of a cell up or down. In 30 draws of the run's noise (run record
offset_study, which ``make offset-study`` repeats) the mean offset of a cell
lay from 1.07 dB below to 0.37 dB above its value after the cross term, with
standard deviations of 0.17 to 0.20 dB. A margin of 1.5 dB below and 1.0 dB
above gives the bounds of 8.0 and 12.2 dB.

12.4 Registers and reports
--------------------------

The final revision reads 1 in the revision field of BUILD, has div_thr in the
VER register and sends an eight-word PATH report whose word 8 carries the flag,
n+ and ecio2 (interface specification, sections 4 and 6.4). A receiver tells
the formats apart by the payload length in the header (7 or 8) and by BUILD.
Every other report has the same format in both revisions, and the same content
apart from register reads of BUILD and VER and the cycle stamps, which move by
the added path-search cycles.

12.5 Datapath and cycles
------------------------

The scheduler passes k0 / 256 of each dwell to the energy unit, which forms
the six signs, n+ and the weights at dispatch. Beside the energy chain, a
second chain of 8 DESP_PER_GEN entries holds D for each despreader and turns
with it once a symbol, the drained symbol sum being weighted by a shift and add
at the chain's head. At the last symbol of a pass each position's D is squared
and scaled to E2 in a pipeline beside the profile write, and E2 is added to
E2sum when the position is detected, by the rule of section 2.8 with the
capture power and path_thr of the dwell. The metrics unit forms the flag and
ecio2 with its logarithm after the base figures.

The pipeline below counts from the cycle T in which a despreader's symbol sum
leaves the hold chain.

===== ================================================================
Cycle Registers and contents
===== ================================================================
T+1   abs(w_t) x S_t by shift and add (16 bits a part)
T+2   D chain head, D = D +- term (18 bits a part); the chain has its own
      clock gate and turns only in path searches
T+3   magnitudes of D (17 bits)
T+4   six partial products of the two squares, split at bit 8
T+5   their sums, beside the profile value and the detection compare
T+6   abs(D)^2 (35 bits)
T+7   abs(D)^2 x K by shift and add, E2 taken from it
T+8   E2sum (27 bits), added when the position is detected
===== ================================================================

The metrics unit forms div_thr x 3 P by shift and add while it thresholds the
profile, multiplies it by npath on its shared multiplier while the square root
runs, and passes E2sum through its logarithm as a third input. A verification
dwell is unchanged (1,615 cycles per group hypothesis in the workload run), and
a path search takes one cycle more to its completion stamp (6,565 to 6,566 at
DESP_PER_GEN 4, or 3,283 against the limit of 4,500 scaled to eight
despreaders). The report unit's FIFO grows from 16 to 18 words, so that a
dwell can reserve the nine words of a PATH report.

A trial synthesis of the patched RTL, with the base's settings, counted the
added logic below against the base's 46,664 cells and 635,940 um2. The D
chain (2 x 18 bits for each of the 32 despreaders) is 1,152 of the 1,553 flops
that the energy unit adds.

==================== ============ ============ ==============
Unit                 Cells added  Flops added  Area (um2)
==================== ============ ============ ==============
srch_energy          3,626        1,553        47,250
srch_metrics         505          56           3,331
srch_rpt_tx          239          68           2,779
srch_cfg_rx          50           24           877
srch_sched           6            16           349
Top level            115          0            1,046
Other units          -77          0            27
Total                4,464 (9.6%) 1,717        55,658 (8.8%)
==================== ============ ============ ==============

12.6 Implementation as an ECO
-----------------------------

The base revision's RTL, testbench, constraints and scripts stay frozen. The
final revision's RTL, model and test changes are patches in eco/, which make
applies to a copy of the tree in the build folder, and the final revision's
layout is built from the base's floorplan database with the base's hooks.
The final revision has its own sign-off configuration with the same limits, a
frozen table that holds its ports, pins, pin order and outline to the base's
final layout, and its antenna-2 figures as goals.

The final layout starts from the base's floorplan database, with its
outline, macros and their orientations, pins, power grid and taps, and is
placed anew. An incremental placement into the base's placed database was
not chosen, because little of that placement carries over. A trial synthesis
of the patched RTL gave 51,137 cells, of which only 22,603 (44.2%) keep a
base instance's name and master (91.3% of the flops, 15.0% of the other
cells), so most cells would have been placed as new ones around a fixed
remainder. A fresh placement from the same floorplan keeps what the base's
signature needs and lets the added logic take its room in channel B.

The added logic is placed with the energy unit at the east end of channel B
and in the lower east column, which both stay at or below 65% density
(design review finding 5). In run f01 they measure 54.8% and 54.4%, and the
final revision fills 47.8% of the core less the macros, 0.8 points over the
47% at which the outline was set, because the added logic came to 8.8% of
the base instead of 8% and the scheduler change of run r11 added about 0.5
points. The clock insertion cap of 3.5 ns holds in both revisions (section
8).

The final revision's testbench adds cells with and without transmit diversity,
an antenna 2 at 10 dB below antenna 1 at four relative phases, windows whose
six symbols hold two, three and four symbols of each sign, a frame boundary
inside the dwell, and the longer reports under back-pressure and a reset in
mid-report.

13 Power
========

The power goals are at most 80.0 mW for the base and 82.0 mW for the final
revision, over the whole workload run at tt_025C_1v80 on the routed netlist
with extracted parasitics. Sign-off takes each SRAM at the power that its
Liberty view gives for the clk0 activity of the run, plus the 3.0 mW that
the specification adds for each macro whatever its activity (27.0 mW for the
nine). The view gives clk0 the same internal power whether the macro is
selected, reading or writing, so an idle edge costs as much as an access,
and the SRAM figures below are estimates that rest on that view.
``scripts/power_table.py`` splits sign-off's power/instances.tsv by part,
unit and flop type and checks its total against the run's figure.

13.1 Power at release 1.0
-------------------------

The table below gives the workload's power at release 1.0 by part (runs r12
and f02). Each SRAM drew 2.09 mW from its Liberty view plus the 3.0 mW, the
same in every macro, because clk0 toggled in every cycle, also in the PSC and
SSC macros that the workload leaves idle.

=============== ============ ============= ==========================================
Part            Base (r12)   Final (f02)   Content
=============== ============ ============= ==========================================
SRAMs           45.80 mW     45.80 mW      9 x (2.09 mW Liberty + 3.0 mW added)
Sequential      31.58 mW     33.19 mW      18,237 and 19,954 flops, all clocked
Clock gates     0.11 mW      0.12 mW       51 and 54 gates
Clock tree      16.45 mW     17.08 mW      2,135 and 1,540 tree cells
Combinational   2.05 mW      2.17 mW
Total           96.00 mW     98.37 mW
=============== ============ ============= ==========================================

In the base, the sequential part was 10.65 mW in 2,929 enable registers
(sedfxtp, which hold their value through a mux and are clocked in every
cycle), 11.14 mW in 3,041 reset flops (sdfrtp) and 9.73 mW in 12,251 plain
flops (sdfxtp), of which the PSC window's gated flops took 5.4 mW. The
despreaders and code generators took 11.76 mW, the matched filter 5.75 mW and
the other units 0.4 to 2.6 mW each.

13.2 Load and access rates
--------------------------

The load and access rates of the workload run are counted in simulation by
``make load-rates`` (run record load_rates), as shares of the run's 83,680
clk cycles. The table below gives those that decide the gating.

=============================== ============ ========================================
Load                            Share        Note
=============================== ============ ========================================
BUF0, BUF1 macros, cs           13.0%, 10.4% capture writes, broadcast reads
PRF0 macro, cs                  0.92%        profile writes and reads
PRF1, PSC0 to 2, SSC0 and 1, cs 0            no search round in the workload
Despreader chip_en              36.7%        the dwells' passes, one chip a cycle
Despreader chip_valid           36.7%        chip_en one cycle later
Despreader hold load            4.7%         symbol ends and drains
Other enable registers          5.0% mean    4,072 flops on clk, 3,382 under 2%
=============================== ============ ========================================

13.3 Gating
-----------

The gating follows the power figures. The SRAMs' clk0 and the despreaders'
registers were the largest loads that toggle in cycles that do nothing, so
each gets a clock gate through srch_clock_gate. The table below lists the new
gates. Each gate's latch takes its enable while clk is low and opens for the
cycle whose rising edge follows, so a register behind it is clocked in
exactly the cycles in which the enable is high.

================== ======= ========================== ======== ==============================
Group              Gates   Enable                     Flops    Expected saving (base)
================== ======= ========================== ======== ==============================
SRAM clk0          9       cs, or cs in the cycle     macro    2.09 mW x idle share, 17.8 mW
                           before
Chip products      32      chip_en                    384      1.1 mW
Symbol sums        32      chip_valid                 896      3.3 mW
Hold registers     32      symbol_done or drain_shift 896      3.1 mW
================== ======= ========================== ======== ==============================

The chip product is loaded in the cycles of chip_en and read only in the
cycle after one. The sums and the hold register keep their own load
conditions behind their gates (chip_valid or symbol_done, and symbol_done
or drain_shift), so an enable that is wider than these changes nothing, and
one that is narrower drops a load, which the bench catches (run record r13).
The remaining enable registers (2,061 sedfxtp in the metrics, scheduler, SSC
correlator, energy unit, PSC accumulator, code generators and report sender,
about 7.4 mW) are left as they are, because the goals are met without them
and each gate adds a branch for the tree to balance.

In release 1.1 and 1.2 every clock gate, old and new, takes test_mode as its
test enable, so the gates are open in shift and in capture, and the chains and their
order are those of the stitching by location. In capture, the logic that
feeds only a gate's enable is therefore not observed by scan, and a fault
there passes a scan test (for example the read_pending of a read register,
or the decode of a report FIFO entry). Capture with test_mode high and
scan_en low is a test mode only and does not run the function. The 90 MHz
grade moves the test enable to scan_en (section 14.6).

13.4 SRAM clocks
----------------

The macro's clock gate stands in the wrapper, srch_sram_512x32, between the
tree and clk0, and the placer puts it beside the macro's clk0 pin. The macro
takes its inputs on the rising edge of clk0 and reads or writes after the
falling edge, and its word line stays on while clk0 is low after an edge with
csb0 low. clk0 must therefore never stop after a selected edge. The gate is
open in each cycle with cs and in the cycle after it, so the macro registers
csb0 high on one more edge after each run of accesses and then stays
deselected with clk0 low. Its register deselect_pending resets high, so the
gate is open and the macro deselected throughout reset. With isolated
accesses this doubles the clocked cycles of BUF0 and BUF1, to 26.1% and
20.8%.

The read-data register beside the macro keeps its own gate on clk, opened by
read_pending in the cycle after a read, and is not clocked from the macro's
gate, so its load does not depend on the macro's enable. The path from the
falling edge of clk0 through the macro's output into that register starts
one gate delay later than before, against a capture clock that the tree
balances with it. The tree builder takes the gate's delay into its balance,
so the clk0 pins lie inside the spread of the other sinks (section 8).

13.5 Results
------------

The table below gives the workload's power of the routed layouts of release
1.1 by part (runs r13 and f03, run record r13), against release 1.0 and the
goals.

=============== ============ ============ ============ ============
Part            Base (r12)   Base (r13)   Final (f02)  Final (f03)
=============== ============ ============ ============ ============
SRAMs           45.80 mW     28.18 mW     45.80 mW     28.18 mW
Sequential      31.58 mW     25.65 mW     33.19 mW     27.42 mW
Clock gates     0.11 mW      0.43 mW      0.12 mW      0.44 mW
Clock tree      16.45 mW     14.53 mW     17.08 mW     15.77 mW
Combinational   2.05 mW      2.15 mW      2.17 mW      2.12 mW
Total           96.00 mW     70.93 mW     98.37 mW     73.93 mW
Goal                         80.0 mW                   82.0 mW
=============== ============ ============ ============ ============

The base saved 25.1 mW against the 25.3 mW expected. The SRAMs saved
17.6 mW, of which the deselect edges cost 0.5 mW, and the despreaders
5.6 mW, while the tree, now built with named cells and 1,193 buffers instead
of 2,135 cells, fell by 1.9 mW.

With port 1's clock tied high, the layouts were built again (runs r15 and
f05, run record r15). The base then drew 71.15 mW, with 15.18 mW in the
tree, and the final revision 73.50 mW, with 15.77 mW in the tree.

14 90 MHz grade
===============

The 90 MHz grade runs the core clock at 11.111 ns, with every other clock,
budget and limit of the specification as before, in release 1.2's outline
and with its 101 pins. Both revisions are built again from synthesis. The
75 MHz grade stays release 1.2. The targets that change are listed below.

=============================== ======================= =======================
Item                            75 MHz (release 1.2)    90 MHz grade
=============================== ======================= =======================
clk period at ss_100C_1v60      13.333 ns               11.111 ns
Crossing bound (set_max_delay)  13.333 ns               11.111 ns
Half period (SRAM read path)    6.667 ns                5.556 ns
Power goal, base                80.0 mW                 90.6 mW
Power goal, final revision      82.0 mW                 93.0 mW
Cell ceiling, base and final    72,000 and 78,000       72,000 and 78,000
Testbench cases                 NAME                    NAME_90
=============================== ======================= =======================

The port budgets stay as they are: 5.3 ns in and out on the stream links,
55 ns on the sample interface against the smp_clk pin, and 10 ns on the scan
ports in shift. Insertion stays at most 3.5 ns at every flop and SRAM clock
pin, and clock-pin slew at most 150 ps at the typical corner.

14.1 Failing classes and their fixes
------------------------------------

Release 1.2's layouts timed at 11.111 ns fail 612 endpoints in the base and
448 in the final revision, in twelve classes by start and end unit, and one
class in shift mode (run record r18, section 2). Release 1.2's RTL
synthesized and laid out at 11.111 ns with the flow otherwise unchanged
leaves three classes under +0.6 ns in the routed base (run record r18,
section 3). The table below gives each class, its cause and its fix.

======================================== =================== ======================================== ========================================= ===========
Class                                    Worst, r18          Cause                                    Fix                                       Cycles
======================================== =================== ======================================== ========================================= ===========
s_axis_* to u_cfg_rx                     -1.601 ns           packet tracking decodes the port word    pin registers and a three-word buffer;    +1 (config)
                                                             ahead of s_axis_tready                   packets decoded a word behind the pins
m_axis_tready to u_rpt_tx                -1.546 ns           tready selects the FIFO pop and the word two-entry output slice; tready loads only 0
                                                             mux into m_axis_tdata                    the slice
rst_n to the sample side (shift)         -0.888 ns           the test bypass sends rst_n 2.6 mm to    in test mode each FIFO side takes the     0
                                                             every smp_clk register                   reset pin of its own clock
Squarers (u_psc_mf, u_ssc_corr)          -1.417, -1.442 ns   netlist built for 13.333 ns              synthesis and repair at 11.111 ns         0
Despreaders, u_metrics, u_sched,         -0.291 to -1.250 ns netlist built for 13.333 ns              synthesis and repair at 11.111 ns         0
u_energy, u_psc_acc, u_cfg_rx to u_sched
======================================== =================== ======================================== ========================================= ===========

The internal classes are 14 to 23 levels of logic with under 0.12 ns of wire
on each worst path, which synthesis at 11.111 ns maps with faster cells and
repair upsizes further. The squarers were kept as one-cycle multipliers,
because the rebuilt netlist meets them with over 0.6 ns, and a pipeline
stage would move every energy in the PSC and SSC accumulators by a cycle for
no measured gain. The fan-outs at DESP_PER_GEN = 4 (a buffer word to 32
despreaders, a code generator to its four) were not on any failing path of
the rebuilt base, and stay as they are. The decoder's compare-and-update
stays one cycle. Its paths (u_ssc_corr internal) meet with the rest of the
SSC correlator after synthesis at 11.111 ns.

The crossings keep the bound of one clk period. In functional mode rst_n
still reaches the write side's reset synchronizer across the die, which the
flow's repair buffers. In the grade's routed base that path keeps +1.36 ns,
smp_rst_n to the read side's synchronizer +2.14 ns, the restart
synchronizer +1.46 ns and the FIFO words +7.44 ns at ss (run r20).

The configuration link loads each offered word into pin registers, which
reach no other logic, and from there into a three-word buffer whose head
the parser reads. The packet tracker repeats the parser's checks on the word
in the pin registers, a word behind the port, so that each packet's tlast
word is known, before it is accepted, to take a response entry, a job entry,
the capture, the PROFILE reader or nothing. A word that the tracker has not
yet decoded is accepted only if every packet end that it could be can be
taken, and is otherwise refused once, so a word without tlast waits at most
two cycles and the parser never waits. A job's last word is decoded as code
7 only while no SEARCH or CAPTURE end lies ahead of it in the link, since
either gives the job a way into the queue once it acts, and it is otherwise
a job end that waits while the queue is full. The response queue holds the head
and two entries for ERROR reports. The last word's action comes two cycles
after its acceptance in place of one, and a WRITE takes effect after four
(interface sections 1.4 and 3.2). The report link keeps its output
registers and adds a skid register, so a word leaves the FIFO whenever the
skid register is empty and m_axis_tready loads only the two. Its latency
does not change.

14.2 Throughput
---------------

Throughput counts clk cycles, so the grade keeps the 75 MHz figures unless a
path adds a cycle. The stream links add none to a dwell or a decode. The
table below gives the bench's figures of the locked workload case, the one
case whose run prints them, at 11.111 ns on the grade's RTL.

=============================== =========== ===================== ======
Figure                          Goal        90 MHz grade          Status
=============================== =========== ===================== ======
Group hypothesis cycles         2,300       1,615                 met
Path search cycles x DPG / 8    4,500       6,565 x 4 / 8 = 3,283 met
Next code after a dwell         8 cycles    next_load_within_8    met
Decoder compare-and-update      1 cycle     unchanged RTL         met
=============================== =========== ===================== ======

The eight-cycle load rests on the scheduler's assertion next_load_within_8,
which holds in every run. The testbench's own load-gap check on the
workload case's dwell pairs bounds whole passes, not the eight cycles.

14.3 Floorplan and clock tree
-----------------------------

The outline, macro places and pins of section 7 stay as they are. The
placement changes in two ways (run record r19). Each unit starts in its
region of the section 7 table, and the glue between units at the least wire
length to them, and placement is driven by wire length and routes, not by
timing. With timing-driven placement from the middle of the core, the
netlist with the clock gates' enable on scan_en put the matched filter in
the east column and the scheduler in a column channel, and global routing
overflowed on 4.8% of the die.

The tree is built as in section 8. It aims at 250 ps of clock slew at ss,
and its leaf clusters hold up to 64 sinks within 200 um, because each clock
gate's registers form clusters of their own. The builder's result moves by
up to 0.5 ns with small changes of the netlist, so the tree step builds the
tree again with the next of four fixed settings while the latest arrival at
ss with placement wires exceeds 3.1 ns. Sign-off caps clock-pin slew at
150 ps at the typical corner, about 0.62 times the slew at ss with
placement wires, so the leaves of the chosen tree over 200 ps at ss are then
sized up (flow/tree_choice.tcl). Routing adds 0.1 to 0.3 ns at ss with the
kit's max RC rules, with which the insertion check extracts the routed
layout (run record r21). The insertion target is 3.2 ns at ss for both
revisions, 0.3 ns under the 3.5 ns limit.

14.4 SRAM read path
-------------------

The macro's data leave after the falling edge of clk0 and are taken by the
read register on the next rising edge, so the read path has half a period,
5.556 ns at 90 MHz with clk at a 50% duty cycle, which the clock source must
hold. The SRAM's view gives dout0 an arc from the falling edge
of clk0, so the timer takes the path over that half period. The view is
typical only, and the constraints derate it by 10% late on top of the 5%
of the cells. In the grade's routed base the worst read path, PRF1 into
u_ram_prf1.rdata[4], keeps +3.20 ns at ss (run r20, make
path-classes, file srch_func_sram.txt).

The SRAM's view limits each output to 27.56 fF, which about 130 um of
routed wire reaches at ss with the kit's max RC rules. Repair after
placement estimates the wire and cannot size the macro, and in run r21 one
read register of the base ended 146.6 um of wire away (30.79 fF). After
detailed routing the flow therefore extracts with the max RC rules and puts
a buf_4 beside every SRAM output whose load passes 80% of the limit, since
sign-off read 6% more load than that extraction on this pin
(flow/electrical_eco.tcl). The buffer adds about 0.2 ns to a read path that
keeps over 3 ns.

14.5 Power estimate
-------------------

The workload runs the same cycles at 11.111 ns, so every part that toggles
with clk draws 1.2 times its release 1.2 power, and the 27.0 mW added for
the nine SRAMs stays. The estimate below starts from release 1.2's figures
(runs r17 and f07) and leaves out the cells that repair adds at the faster
clock.

=============================== ============ ============
Item                            Base         Final
=============================== ============ ============
Release 1.2, whole workload     70.93 mW     73.93 mW
Added SRAM power, held          27.00 mW     27.00 mW
Rest, scaled by 1.2             52.72 mW     56.32 mW
Estimate at 90 MHz              79.72 mW     83.32 mW
Goal                            90.6 mW      93.0 mW
=============================== ============ ============

The margin of about 10 mW covers the repair's added cells and a tree of up
to about 1.6 times release 1.2's power.

14.6 Scan and clock gates
-------------------------

Every clock gate's test enable is scan_en (design review finding 30). Shift
opens every gate, and capture, with scan_en low and test_mode high, runs the
functional enables, so a stuck enable shows at scan_out. test_mode keeps the
reset bypasses of section 5. In test mode each side of the sample FIFO takes
the reset pin of its own clock, rst_n on clk and smp_rst_n on smp_clk.
