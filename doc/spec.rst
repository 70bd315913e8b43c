==========================
Dhole-EDPCCH specification
==========================

Dhole-EDPCCH (top module ``edpcch_det``) is the HSUPA E-DPCCH detector of one
uplink sector of a WCDMA NodeB. Once per 2 ms subframe it decodes each user's
E-TFCI, retransmission sequence number (RSN) and happy bit, or flags DTX. The
chip carries three of these blocks, one per sector, and each sector has two
receive antennas.

The block serves 4 x ``LANES`` users with up to four paths each. ``LANES`` is a
parameter from 3 to 6. The design uses 3, chosen after trial synthesis, which
serves 12 users. You feed the block chip-rate samples with 4-bit I and Q per
antenna, each antenna aligned to its strongest path. The block keeps the last 10,240 chips (one subframe plus one
slot) in ten SRAM macros, where the neighbouring E-DPDCH demodulator reads them
once it knows a user's format. User contexts come in over AHB-Lite and results
leave over a valid/ready port. The ports, registers and the outcome of every
collision are given in the Dhole-EDPCCH interface specification.

The block is one flat level on sky130_fd_sc_hd with ten
sky130_sram_2kbyte_1rw1r_32x512_8 macros, timed at 76.8 MHz at ss, 1.60 V,
100 C with on-chip variation, and hold must also be met at tt and ff. With one level,
flat timing is the level's own timing.

The physical layer follows these standards:

* 3GPP TS 25.211, Physical channels and mapping of transport channels onto
  physical channels (FDD), section 5.2.1, Dedicated uplink physical channels
  (DPCCH slot formats, pilot bit patterns, E-DPCCH).
* 3GPP TS 25.212, Multiplexing and channel coding (FDD), section 4.9, Coding
  for E-DPCCH (information field mapping, multiplexing and the (30,10) code).
* 3GPP TS 25.213, Spreading and modulation (FDD), section 4.3.1,
  Channelisation codes, and section 4.3.2, Scrambling codes (long uplink
  scrambling sequence).

Time is given in chips or in cycles. At the nominal chip rate of 3.84 Mchip/s
one chip lasts 20 ``clk_core`` cycles and 16 ``clk_cpri`` cycles, a slot is
2,560 chips (51,200 cycles), a subframe is three slots (7,680 chips) and a frame
is 15 slots (38,400 chips). The block counts chip time by the chips that its
writer accepts, so limits given in chips (deadlines, guards, the buffer length)
hold at any chip rate up to the limit of the interface specification, one chip
every 10 ``clk_cpri`` cycles (12.5 ``clk_core`` cycles), while figures converted
from cycles hold at the nominal rate only. The limit is derived under combining
and decoding.


Units and pipeline
==================

Samples cross from ``clk_cpri`` into ``clk_core`` through an asynchronous FIFO.
The writer packs two chips of both antennas into one 32-bit word and writes it
through port 0 (1RW) of one macro. The lanes read port 1 (R). The demodulator
reads port 0 whenever no write takes it.

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Clock
     - Function
   * - ``smp_in``
     - cpri
     - Input registers at the pins, write side of the sample FIFO
   * - ``cdc_fifo``, ``sync_2ff``, ``rst_sync``, ``clk_gate``, ``clk_mux``
     - any
     - Wrappers: Gray-pointer FIFO, synchroniser, reset synchroniser, clock
       gate (sky130 ``sdlclkp``) and test clock mux
   * - ``buf_writer``
     - core
     - Frame chip counter (0 to 38,399), buffer index counter (0 to 10,239),
       word packing, port-0 writes, oldest valid chip
   * - ``sram_bank`` x 10
     - core
     - Macro wrapper: port-0 and port-1 input registers and read-capture
       registers beside the macro, chip selects held off in shift
   * - ``lane_xbar``
     - core
     - Lane address and read-data buses along the strip, one register stage
       at each macro and one at each lane
   * - ``lane`` x ``LANES``
     - core
     - Address generator, long-code generator (two chips a cycle),
       descrambler, SF256 despreader for DPCCH (Q) and E-DPCCH (I), pilot
       estimator, weighting
   * - ``job_sched``
     - core
     - Job readiness per user and path, earliest-deadline-first queue with
       drops, pass start on a free macro phase, long-code start state per job
   * - ``ctx_store``
     - core
     - Active and shadow user contexts, commit handling, core registers
   * - ``combiner``
     - core
     - Soft-bit store (users x 30 soft bits) and noise sums, subframe latch,
       one read-modify-write a cycle
   * - ``fht_dec``
     - core
     - 16 masks x 32-point fast Hadamard transform, best-score search, DTX
       decision
   * - ``res_queue``
     - core
     - Result FIFO of depth 8 to the ``res_*`` port
   * - ``dmd_port``
     - core
     - Demodulator reads on port 0, write priority
   * - ``ahb_regs``
     - hclk
     - AHB-Lite slave, command FIFO to ``clk_core``, read return FIFO from
       ``clk_core``

