=====================================
Dhole-EDPCCH interface specification
=====================================

``edpcch_det`` takes chip samples from the front end on its north edge, answers
the E-DPDCH demodulator's buffer reads and delivers results on its south edge,
and takes user contexts from the host over AHB-Lite on its west edge. This
document gives every port and register, and the outcome wherever two requests
meet on one address or resource. Numbers are given for ``LANES`` = 3 (12 users),
the size that the design uses, where they depend on it, and USERS stands for
4 x ``LANES``.

Chip counts, slots, subframes and the numerics are defined in the Dhole-EDPCCH
specification. Figures that mix chips and cycles assume the nominal chip rate,
one chip every 20 ``clk_core`` cycles.


Conventions
===========

Every output is driven straight from a flop, except ``ahb_hreadyout`` and
``ahb_hresp``. Each of these two passes one gate after its flops and is
synchronous to ``hclk``. A valid/ready transfer takes place at a rising edge at
which both valid and ready are 1. A sender that has raised
valid keeps valid and its payload unchanged until the transfer. The block keeps
this rule on the result port with one exception, ``res_error``, which can rise
while a result waits (see results). The demodulator must keep the rule on the
read request.

A budget (min, max) for an input is the time after the clock edge by which the
input is stable (max) and before which it does not change (min). For an output,
max is the time the output must be stable before the next edge, and a negative
min is the time it is held after the edge. Sample budgets count from the
``clk_cpri`` pin. All other budgets count from the mean clock arrival at the
block's registers.


Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 44 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk_core``
     - in
     - 1
     -
     - 76.8 MHz (13.02 ns), core clock, north centre
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
     - asynchronous, see resets
   * - ``clk_cpri``
     - in
     - 1
     -
     - 61.44 MHz (16.276 ns), CPRI word clock, asynchronous
     - clock
   * - ``cpri_rst_n``
     - in
     - 1
     - async
     - cpri domain reset, active low
     - asynchronous, see resets
   * - ``hclk``
     - in
     - 1
     -
     - 50 MHz (20 ns), AHB clock, asynchronous
     - clock
   * - ``hresetn``
     - in
     - 1
     - async
     - hclk domain reset, active low
     - asynchronous, see resets
   * - ``test_clk``
     - in
     - 1
     -
     - 25 MHz (40 ns), drives every domain when ``test_mode`` is 1
     - clock
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 selects ``test_clk`` for every domain, bypasses the reset
       synchronisers and opens the clock gates
     - 0 in functional mode, 1 in shift
   * - ``scan_en``
     - in
     - 1
     - test_clk
     - shift enable
     - shift mode only
   * - ``scan_in[9:0]``
     - in
     - 10
     - test_clk
     - chain inputs: [7:0] core, [8] cpri, [9] hclk
     - shift mode only
   * - ``scan_out[9:0]``
     - out
     - 10
     - test_clk
     - chain outputs, in the same order
     - shift mode only

Samples, north edge
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 44 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget (ns)
   * - ``smp_valid``
     - in
     - 1
     - clk_cpri
     - one chip in this cycle
     - 0.8, 7.3 from the pin
   * - ``smp_slot``
     - in
     - 1
     - clk_cpri
     - with ``smp_valid``: first chip of a slot
     - 0.8, 7.3 from the pin
   * - ``smp_frame``
     - in
     - 1
     - clk_cpri
     - with ``smp_valid``: chip 0 of a 10 ms frame
     - 0.8, 7.3 from the pin
   * - ``smp_data[15:0]``
     - in
     - 16
     - clk_cpri
     - {ant1 Q, ant1 I, ant0 Q, ant0 I}, 4-bit two's complement each
     - 0.8, 7.3 from the pin