Each bank registers its request, clocks the macro one cycle later and captures
the read data at the following rising edge. A lane read passes five rising
edges: the crossbar's request register, the bank's input register, the macro's
own address latch, the bank's capture register and the crossbar's return
register. A lane therefore sees its data five cycles after it issues a read,
and every lane has the same latency.


Buffer
======

Buffer chip index c (0 to 10,239) maps to a word, a macro and a row:

* Word w = c div 2 (0 to 5,119), holding chips 2w and 2w+1 of both antennas,
  chip 2w in bits [15:0] and chip 2w+1 in bits [31:16].
* Macro m = w mod 10.
* Row r = w div 10 (0 to 511).

A chip sample is {ant1 Q, ant1 I, ant0 Q, ant0 I}, 4 bits each in two's
complement. A subframe is 3,840 words (384 rows of every macro) and a slot is
1,280 words (128 rows).

After a core reset the writer starts at buffer index 0 with the first frame
pulse. Because 38,400 mod 10,240 = 7,680, frame chip 0 then lands on four
buffer phases in turn, and the sequence repeats every four frames. Each phase is
a multiple of 20 chips, so every slot starts in macro 0.

=============  ============  =====  =====  ===
Frame (mod 4)  Buffer index  Word   Macro  Row
=============  ============  =====  =====  ===
0              0             0      0      0
1              7,680         3,840  0      384
2              5,120         2,560  0      256
3              2,560         1,280  0      128
=============  ============  =====  =====  ===

A frame always starts at an even buffer index. When the writer re-synchronises
(after a ``clk_cpri`` reset or a frame pulse at an unexpected chip), it drops a
pending odd half-word and rounds the index up to the next even value, so the
phases then continue from that point. Every result therefore carries
``res_base``, the buffer index of its subframe's first chip at the path-0
offset.

A word is overwritten 10,240 chips after it was written. The lanes never read
within 64 chips of the write pointer. The writer also keeps the oldest valid
chip, which restarts at each synchronisation, and no job reads a chip older than
that.

A lane that advances one word a cycle visits the macros in rotation, so two
lanes that start on different macro phases never meet. A write lands on one
macro once every 40 cycles on average, on port 0, which the lanes do not use.


Lanes and schedule
==================

User context
------------

Each user has an active and a shadow context with these fields: code number
(24 bits), DPCCH pilot count N_p (3 to 8), DTX threshold (16 bits, 8 fraction
bits), and for each of four paths an enable bit and a frame offset (0 to 38,399
chips). The paths of one user must lie within 256 chips of each other, counted
circularly over the frame. Only the active context drives the schedule. How a
shadow copy becomes active is given under context changes below.

Jobs
----

A job is one path of one user for one slot. The writer keeps the frame chip fc
(0 at the chip that carries ``smp_frame``) and the buffer index bi of every chip
it accepts. Job (u, p, s) of path p with offset off_p becomes ready when the
writer accepts the chip with

    fc = (off_p + 2,560 (s + 1) + 64) mod 38,400,

that is, 64 chips after the path's slot s has been written. The slot index comes
from the frame chip and the offset alone, with no per-user slot counter:

    s = ((fc - off_p - 64) mod 38,400) / 2,560 - 1, taken mod 15.

The job's first chip is c0 = (bi_r - 2,624) mod 10,240, where bi_r is the buffer
index of the ready chip. Each job copies its context fields when it becomes
ready, and derives its own long-code start state from the code number and the
slot index (x advanced by s steps of the fixed 2,560-chip jump matrix, y taken
from a 15-entry table). No job writes code state back, so the paths of one slot
never depend on each other's timing.

A lane runs a job in two passes. The pilot pass reads the N_p pilot symbols
(N_p x 128 cycles) and gives per-antenna channel and noise estimates. The
E-DPCCH pass reads the whole slot (1,280 cycles) and produces ten weighted soft
values summed over both antennas. Each pass takes one more read cycle when c0 is
odd. Set-up and pipeline add at most 24 cycles a job.

Order and drops
---------------

Ready jobs are served earliest deadline first. A job's key is the start time of
its user's subframe (the ready time of that subframe's first slot-0 job). Equal
keys are served by lower user number, then by lower path number, so the paths of
one user finish together and results of users on one frame offset spread over
the slot.

A job that has not started within 1,800 chips of its ready event is dropped, as
is a job whose first chip is older than the oldest valid chip. A dropped job
sends a drop token to the combiner in place of its values and increments the
job drop counter, so the user's subframe still completes and its result carries
``res_error``.