Demodulator port, south edge
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 44 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget (ns)
   * - ``dmd_rd_valid``
     - in
     - 1
     - clk_core
     - read request
     - 0.5, 5.9
   * - ``dmd_rd_addr[12:0]``
     - in
     - 13
     - clk_core
     - word address w, holding buffer chips 2w and 2w+1
     - 0.5, 5.9
   * - ``dmd_rd_ready``
     - out
     - 1
     - clk_core
     - request accepted at an edge where valid and ready are 1
     - -0.4, 5.2
   * - ``dmd_rd_data_valid``
     - out
     - 1
     - clk_core
     - one cycle per accepted request
     - -0.4, 5.2
   * - ``dmd_rd_data[31:0]``
     - out
     - 32
     - clk_core
     - {chip 2w+1, chip 2w}, each in the sample format
     - -0.4, 5.2

Results, south edge
-------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 44 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget (ns)
   * - ``res_ready``
     - in
     - 1
     - clk_core
     - the demodulator takes a result
     - 0.5, 5.9
   * - ``res_valid``
     - out
     - 1
     - clk_core
     - a result is offered
     - -0.4, 5.2
   * - ``res_user[4:0]``
     - out
     - 5
     - clk_core
     - user number, 0 to USERS - 1
     - -0.4, 5.2
   * - ``res_subframe[2:0]``
     - out
     - 3
     - clk_core
     - subframe 0 to 4 of the user's frame
     - -0.4, 5.2
   * - ``res_base[13:0]``
     - out
     - 14
     - clk_core
     - buffer chip index of the subframe's first chip at the path-0 offset
     - -0.4, 5.2
   * - ``res_etfci[6:0]``
     - out
     - 7
     - clk_core
     - E-TFCI
     - -0.4, 5.2
   * - ``res_rsn[1:0]``
     - out
     - 2
     - clk_core
     - retransmission sequence number
     - -0.4, 5.2
   * - ``res_happy``
     - out
     - 1
     - clk_core
     - happy bit
     - -0.4, 5.2
   * - ``res_dtx``
     - out
     - 1
     - clk_core
     - no E-DPCCH detected (E-TFCI, RSN and happy bit are 0)
     - -0.4, 5.2
   * - ``res_error``
     - out
     - 1
     - clk_core
     - a job of this subframe was dropped, the subframe was cut by a
       re-synchronisation or a change of CTRL.enable, or its first chip was
       overwritten before the result was taken. Only user, subframe and base
       are meaningful
     - -0.4, 5.2

AHB-Lite slave, west edge
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 44 16

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget (ns)
   * - ``ahb_hsel``
     - in
     - 1
     - hclk
     - slave select
     - 1, 9
   * - ``ahb_haddr[11:0]``
     - in
     - 12
     - hclk
     - byte address, word aligned
     - 1, 9
   * - ``ahb_htrans[1:0]``
     - in
     - 2
     - hclk
     - IDLE, BUSY, NONSEQ, SEQ
     - 1, 9
   * - ``ahb_hwrite``
     - in
     - 1
     - hclk
     - 1 for a write
     - 1, 9
   * - ``ahb_hsize[2:0]``
     - in
     - 3
     - hclk
     - transfer size, served only for a word (3'b010)
     - 1, 9
   * - ``ahb_hwdata[31:0]``
     - in
     - 32
     - hclk
     - write data, in the data phase
     - 1, 9
   * - ``ahb_hready``
     - in
     - 1
     - hclk
     - bus HREADY (an address phase is taken when it is 1)
     - 1, 9
   * - ``ahb_hreadyout``
     - out
     - 1
     - hclk
     - 0 inserts a wait state
     - -1, 9
   * - ``ahb_hresp``
     - out
     - 1
     - hclk
     - 1 for ERROR
     - -1, 9
   * - ``ahb_hrdata[31:0]``
     - out
     - 32
     - hclk
     - read data, valid with HREADYOUT = 1 and HRESP = 0
     - -1, 9

The scan ports are timed only in shift, against ``test_clk``.


Samples
=======

The front end presents one chip at a time, with ``smp_valid`` high for one
``clk_cpri`` cycle. The nominal rate is one chip every 16 cycles. Chips must
come at most one every 10 cycles (1.6 times the nominal rate), and this document
holds up to that rate. There is no back-pressure. The sample FIFO cannot fill
even at one chip a cycle, because its core side takes an entry in every
``clk_core`` cycle, but above the limit the lanes and the decoder can fall
behind under load, and results can then be lost.

The writer writes nothing until it is synchronised. It synchronises on the first
chip that carries ``smp_frame`` after a core or cpri reset, and that chip is
frame chip 0. From then on the writer counts frame chips by itself, so a missing
frame pulse changes nothing. A frame pulse on any chip other than the expected
frame chip 0 re-synchronises the writer, with the same effect as the end of a
cpri reset (see resets below). A slot pulse on a chip that is not a slot
boundary of the frame count increments SLOT_ERRORS and has no other effect, and
a missing slot pulse is not counted. Slot pulses are ignored until the writer is
synchronised.


Demodulator read port
=====================

To read buffer chip c, you request word w = c div 2. Words 0 to 5,119 hold the
buffer. A request accepted at rising edge N returns with ``dmd_rd_data_valid``
high in the cycle that starts at edge N+5, so you sample it at edge N+6. Returns
come in request order, one per accepted request. ``dmd_rd_ready`` is high
whenever the core is out of reset, except for one cycle at each write
collision.

A macro takes at most one port-0 access a cycle, and the writer's word write
always wins it. The outcomes are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read and write to different macros in one port-0 cycle
     - Both proceed. The read returns at N+5.
   * - Read and write to the same macro, different words, in one port-0
       cycle
     - The read waits one cycle and returns at N+6. ``dmd_rd_ready`` is low
       between edges N+1 and N+2, so no read is accepted at N+2, and a read
       accepted at N+1 also returns one cycle late, which keeps the order.
       Reads accepted from N+3 on return after five cycles again unless they
       meet a write themselves. Each collision delays the colliding read and
       every read accepted behind it by one more cycle and takes
       ``dmd_rd_ready`` low for one cycle, so delays add.
   * - Read and write to the same word in one port-0 cycle
     - The write goes first. The read waits one cycle as above and returns the
       new data.
   * - Read of word 5,120 or above
     - Accepted, returns zero at N+5 (later only when an earlier read was
       delayed, to keep the order).
   * - Lane reads (port 1) against the writer (port 0) on one macro
     - They never reach the same row in one cycle, because the lanes stay
       64 chips behind the write pointer.
   * - Lane reads against the demodulator
     - They never meet, because the lanes read port 1 and the demodulator
       port 0.

The longest read latency without a write collision is five cycles, which is the
limit. The workload run of the top-level testbench measured 5 cycles
(``FIGURE demod_read_cycles``) in the sign-off bench check of 07:31 UTC on commit
246923c.


Results
=======

Every running user gives one result per subframe: a decoded result, a DTX
result or an error result. Results of one user come in subframe order. Results of
different users come in the order their subframes complete, and you must not
rely on any other order between users. While ``res_valid`` is high and
``res_ready`` is low, the result and its fields stay unchanged, except that
``res_error`` can rise when the result expires (see result expiry below).

``res_subframe`` is the subframe number (0 to 4) within the user's frame at the
path-0 offset, and ``res_base`` is the buffer index of that subframe's first chip
at the path-0 offset. The subframe of path p starts at buffer chip
(res_base + sdiff(off_p - off_0)) mod 10,240, where sdiff is the circular
difference in -19,200 to 19,199 chips.

When ``res_dtx`` is 1, ``res_etfci``, ``res_rsn`` and ``res_happy`` are 0. When
``res_error`` is 1, only ``res_user``, ``res_subframe``, ``res_base`` and
``res_error`` are meaningful. The other fields carry the decode of what arrived
and must not be used.

The result queue holds eight results. When a result is ready and the queue is
full, the result is dropped, RESULT_DROPS counts it, and the user's store is
cleared exactly as if the result had been issued. The decoder never waits for the
result port, so a stalled port never corrupts a later subframe.

Result expiry
-------------

A result is marked with ``res_error`` when the writer overwrites the chip at
``res_base`` before you take the result. The queue checks every result twice:

* At enqueue it takes the age (bi - ``res_base``) mod 10,240, with bi the buffer
  index of the last chip that the writer accepted. A valid result is at least
  7,488 chips old at that point (slot 2 ends 7,680 chips after the base, less
  256 chips of path spread, plus the 64-chip guard). An age below 7,168
  therefore means that the index has wrapped, and the result is marked at
  once.
* While the result waits, it is marked in the cycle in which the writer
  accepts the chip whose buffer index equals its ``res_base``.

``res_error`` can therefore rise while ``res_valid`` is high and ``res_ready``
is low. It is the only field that can change then, and it never falls before
the transfer. An expired result still carries its decoded fields, which must
not be used.


Registers
=========

Every register is 32 bits wide and takes word accesses only. Reserved bits read
0 and ignore writes. Only ID is held in the ``hclk`` domain, and every other
register lives in the core domain and is reached through the command FIFO.

.. list-table::
   :header-rows: 1
   :widths: 9 16 14 13 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0xED9C_0103
     - [31:16] 0xED9C, [15:8] version 0x01, [3:0] ``LANES``
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] enable: jobs are queued and subframes opened only while it is 1
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] writer synchronised, [1] a commit is pending, [13:8] lane l busy
       in bit 8+l
   * - 0x00C
     - COMMIT
     - W1S
     - 0
     - [USERS-1:0] writing 1 to bit u commits user u. A read returns the
       pending bits
   * - 0x010
     - JOB_DROPS
     - RO, write clears
     - 0
     - [15:0] dropped jobs, saturating
   * - 0x014
     - RESULT_DROPS
     - RO, write clears
     - 0
     - [15:0] results dropped at a full queue, saturating
   * - 0x018
     - LOST_SUBFRAMES
     - RO, write clears
     - 0
     - [15:0] open subframes closed by a re-synchronisation or a change of
       CTRL.enable, counted as each error result is decoded, saturating
   * - 0x01C
     - SLOT_ERRORS
     - RO, write clears
     - 0
     - [15:0] slot pulses off a slot boundary, saturating