A ready job reaches an idle lane at most 33 x ``LANES`` + 41 cycles after its
ready chip (140 at ``LANES`` = 3, 239 at ``LANES`` = 6), and each further job
of the same round follows the one before by at most ``LANES`` + 21 cycles. The
ready events are found by a scan that compares the chips of one round with every
path, one path a cycle, and the worst case is the highest user's path 3 in slot
14:

=======================================================  =======================
Step                                                     Cycles, at most
=======================================================  =======================
Wait for the next round (4 x USERS + 10 cycles)          4 x USERS + 9
Scan to the path's entry (4 u + p)                       4 x USERS
Event pipeline, table write and search mark              9
Earliest-deadline search, four users a cycle             ``LANES`` + 2
Staging read, long-code jump and hand-over (slot + 7)    21
First job                                                33 x ``LANES`` + 41
=======================================================  =======================

The search presents a winner every ``LANES`` cycles, and the next job is staged
from the first winner after a hand-over, so its hand-over comes at most
``LANES`` + 21 cycles later. A lane that becomes idle takes an already staged
job in the next cycle.

A pass starts only in a cycle in which its first macro is not read by any other
active lane. ``job_sched`` grants at most one pass start a cycle, in rotation
among the lanes that ask. A pass therefore waits for a free phase and for the
grants of other lanes. The scheduler's unit bench fails on a wait longer than
2 x ``LANES`` cycles, and its run with four lanes saw at most 6 cycles.

Load
----

With 4 x ``LANES`` users at four paths, each lane serves 16 jobs a slot, whatever
the value of ``LANES``. At N_p = 8:

================================  =================
Item                              Cycles
================================  =================
Pilot pass                        8 x 128 = 1,024
E-DPCCH pass                      1,280
Set-up and pipeline               24
One job                           2,328 (116.4 chips)
16 jobs                           37,248
Slot                              51,200
Lane load                         73% (limit 80%)
================================  =================

Odd first chips and phase waits add at most 2 + 2 x 2 x ``LANES`` cycles a job,
14 at ``LANES`` = 3, which still leaves the load at 73% (37,472 cycles). The job
time T is then 2,342 cycles at ``LANES`` = 3 and 2,354 at ``LANES`` = 6.

At full aligned load every path of every user lies on one frame offset, so all
16 x ``LANES`` jobs become ready on one chip. Job n (from 0, in service order)
then starts at most D + (n div ``LANES``) x (T + 1) + (n mod ``LANES``) x
(``LANES`` + 21) cycles after that chip, with D the first job's dispatch time,
because ``LANES`` x (``LANES`` + 21) is far shorter than one job. For the last
job, n = 16 x ``LANES`` - 1:

=====================================  ==============  ==============
Last job start                         ``LANES`` = 3   ``LANES`` = 6
=====================================  ==============  ==============
First job, D                           140             239
15 x (T + 1)                           35,145          35,325
(``LANES`` - 1) x (``LANES`` + 21)     48              135
Cycles                                 35,333          35,699
Chips at the nominal rate              1,767           1,785
=====================================  ==============  ==============

Both lie inside the 1,800-chip limit. The lane load grows with the chip rate, so
at the chip-rate limit a full load needs 116% of a slot, and the jobs that
cannot start in time are dropped. The measured lane load is given under
verification.

Context changes
---------------

The host writes a user's shadow context and then sets the user's commit bit.
The commit is applied (active copy loaded from the shadow copy) at the user's
subframe boundary: at once if no path of the user is running, otherwise in the
cycle after the last running path's slot 3k+2 job has become ready. Every job of
the old subframe has then been queued with its own copy of the old fields. Only
a commit written before that ready chip is applied there, and a later one waits
for the boundary of the next subframe.

At the application, every path's run bit is cleared and one start subframe K
(0 to 4) is chosen for the user: the first subframe whose start chip
(off_0 + 7,680 K) mod 38,400 lies at least 256 chips after the frame chip of the
event that made the application (the COMMIT write, the last slot-2 ready chip or
a flush). The path-0 offset is the user's reference even when path 0 is
disabled. A path's run bit is set by its own ready event with s = 3K, so all
paths begin at slot 0 of subframe K and take their slot index from the new
offsets.

A flush comes at each writer synchronisation and at each change of CTRL.enable.
It discards the queued jobs, closes every open subframe with an error result,
applies every pending commit and chooses K for every user, from frame chip 0 at
a synchronisation and from the frame chip at the write for CTRL.enable. In
``job_sched`` it takes effect only after the scan has finished the chips
accepted before it, so a subframe whose first slot-0 ready chip came before the
flush is open and gets its error result. No ready event can fall in between,
because every K lies at least 256 chips after the flush. The interface
specification, context changes, gives the timing.