User u (0 to USERS - 1) has a block of eight words at 0x400 + 0x20 u. A read
returns the shadow copy.

.. list-table::
   :header-rows: 1
   :widths: 16 18 14 10 42

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - +0x00
     - USER_CODE
     - RW, shadow
     - 0
     - [23:0] scrambling code number
   * - +0x04
     - USER_FORMAT
     - RW, shadow
     - 0
     - [3:0] N_p, 3 to 8
   * - +0x08
     - USER_THR
     - RW, shadow
     - 0
     - [15:0] DTX threshold, 8 fraction bits
   * - +0x0C
     - none
     -
     -
     - unmapped, ERROR
   * - +0x10 + 4p
     - USER_PATH p
     - RW, shadow
     - 0
     - [15:0] frame offset in chips (0 to 38,399), [31] enable

You must write N_p from 3 to 8 and offsets below 38,400, and keep the enabled
paths of one user within 256 chips of each other. Other values give undefined
results but do not disturb other users.

Set CTRL.enable once, after you configure the users. Each change of CTRL.enable
acts on the users as a writer re-synchronisation does: queued jobs are
discarded, each user with an open subframe gets one error result for it, counted
in LOST_SUBFRAMES, and every user restarts at a new start subframe K, chosen
from the frame chip at which the write is executed (see context changes). After
you set the bit, a subframe that began before K therefore gives no result, even
when all its jobs would become ready after the write, and clearing the bit
counts every open subframe in LOST_SUBFRAMES.

A write to ID or STATUS is ignored. Any write to a counter clears it, whatever
the data. An event in the cycle of the clearing write is counted after the
clear, so the counter then reads 1.


AHB transfers
=============

The slave takes an address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are 1. IDLE and BUSY transfers get a zero-wait OKAY and have no
effect. Bursts are served as a sequence of single word transfers.