At the first slot-0 ready event of a subframe, the combiner latches for the user
the expected number of contributions (three times the number of enabled paths),
the threshold, the subframe number s div 3 and the base

    base = (bi_r - 2,624 - sdiff(off_p - off_0)) mod 10,240,

where sdiff is the circular difference in -19,200 to 19,199. The old subframe
therefore completes with its old path set, threshold and base, whatever the
host commits meanwhile.


Combining and decoding
======================

The combiner adds each job's ten soft values into the user's slot positions and
each job's noise into the user's noise sum. A user is decoded when the expected
number of contributions (jobs done plus drop tokens) has arrived. The result
carries an error when any contribution was a drop token. The user's store and
noise sum are cleared when its next subframe is latched, so nothing of a result
that was issued, closed as an error or dropped at a full result queue reaches
the next subframe. The decoder is never blocked, and it reads out one user every
105 cycles (three cycles of readout and 102 of decoding), lowest pending user
number first.

Every user must be read out before its next subframe opens, because the
combiner cannot open a user that still waits. Up to the chip-rate limit this
holds under any load. The next subframe's first slot-0 ready event comes at
least 2,304 chips after the last ready event of a subframe (2,560 chips less the
256-chip path spread). The subframe's last job starts at most 1,800 chips after
that event, so 504 chips are left for that job and for the readouts of the users
ahead of it:

=============================================  ===============  ===============
Cycles                                         ``LANES`` = 3    ``LANES`` = 6
=============================================  ===============  ===============
Last job, T                                    2,342            2,354
Readouts of the other users, 105 each          1,155            2,415
Needed                                         3,497            4,769
504 chips at the limit (12.5 cycles a chip)    6,300            6,300
504 chips at the nominal rate                  10,080           10,080
=============================================  ===============  ===============

At ``LANES`` = 6 the 504 chips must last 9.5 ``clk_core`` cycles each (7.6
``clk_cpri`` cycles). The limit of one chip every 10 ``clk_cpri`` cycles leaves
1,531 of the 6,300 cycles in hand there, whereas twice the nominal rate would
leave only 271 of 5,040.

``fht_dec`` multiplies the 30 soft bits by each of the 16 masks and runs a
32-point transform with 16 butterflies, one stage a cycle. It takes 102 cycles
a user from the first soft-bit beat to the result, against a limit of 160
(``FIGURE fht_cycles_per_user`` of the unit bench ``fht_dec``).

Numerics
--------

The numerics below are bit-exact, and the reference model implements exactly
these steps. The operator ``>>>`` is an arithmetic shift right (rounding toward
minus infinity), satN clamps to the N-bit two's-complement range and usatN
clamps to 0 to 2^N - 1. Steps 4, 6 and 7 add half an LSB of the result before
the shift, so they round to nearest with halves rounded up, and noise alone gives
soft values centred on zero. Chips of a slot are i = 0 to 2,559, and the scrambling
index is n = 2,560 s + i with s the slot of that path's own timing. Binary 0
maps to +1 and binary 1 to -1.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Step
     - Operation
     - Width and scaling
   * - 1 Long code
     - x starts as {1, code number n23 to n0} with n0 in bit 0, y as all
       ones. One step: x = {x0 ^ x3, x[24:1]}, y = {y0 ^ y1 ^ y2 ^ y3,
       y[24:1]}. c1 = x0 ^ y0. c2 is the parity of x and y under two fixed tap
       masks (the shifted sequence of 3GPP TS 25.213). Slot s starts from
       x_s = J^s x_0 (J = 2,560 steps over GF(2)) and y_s = Y[s].
     - 25-bit states, 1-bit codes
   * - 2 Descramble
     - w = (-1)^n c2(2 floor(n/2)). Per antenna: dI = c1 (rI + w rQ),
       dQ = c1 (rQ - w rI)
     - 6-bit signed
   * - 3 Despread
     - Symbol k = 0 to 9 over chips 256k to 256k+255. Y_k = sum of d
       (C256,0). E_k = sum of d o(i), with o = +1 over the first 128 chips of
       the symbol and -1 over the last 128 (C256,1)
     - 14-bit signed per component
   * - 4 Channel
     - Z_k = b_k (YQ_k, -YI_k) for k < N_p, with b_k the pilot bit of the
       slot format. H = sum of Z_k. h = (sat10((HI + 16) >>> 5),
       sat10((HQ + 16) >>> 5))
     - H 17-bit, h 10-bit signed
   * - 5 Noise
     - D = sum over k = 1 to N_p - 1 of ((ZI_k - ZI_(k-1)) >>> 4)^2 +
       ((ZQ_k - ZQ_(k-1)) >>> 4)^2. q = usat16((D R) >> 8) with R = 128, 85,
       64, 51, 43, 37 for N_p = 3 to 8. mag = usat19(hI^2 + hQ^2).
       n = usat20((mag_0 q_0 + mag_1 q_1) >> 12)
     - D 24-bit, q 16-bit, mag 19-bit, n 20-bit, all unsigned
   * - 6 Weight
     - S_k = sum over both antennas of (EI_k hI + EQ_k hQ).
       v_k = sat12((S_k + 256) >>> 9)
     - 14 x 10-bit products, S 26-bit, v 12-bit signed
   * - 7 Combine
     - Position j = 10 (s mod 3) + k. acc_j = sum of v_k over the
       contributing jobs (a drop token adds zero). nsum = usat24(sum of n).
       sb_j = sat8((acc_j + 4) >>> 3), j = 0 to 29
     - acc 14-bit signed (four paths cannot overflow), nsum 24-bit unsigned,
       sb 8-bit signed
   * - 8 Decode
     - sb_30 = sb_31 = 0. For mask m = 0 to 15 (bits to basis rows n = 6 to
       9) and Walsh index w = 0 to 31 (bits to n = 0 to 4),
       score = sum over i = 0 to 31 of sb_i (-1)^(sum w_n M_i,n + sum
       m_n-6 M_i,n). Search m ascending, then w ascending, and keep a
       candidate only when its magnitude is strictly larger. x_0 to x_4 = w,
       x_5 = 1 when the best score is negative, x_6 to x_9 = m
     - score 13-bit signed
   * - 9 DTX
     - dtx = 1 when (score^2 << 8) < thr x nsum, in exact unsigned integers.
       With dtx = 1, E-TFCI, RSN and happy bit are put out as zero
     - thr has 8 fraction bits

The basis M_i,n is that of the (30,10) sub-code of the second-order Reed-Muller
code in 3GPP TS 25.212, section 4.9, and the bit positions of E-TFCI, RSN and
happy bit within x_0 to x_9 follow the multiplexing of E-DPCCH control
information in that section. The pilot bits come from the uplink DPCCH pilot bit
patterns in 3GPP TS 25.211, section 5.2.1. The tables package
(``edpcch_tables_pkg``), generated by the reference model, holds the jump matrix,
the y start states, the c2 masks, the pilot patterns, the basis, the field
positions and the R values.

When a result carries ``res_error``, the decode of what arrived is still put out
but must not be used.


Clocks
======

===========  ==========  =========  ==============================================
Clock        Period      Frequency  Source
===========  ==========  =========  ==============================================
clk_core     13.02 ns    76.8 MHz   chip PLL, 20 times the chip rate
clk_cpri     16.276 ns   61.44 MHz  recovered CPRI word clock, asynchronous
hclk         20 ns       50 MHz     fabric clock, asynchronous
test_clk     40 ns       25 MHz     drives every domain in scan shift
===========  ==========  =========  ==============================================

Each functional clock passes a ``clk_mux`` at its root (``u_clk_mux_core``,
``u_clk_mux_cpri``, ``u_clk_mux_hclk``), which selects ``test_clk`` when
``test_mode`` is 1. Every tree must keep skew within 0.6 ns and insertion
delay within 3.5 ns at ss.

The ``clk_core`` tree is built by script from the mux at the middle of the north
edge. Every register and SRAM clock pin sits the same number of stages below the
mux:

=========  =====================================================================
Stage      Placement and load
=========  =====================================================================
root       five cells beside the mux: four buffers, one for each group of
           channels (0 and 1, 2 and 3, 4 and 5, 6 to 8), and an inverter for the
           lane clock gates
node       an inverter on the met3 trunk in the north band, halfway between the
           mux and the far channel of its group
column     an inverter at the north mouth of each channel; its net runs once down
           the channel and reaches the branches at both mouths
branch     a buffer at the channel mouth for up to four clusters within 450 um
cluster    an inverter at the middle of up to eight leaves within 300 um
leaf       an inverter at the middle of up to 20 sinks within 100 um
=========  =====================================================================

Each lane clock gate stands at the middle of its registers, in the band that
holds most of them, below a second inverter beside the three gates. A gate drives
one node buffer beside it for each channel that holds its registers, and that
node feeds the branches at the channel's mouths. A gated register thus sees the
gate and its node in place of the node and column stages. Roots and nodes whose
registers come early get up to three delay cells in front. The builder then
balances the tree by cell size, on the placement estimate first and then on global
routes of the whole design, never where an edge would pass 0.45 ns at ss. Timing
repair and the ECO keep the tree as built.

The ``clk_cpri`` tree is local to the north centre and the ``hclk`` tree to the
west end. ``clk_cpri`` must stay short, because the sample inputs' hold is
counted from the clock pin (see the timing budget).

``test_clk`` enters beside ``clk_core``. Its legs to the three muxes are delayed
so that all three trees' insertions in shift land within the skew target of each
other (about 3.0 to 3.2 ns). This matters because the scan flops' data-pin
checks stay timed in shift, so every crossing endpoint would otherwise see the
difference between trees as a hold requirement.