Writes are posted. A write completes when its command enters a holding
register in front of the four-entry command FIFO. A write that directly follows
another write gets one wait state, and more while the FIFO is full. The bridge
answers a read of ID itself. A read of any other register waits for the core's
answer, and the number of wait states depends on the phase of the two
clocks, so you must follow ``ahb_hreadyout``. Commands are executed in the
order they were issued, so a read after a write to the same register returns the
written value.

An ERROR response takes two cycles: HRESP = 1 with HREADYOUT = 0, then HRESP = 1
with HREADYOUT = 1. The transfer has no effect. ERROR only answers a NONSEQ or
SEQ transfer in its data phase. In every other cycle HREADYOUT is 1 and HRESP is
OKAY, also while ``hresetn`` is low from the edge given under resets.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Case
     - Response
   * - HSIZE other than word, or ``ahb_haddr[1:0]`` not 0
     - ERROR
   * - Address not in the map (0x020 to 0x3FF, offset +0x0C of a user, users
       USERS to 31, 0x800 and above)
     - ERROR
   * - NONSEQ or SEQ transfer taken while the bridge is in its own reset
       (see resets)
     - ERROR
   * - Access to any register but ID while the bridge sees the core in reset
     - ERROR
   * - Read waiting for the core when the bridge sees the core reset
     - ERROR
   * - Write to ID, or to STATUS while the bridge does not see the core in
       reset
     - OKAY, ignored
   * - Write to COMMIT with bits set at or above USERS
     - OKAY, those bits ignored


Context changes
===============

You change a user by writing its shadow registers and then writing its bit in
COMMIT. The block applies the commit, loading the active context from the
shadow copy, at the user's next subframe boundary:

* At once, if no path of the user is running (for example after reset, or when
  all its paths were off).
* Otherwise in the cycle after the last running path's slot 3k+2 job has become
  ready, when every job of the old subframe is already queued with its own copy
  of the old fields. A commit written after that ready event, while the paths
  still run between two subframes, waits for the last slot-2 ready event of the
  next subframe.

The shadow copy is read in the cycle of the application, so a shadow write that
lands before then is included. Wait until the commit bit reads 0 before you
write the next change. A COMMIT write that meets the application of the same
user's earlier commit in one cycle is absorbed by it and the bit reads 0
afterwards. Nothing is lost, because every shadow write issued before that
COMMIT write has already landed and is applied. Setting a bit that is already
pending has no further effect.

At the application all of the user's paths stop, and one start subframe K is
chosen: the first subframe whose start chip (off_0 + 7,680 K) mod 38,400 lies at
least 256 chips after the frame chip of the event, with off_0 the new path-0
offset (the reference even when path 0 is off). That frame chip is the current
one (that of the last chip the writer has accepted) when the COMMIT write or the
change of CTRL.enable is executed, the ready chip of the last slot-2 job at a
subframe boundary, and frame chip 0 at a writer synchronisation. Every enabled
path starts at its own slot 0 of subframe K, with its slot index taken from its
new offset. The user's first result under the new context is therefore subframe
K, and subframes between the old one and K give no result.

The activation time of a commit follows from this rule:

* A user with no running path has its commit applied at once, and is active
  from the first subframe of its path-0 offset that starts at least 256 chips
  later.
* A running user is active from the subframe after next, so one subframe gives
  no result. The commit is applied only after the last path's slot-2 job has
  become ready, 64 chips after that path's subframe ended, and K must begin at
  least 256 chips after that ready chip. When the path-0 offset lies within
  256 chips of the running paths, as it does whenever path 0 runs, the next
  subframe therefore starts too early to be K, also when the offsets do not
  change.

The old subframe finishes with the path set, threshold and base that were
latched at its first slot-0 ready event, so its result is the same as if no
commit had been written.

A commit that is pending at a re-synchronisation or a change of CTRL.enable is
applied there.