One ``clk_gate`` per lane (``u_lane_cg``) stops the lane's clock while it has no
job. Its test enable is ``test_mode``. Nothing else is gated.


Resets
======

``core_rst_n``, ``cpri_rst_n`` and ``hresetn`` are asynchronous and active low.
Each is asserted asynchronously and released through a ``rst_sync`` in its own
domain after two rising edges of that domain's clock. Each domain also sees the
other domains' resets through ``sync_2ff`` synchronisers, asserted and released
synchronously (the far reset). Every reset must be held low for at least
100 ns. The crossings need four periods of the slowest other clock (80 ns of
``hclk``), so that the far side has cleared its pointer before the local
synchronisers sample it again.

A reset of one domain alone has this effect:

``core_rst_n``
  Clears contexts (active and shadow), core registers, the writer's counters and
  synchronisation, the job queue, the lanes, the combiner store, the decoder,
  the result queue and reads in flight on the demodulator port. While the core
  is in reset, ``dmd_rd_ready`` and ``res_valid`` are low, the sample FIFO drops
  chips, and the AHB bridge answers every access to a core register with ERROR.
  The macros are not cleared, and their contents are undefined afterwards. The
  writer resumes at buffer index 0 with the next frame pulse.

``cpri_rst_n``
  Clears the sample input registers and the FIFO, so chips in flight are lost.
  The writer then waits for the next frame pulse and re-synchronises: every
  queued job is discarded, each user with an open subframe gets one error
  result and its store is cleared, the lost-subframe counter counts one per
  such user, and the users restart from a new start subframe as after a commit.
  Contexts, registers and the demodulator port are unaffected.

``hresetn``
  Clears the AHB bridge and any command not yet executed. A read in progress is
  lost, and a core answer that arrives while the core side sees the bridge in
  reset is taken and dropped, so it cannot answer a later read. Core contexts
  and registers are kept. While ``hresetn`` is low, the bridge drives
  HREADYOUT high and HRESP OKAY from the third rising ``hclk`` edge after the
  fall, so ``hclk`` must run during the reset. A NONSEQ or SEQ transfer whose
  address phase is taken while the bridge is still in its own reset, which
  includes the first cycle after ``hresetn`` rises, gets the two-cycle ERROR
  response and has no effect, and the master retries it. Two registers without
  a reset (``error_first`` and ``error_second``) make this response, because
  they must act while the bridge is in reset. They take known values at the
  first and second rising ``hclk`` edges in reset, since no transfer is
  presented while ``hresetn`` is low. HREADYOUT and HRESP are the only outputs
  that pass a gate after their flops (HREADYOUT is the registered ready AND NOT
  ``error_first``, HRESP the registered response OR either error register).

The interface specification states the first access after each reset ends.


Crossings
=========

These signals cross between domains:

* Sample FIFO, ``clk_cpri`` to ``clk_core``, 18-bit entries {frame, slot,
  data}, depth 8.
* AHB command FIFO, ``hclk`` to ``clk_core``, 43-bit entries {write, word
  address, write data}, depth 4.
* Read return FIFO, ``clk_core`` to ``hclk``, 32-bit entries, depth 2.
* Far resets and status bits, through ``sync_2ff``.

A depth counts the entries of a FIFO's array. The read side's output register holds one
more entry, so a stopped reader lets depth + 1 entries in (9, 5 and 3) before the
writer is held.

All three FIFOs are Gray-pointer ``cdc_fifo`` instances, and each is reset-safe
by this rule. Each side has its own reset and sees the other side's reset
through a two-stage synchroniser. The Gray pointers
cross through three-stage synchronisers, one stage longer, so a far reset is
always seen before the cleared pointer arrives. While a side sees the far reset,
it blocks its pushes or pops and clears its own pointer synchronously. No flop of
one domain is reset asynchronously by another domain's reset. This is required
because an asynchronous clear on one side would otherwise change the FIFO's
outputs inside the other domain's setup window, or make a cleared write pointer
look like a full FIFO and replay old entries.

The crossings carry no multicycle or false path inside a clock. The paths
between domains are bounded by a maximum delay with their hold check removed.


Test
====

Every flop except the reset synchronisers' is a scan flop. The chains stay
inside one domain, so no chain crosses between trees and no lockup latch is
needed. The chains are stitched by placement after global placement, and the
core flops are cut into eight equal bands from south to north.

======================  ==========  =================================
Chain                   Domain      Flops
======================  ==========  =================================
scan_in/out [7:0]       clk_core    an eighth of the core flops each
scan_in/out [8]         clk_cpri    all cpri flops
scan_in/out [9]         hclk        all hclk flops
======================  ==========  =================================

In test mode every ``rst_sync`` passes its reset pin straight through, and its
two flops stay off the chains. In shift, ``test_mode`` and the three reset ports
are held at 1 by case analysis, so no chain bit can clear a domain. ``scan_en``
is left free and timed as a data input against ``test_clk``, so both the shift
and the capture paths are timed. Clock gates take ``test_mode`` on their test
enable, and the banks hold both chip selects of every macro off, so shifting
never writes the array.


Floorplan
=========

Utilisation is cell area plus macro area over core area. At RTL freeze 44% sets
the outline, with an aspect of 6 to 1 for the strip between the front end and
the demodulator.

=========================================  =========================
Item                                       Value
=========================================  =========================
Cells (estimate)                           about 0.60 mm2
Macros, 10 x 683.1 x 416.54 um             2.85 mm2
Core area at 44%                           7.83 mm2
Core at 6:1                                about 6,850 x 1,140 um
Macro row, 10 x 416.54 + 9 x 240 um        6,325 um
Band north and south of the row            about 228 um each
=========================================  =========================

The cell area in this table is the first estimate for about 38,000
instances. The RTL was frozen at commit d809d61, and its synthesised netlist at
``LANES`` = 3 (release build of commit 2e74913) holds 67,357 cells with 0.741 mm2
of cell area. With the macros that makes 3.586 mm2, and 44% of the core gives
the frozen outline below, which the floorplan script derives from the netlist.

=========================================  =========================
Item                                       Frozen value
=========================================  =========================
Cell area (synthesis)                      0.741 mm2
Macro area                                 2.845 mm2
Core area at 44%                           8.13 mm2
Core                                       6,985.10 x 1,164.16 um
Die                                        7,006.26 x 1,185.92 um
=========================================  =========================

Ten macros in R0 need 6,831 um of width before any channel, so they do not fit.
The macros therefore stand in one east-west row, turned a quarter turn
(416.54 um wide, 683.1 um tall) and centred north-south, with channels of about
240 um. Neighbours are mirrored so that their port-1 faces share a read channel
and their port-0 faces share a write channel. The read-capture registers sit in
the channel that faces their pins. About 520 um remain for the two ends of the
row.

The lanes, scheduler and contexts fill the north band, and the writer and sample
FIFO sit at its centre near the ``clk_cpri`` root. The combiner, decoder, result
queue and demodulator port fill the south band, and the AHB bridge sits at the
west end. Signals use met1 to met4 only, so nothing is routed across a macro.
Soft blockages keep logic out of the 40 um at each end of a channel, and out of
the south band below each channel's mouth, 40 um deep and reaching 30 um under
the SRAMs on both sides, where the pins low on the SRAM faces turn into the
band.

=======  =====================================================
Side     Pins
=======  =====================================================
North    samples, ``clk_cpri``, ``cpri_rst_n``, and at the centre
         ``clk_core``, ``core_rst_n`` and ``test_clk``
South    demodulator port and results
West     AHB-Lite, ``hclk``, ``hresetn``, test mode and scan
=======  =====================================================


Power grid
==========

The grid uses met1 rails along the rows, met4 stripes running north-south and
met5 straps running east-west. The turned macros have their met4 ring bars
running east-west, parallel to met5, so a met5 strap is laid on each bar. The
block is fed where the chip's straps meet it: met5 at the west and east edges
and met4 at the north and south edges.

Static drop must stay under 3% of 1.6 V, that is 48 mV on each rail. The block
draws about 120 mW at ss (80 mW in the macros at 8 mW each, about 40 mW of
logic), which is 75 mA. Fed from both ends and loaded evenly along its 6.86 mm,
the met5 straps of one net drop I R / 8 at the middle, with R the resistance of
all straps of that net over the full length. Giving the met5 straps half the
budget (24 mV) leaves R at most 2.56 ohm, so at 0.0285 ohm per square each net
needs at least about 76 um of met5 in total width across the strip. The other
half covers met4, the rails and the vias. The logic power is an estimate until
the workload run gives the activity.


Timing budget
=============

Per stage
---------

At ss a full adder or a mux4 takes 1.2 to 1.3 ns. The logic budget of one
``clk_core`` stage is derived as follows.

==================================================  ========
Item                                                ns
==================================================  ========
Period                                              13.02
Setup uncertainty (3% of the period)                -0.39
Skew target                                         -0.60
Clock to Q of a scan flop                           -0.87
Setup of a scan flop (its mux 0.39 ns included)     -0.70
Left for logic and wire                             10.46
After 5% on-chip variation (divided by 1.05)        9.96
Clock derate beyond the common tree (2 x 5% x 2.5)  -0.25
Budget per stage                                    9.5
==================================================  ========