Applications are made one user every 13 ``clk_core`` cycles, lowest user number
first. Two cycles after an application starts, the active context is loaded and
the user's commit bit clears, and STATUS[1] reads 1 while any commit bit is set.
A commit to a user with no running path is applied once the scan round that
holds the COMMIT write has ended, so its bit clears at most 13 n + 2 x (4 x
USERS + 11) cycles after the write is executed, with n the number of users
applied before it (261 cycles for 12 users committed by one write). A path whose
first slot-0 ready chip is accepted after the COMMIT write but within that scan
round counts as running, so the commit then waits for the end of that subframe,
as for a running user. After a re-synchronisation or a change of CTRL.enable,
the scheduler first scans the chips accepted before it, for up to two scan
rounds of 4 x USERS + 10 cycles, and then walks the users for USERS + 6 cycles
before it applies a commit.

Example: a path is added to a live user
  Paths 0 to 2 run at offsets 0, 50 and 100, and path 3 is off with offset 0.
  You enable path 3 and commit during subframe 0. Subframe 0 completes with nine
  contributions (three paths x three slots) and its own threshold and base. The
  commit is applied after path 2's slot-2 job becomes ready, at frame chip
  7,844, so K = 2 (start chip 15,360). Subframe 1 gives no result, and subframe
  2 is the first with four paths. In the reverse case, path 3's last queued job
  of subframe 0 still counts for subframe 0, and nothing of path 3 reaches
  subframe 2.

Example: paths are set up from rest
  After reset user 0 has offset 0 and its paths off. You write paths 0 and 1 at
  offsets 5,110 and 5,130 and commit at frame chip 1,000. No path runs, so the
  commit is applied at once and K = 0 (start chip 5,110 lies 4,110 chips
  ahead). Both paths begin at their slot 0, with ready events at frame chips
  7,734 and 7,754, and the first result is subframe 0 with six contributions.


Overload and drops
==================

A job that has not started within 1,800 chips of becoming ready is dropped, and
so is a job whose first chip is older than the oldest valid chip (fewer than
2,624 chips written since the writer synchronised). A dropped job counts in
JOB_DROPS and sends a drop token in place of its values, so the user's subframe
still completes. Its result carries ``res_error``, and the user's next subframe
starts from a cleared store and decodes normally. Equal deadlines are served by
lower user number, then lower path number, so under overload the highest user
numbers lose their subframes first.


Read window
===========

Once a result is offered, you must read the subframe before the writer
overwrites it. A word is overwritten 10,240 chips after it was written, and a
read that begins at the subframe's earliest word and takes one word at least as
often as the writer writes one (every two chips, 40 cycles at the nominal rate)
stays ahead of the writer.

===========================================================  ===========
Full aligned load (all users on one frame offset), nominal   Chips
===========================================================  ===========
Buffer length                                                10,240
Subframe                                                     -7,680
Guard before a slot-2 job is ready                           -64
Path spread                                                  -256
Latest slot-2 ready event to overwrite of the first chip     2,240
Last job start (specification, load)                         -1,767
Last job, 2,342 cycles                                       -118
Decoding and result queue, 107 cycles                        -6
Window after the last result                                 about 350
===========================================================  ===========

The window counts from the cycle in which ``res_valid`` rises for the result. At
``LANES`` = 6 it is about 325 chips, because the last job starts later (1,785
chips) and two users can wait for the decoder. Under any load, a result without
``res_error`` leaves at least about 260 chips at the nominal rate (195 at
``LANES`` = 6) and about 150 chips at the chip-rate limit (50 at ``LANES`` = 6).
This is because its last job started within 1,800 chips of becoming ready and at
most USERS - 1 other users, 105 cycles each, are decoded before it. Time for
which you hold ``res_ready`` low with the result waiting comes off the window. A
result that is still waiting when the chip at ``res_base`` is overwritten
carries ``res_error`` (see result expiry). The mark follows the chip at
``res_base`` only. A path whose offset lies before the path-0 offset loses its
first chips up to 256 chips earlier, and the mark does not show that.