The 9.5 ns keeps about 0.2 ns in hand and allows seven full-adder or mux4
levels plus wire. Multipliers take two or three stages, or one serial multiplier
serves each lane, because symbols come only once every 128 cycles. Each crossbar
segment spans at most half the strip. Macro read data arrives after the falling
edge, so the capture register beside the pins has about half a cycle. The
macros have a typical timing view only, so their arcs carry a 10% derate and
their figures at ss and ff are estimates.

Ports
-----

The sample inputs' budget counts from the ``clk_cpri`` pin, because the front
end launches from that clock at the boundary. Hold then binds at ss, not at ff,
because the capture clock arrives one tree later.

==========================================================  =======
Sample input hold at ss                                     ns
==========================================================  =======
Capture clock, 1.05 x about 1.6 ns of ``clk_cpri`` tree     1.68
Hold uncertainty                                            0.05
Minimum input delay                                         -0.80
Shortfall with no delay on the input path                   0.93
One dlygate4sd3 (0.95 x 1.27 ns)                            1.21
==========================================================  =======

The input buffer and wire cover part of the shortfall and leave about 0.64 ns.
Each of the 19 sample inputs therefore carries about one dlygate4sd3 (1.27 ns at
ss, 0.40 ns at ff), counted under ports in the hold-buffer breakdown, and setup
still has about 8 ns to spare.

The demodulator and AHB budgets count from the mean clock arrival at the
registers, because both neighbours sit on balanced chip-level trees of the same
clock. The AHB outputs must hold 1 ns past the edge and carry hold buffers. The
demodulator and result outputs must hold 0.4 ns. Every output is driven
straight from a flop, and no path runs combinationally from an input to an
output. The port budgets are listed in the interface specification.


Sizes
=====

The target of about 38,000 instances counts placed logic instances, without tap,
fill and decap cells, which are counted apart. The first estimate was made for
``LANES`` = 4.

=========================================  ===========================
Unit (``LANES`` = 4)                       Synthesised cells, estimate
=========================================  ===========================
Lanes, 4 x 3,500                           14,000
Contexts                                   5,000
Combiner                                   5,500
Decoder                                    3,500
Crossbar and banks                         3,200
Scheduler                                  1,500
AHB, FIFOs, writer, demodulator port       3,400
Total synthesised                          about 36,000
Total placed                               about 38,000
=========================================  ===========================

``LANES`` is set to the value whose placed logic instances come nearest
38,000, and the user count follows it. The trial synthesis runs at ss gave
these cell counts.

==========  =================
``LANES``   Synthesised cells
==========  =================
3           68,154
4           85,017
5           102,649
6           117,471
==========  =================

Synthesis alone puts every value far above 38,000, and the placement run at
``LANES`` = 4 placed 116,592 logic instances and 71,445 tap cells. ``LANES`` =
3, the smallest value of the parameter, is therefore chosen. The block
serves 12 users, and the target of about 38,000 placed instances is not met.

The estimate was low because the soft-bit store, the shadow and active
contexts and the per-path job table are flip-flops. At ``LANES`` = 3 they hold
these bits, as declared in the RTL:

=================================================  ========
Store                                              Bits
=================================================  ========
Soft-bit store, 12 users x 30 x 14 bits            5,040
Active and shadow contexts, 2 x 12 users x 112     2,688
Job table, one entry per path, 48 x 21             1,008
=================================================  ========

Each step of ``LANES`` adds a lane and four users' share of these stores. In
the trial runs a step added 14,822 to 17,632 cells, against about 6,000 in the
estimate.

The measured figures of the chosen size come from the runs named, as numbered
in the run table of the repository's runs folder.

==========================================  ============================
Figure                                      Measured
==========================================  ============================
``LANES`` chosen                            3, from trial synthesis
Synthesised cells                           68,154, trial synthesis at ss
Placed logic instances                      96,409, final layout of run R23
Tap cells                                   65,616, run R23
Cell area                                   1.103 mm2 without taps, run R23
Core outline from the frozen netlist        6,985.10 x 1,164.16 um
Hold-buffer area, share of cell area        7,552 um2, 0.68%, run R23
==========================================  ============================


Verification
============

A reference model defines soft bits and results bit-exactly and writes the test
vectors. The top-level testbench checks the RTL against them and against the
transmitted fields. Its sustained workload with 4 x ``LANES`` users at four
paths reports the lane load per slot (limit 80%) and the longest demodulator
read latency without a write collision (limit five cycles).

In the sign-off bench check of run R23 (the sign-off run on the RTL of commit
14256ca), all twelve top-level runs passed in Verilator, and the workload run
(12 users with four paths, N_p = 8) gave these figures:

==============================  ========  =======
Figure                          Measured  Limit
==============================  ========  =======
``slot_load_pct``               72.8      80
``demod_read_cycles``           5         5
==============================  ========  =======

The design review lists the other runs and the case each one covers.