One subframe read is 3,840 words. At one word a cycle it takes 3,840 cycles
(192 chips), and about 3,940 cycles (197 chips) when every write collides. The
port therefore serves about 13 subframe reads a slot and 39 a subframe, against
12 users (24 at ``LANES`` = 6) that need one read each per subframe.

Equal deadlines are served by user number, so the three lanes take the four
paths of one user after another. For users on one frame offset, the first result
comes about 245 chips (the first job's dispatch, two lane rounds of 117 chips
and the decoding) after the latest slot-2 ready event, and the later ones come
one or two rounds apart, about 155 chips on average. Each whole read takes about
197 chips, so reads made one after another fall behind by about 40 chips per
user. The k-th such read (k from 0) starts about 245 + 197 k chips after the
latest slot-2 ready event and must start before 2,240, which holds for eleven
users (k up to 10). When all twelve users share one frame offset, you must share
the port among them: interleave their reads so that each begins before its
subframe's first word is overwritten and each takes at least one word every 40
cycles. Up to 39 reads interleaved this way stay ahead of the writer.


Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchroniser in its own domain. Other domains see it through their own two-stage
synchronisers. Every reset must be held low for at least 100 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset alone
     - While asserted
     - After it ends, and the first access
   * - ``core_rst_n``
     - ``dmd_rd_ready`` and ``res_valid`` are 0. Reads in flight and queued
       results are lost. Chips are dropped. Contexts, registers, jobs and
       stores are cleared. The bridge answers core registers with ERROR
       from the time it sees the reset, which is up to three ``hclk`` cycles
       after the fall. A write posted in those cycles is lost.
     - ``dmd_rd_ready`` rises within four ``clk_core`` edges after the rise.
       A request in the first cycle with ready high is accepted and returns
       at N+5, with undefined data (zero above word 5,119). AHB accesses
       taken within four ``hclk`` cycles after the rise may get ERROR, and
       later ones are served and read reset values. The writer waits for the
       next frame pulse and starts at buffer index 0. No result comes until
       you configure, commit and enable.
   * - ``cpri_rst_n``
     - Chips are dropped, and chips in the FIFO are lost. Jobs already queued
       are still served, and the demodulator port and the registers work as
       usual.
     - Chips presented at the first three ``clk_cpri`` edges after the rise
       may be dropped, and later ones are taken. The writer re-synchronises
       on the next frame pulse: every queued job is discarded, each user with
       an open subframe gets one error result for it, LOST_SUBFRAMES counts
       one per such user, and every user restarts at a new start subframe K as
       after a commit. A subframe is open from the acceptance of its first
       slot-0 ready chip until its last job is done or dropped, so one whose
       jobs are all queued also gets an error result.
   * - ``hresetn``
     - HREADYOUT and HRESP are defined from the third rising ``hclk`` edge
       after the fall, and from then on HREADYOUT is 1 and HRESP is OKAY.
       ``hclk`` must therefore run while ``hresetn`` is low. A read in
       progress is lost, and a posted write not yet executed is discarded. A core answer to a lost
       read is dropped, so it never answers a later read. Core contexts and
       registers are kept.
     - The bridge leaves its own reset at the second rising ``hclk`` edge
       after the rise, or at the third when the rise falls too close before
       an edge for the synchroniser. A NONSEQ or SEQ transfer whose address
       phase is taken at or before that edge gets the two-cycle ERROR
       response and has no effect, so you must retry an access that you
       start in the first cycle after the rise. The bridge's view of the core
       reset starts again with the bridge, so an access to any register but
       ID taken at the next two edges also gets ERROR. ID is served from the
       first edge after the bridge leaves its reset, and every register from
       the third.

A reset of one domain leaves the crossings safe: each FIFO side that sees the
far reset blocks its pushes or pops and clears its own pointer, and no flop is
reset asynchronously from another domain. A job that is running on a lane when
the writer re-synchronises completes, and its values are discarded, because its
subframe has been closed.
