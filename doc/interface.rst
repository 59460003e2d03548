.. ============================================================================
.. interface.rst   Ports, formats, registers and ordering rules
.. ============================================================================

=====================
Batting-EPM interface
=====================

Batting-EPM receives four symbols a cycle from each lane's DSP, decodes every
accepted window again with a reference detector, and counts the differences
between the reference and the live decisions in twelve tables. Firmware reads
and clears the tables over the register ring. This document gives every
behaviour that can be seen at the ports and registers, to the level needed to
verify the block from it. It describes release 1.2, and section 10 lists
where release 1.1 differs.

1. Top-level ports
==================

The ports of ``batting_epm`` are listed below by interface. ``N`` is the lane
number, 0 to 3.

========================= ===== ====== ========= ==========================================
Port                      Dir   Width  Clock     Function
========================= ===== ====== ========= ==========================================
``laneN_clk``             in    1      LCLK0-3   forwarded lane clock, 903.3 ps
``laneN_rst_n``           in    1      async     lane domain reset, active low
``laneN_data``            in    40     LCLK0-3   one beat a cycle (section 3)
``laneN_scan_in``         in    4      shift     lane-clock scan chains
``laneN_scan_out``        out   4      shift     lane-clock scan chains
``core_clk``              in    1      CCLK      core clock, 1.0 ns
``core_rst_n``            in    1      async     core domain reset, active low
``snapshot``              in    1      CCLK      one-cycle pulse, copies the summary counters
``alarm``                 out   1      CCLK      threshold alarm (section 8)
``ring_clk``              in    1      RCLK      register ring clock, 10 ns
``ring_rst_n``            in    1      async     ring domain reset, active low
``ring_in_data``          in    8      RCLK      ring byte from the west neighbour
``ring_in_frame``         in    1      RCLK      first byte of a packet
``ring_out_data``         out   8      RCLK      ring byte to the east neighbour
``ring_out_frame``        out   1      RCLK      first byte of a packet
``scan_en``               in    1      static    1 in scan shift, 0 in functional mode
``scan_in``               in    8      shift     core and ring clock scan chains
``scan_out``              out   8      shift     core and ring clock scan chains
========================= ===== ====== ========= ==========================================

Scan outputs are driven low in the RTL. The flow stitches the chains and
connects them to the scan ports. Chains 0 to 3 of ``scan_in`` begin in the
RTL itself: ``scan_in[n]`` drives lane n's ``core_scan_in``, so each lane's
CCLK chain heads top chain n. In functional mode ``scan_en`` must be 0.

2. Lane partition ports
=======================

The lane partition ``epm_lane`` is hardened once and placed four times. Its
south side faces the DSP and its north side faces the top. Every ``evt_``,
``cfg_`` and ``stat_`` signal is registered on ``core_clk`` at both ends.

========================= ===== ====== ====== ==========================================
Port                      Dir   Width  Side   Function
========================= ===== ====== ====== ==========================================
``lane_clk``              in    1      south  lane clock (SDC clock LCLK)
``lane_rst_n``            in    1      south  lane domain reset, active low
``lane_data``             in    40     south  beat (section 3)
``lane_scan_in``          in    4      south  lane-clock scan chains
``lane_scan_out``         out   4      south  lane-clock scan chains
``core_clk``              in    1      north  core clock (SDC clock CCLK)
``core_rst_n``            in    1      north  core domain reset, active low
``scan_en``               in    1      north  scan shift enable
``evt_valid``             out   1      north  event record valid, one cycle a record
``evt_data``              out   26     north  event record (section 5)
``evt_credit``            in    1      north  one credit returned, one cycle a credit
``cfg_valid``             in    1      north  configuration write strobe
``cfg_addr``              in    3      north  configuration word address
``cfg_data``              in    32     north  configuration word
``stat_req``              in    1      north  status read request, one-cycle pulse
``stat_addr``             in    4      north  status word address, valid with ``stat_req``
``stat_valid``            out   1      north  status read completed, one-cycle pulse
``stat_abort``            out   1      north  completion is an abort, valid with ``stat_valid``
``stat_data``             out   32     north  status word, valid with ``stat_valid``
``core_scan_in``          in    1      north  core-clock scan chain
``core_scan_out``         out   1      north  core-clock scan chain
========================= ===== ====== ====== ==========================================

2.1 Event port
--------------

The lane pushes records with credits. The lane starts every core reset with
no credit. The top returns exactly four credits on four consecutive
``evt_credit`` pulses that begin 8 cycles after its own core logic has left
reset, and afterwards one
credit for each record that it takes from its receive queue. The lane sends a
record only while it holds a credit and spends one for each ``evt_valid``
pulse. The receive queue in the top holds four records, so it never
overflows. Records are taken at up to one per two core cycles. A lane reset alone
flushes the event FIFO but leaves the event port and its credits as they are,
since the top's receive queue is not reset with it.

2.2 Configuration port
----------------------

A ``cfg_valid`` pulse writes ``cfg_data`` to the lane's core-clock shadow word
``cfg_addr``. The words are listed below.

========= ================================================================
Address   Content
========= ================================================================
0 to 3    levels, four to a word (section 4.2)
4         control: bit 0 lane enable, bits 6:4 burst gap G
5         apply: copy the shadow words to the lane's active set and send
          the active set to the lane clock domain (data ignored)
6 and 7   no effect
========= ================================================================

The active set is sent to the lane clock domain as one transfer, so the lane
clock side never holds a mix of two sets.

2.3 Status port
---------------

A ``stat_req`` pulse reads status word ``stat_addr``. The top sends a new
request only after the previous one has completed. The lane completes every
request with one ``stat_valid`` pulse, within 64 core cycles counted from the
cycle in which ``stat_req`` is high to the cycle in which ``stat_valid`` is
high, an abort included. If the lane clock domain is in reset when the
request arrives, enters reset before answering it, or has not answered in
that time (a stopped lane clock), the completion has ``stat_abort`` set and
``stat_data`` is 0. An answer that comes after its request was aborted is
discarded.

========= ================================================================
Address   Content (lane counters wrap at 2\ :sup:`32`)
========= ================================================================
0         windows accepted (handed to a detector)
1         windows dropped for a parity error
2         windows dropped for a missing beat
3         windows dropped for an early start
4         windows dropped for want of a free detector
5         windows dropped while the lane is unconfigured or disabled
6         symbols checked (32 for each compared window)
7         decision errors (reference and live decisions differ)
8         event records lost (full FIFO or per-window limit)
9         bit 0 sticky lane reset, bit 1 lane configured, bit 2 lane enabled
          (the lane clock side's copy, 1 from a lane reset until the set
          arrives)
10 to 15  0
========= ================================================================

The sticky lane-reset bit is kept on the core-clock side. It is set whenever
the lane clock domain is reset, and after a core reset, and is cleared by a
completed read of status word 9, which returns it set. The
lane-configured bit is the lane clock side's copy of the active-set valid flag.
The counters at addresses 0 to 8 live in the lane clock domain and are reset
with it. Records lost to a lane or core reset may or may not be counted.

3. Lane beat format
===================

Each lane cycle the DSP drives one beat of 40 bits on ``laneN_data``. The bit
assignment is as follows. It is also the lane pin order: pins are placed in
ascending bit order along the lane's south edge, from west to east.

========= ============ ===================================================
Bits      Field        Meaning
========= ============ ===================================================
6:0       sample 0     equalized sample of symbol 4b, two's complement
8:7       decision 0   live decision of symbol 4b, level index 0 to 3
15:9      sample 1     symbol 4b + 1
17:16     decision 1   symbol 4b + 1
24:18     sample 2     symbol 4b + 2
26:25     decision 2   symbol 4b + 2
33:27     sample 3     symbol 4b + 3
35:34     decision 3   symbol 4b + 3
36        valid        the beat carries symbols
37        start        the beat is beat 0 of a window
38        parity 0     even parity over bits 17:0
39        parity 1     even parity over bits 37:18
========= ============ ===================================================

Even parity means that the field together with its parity bit holds an even
number of ones. Decision index 0 to 3 stands for the PAM4 levels -3, -1, +1
and +3. A window is 12 beats, ``b`` = 0 to 11, carrying symbols 0 to 47 in
order.

3.1 Window framing
------------------

A window starts with a beat that has both ``valid`` and ``start`` set, and
takes the next 11 cycles. Parity is checked on every beat with ``valid`` set.
The window is dropped, and counted once, for the first of these faults:

=================== ========================================================
Counter             Fault
=================== ========================================================
parity              a beat of the window has a parity error
missing beat        one of beats 1 to 11 has ``valid`` clear
early start         one of beats 1 to 11 has ``start`` set
=================== ========================================================

Where one beat has more than one fault, the first in the table counts.
A beat with ``valid`` and ``start`` set always begins a new window and belongs
to it. If a window is in progress, that window is dropped as an early start,
and the new window is judged from its own beat 0. A beat with ``valid`` set and
``start`` clear outside a window is ignored.

Every window start is counted in exactly one counter. Beat 0 is judged first,
in this order: a parity error on beat 0 counts as parity; a lane that is not
configured or not enabled counts the window as unconfigured; a window that
finds no free detector counts as no free detector. A window dropped for a parity error ends at that beat. A window dropped as
unconfigured or for want of a detector takes no detector. It still runs for
12 beats unless a missing beat or a new start ends it first, and nothing more
is counted for it.
Otherwise a detector is taken at beat 0. A later parity error, missing beat or
early start drops the window, counts it, and frees its detector in the same
cycle without a compare. A window that starts in that cycle can take the
freed detector. A window that completes beat 11 without a fault is
counted as accepted and is compared.

The lane has DETECTORS reference detectors (4 in this design). A window
is given to the lowest-numbered free detector. A detector is busy for 48
cycles and counts as free again in the cycle of its 48th read, so windows sent
back to back (a start every 12 cycles) are all accepted. Because kept windows
start at least 12 cycles apart, at most three detectors are busy when a window
starts, so with four or more detectors no window is ever dropped for want of a
detector. The counter and its logic serve a lane built with three.

4. Reference detector
=====================

4.1 Trellis
-----------

The detector decodes the 48 samples ``y[0..47]`` of a window with a
4-state trellis whose state is the previous symbol's level index. Step ``j``
processes sample ``y[j]``. For each previous state ``p`` and current level
``c`` the branch metric is

.. code-block:: text

   BM[p][c] = | y[j] - L[p][c] |        (0 to 127)

with ``y`` and ``L`` as 7-bit two's-complement numbers. Path metrics ``PM[s]``
are 9-bit numbers modulo 512. All four are 0 before step 0. At each step

.. code-block:: text

   PM'[c]  = PM[w] + BM[w][c]           (mod 512)
   w       = the p in 0..3 that minimizes PM[p] + BM[p][c]

Sums are compared by the sign of their 9-bit difference: ``a`` beats ``b`` when
``(a - b) mod 512`` is 256 or more (``a`` smaller). Between equal sums the lower
``p`` wins. No normalization is needed, because path metrics never spread by
more than 127 and candidate sums by no more than 254.

4.2 Levels
----------

The 16 levels ``L[p][c]`` are 7-bit two's-complement numbers. Level index
``i = 4p + c``. Configuration word ``w`` (0 to 3) carries levels ``4w`` to
``4w + 3`` in bits 6:0, 14:8, 22:16 and 30:24. Other bits are ignored. The
reset value of every copy of the levels is

.. code-block:: text

   L[p][c] = 16 * (2c - 3) + 4 * (2p - 3)

so ``L[0][0]`` = -60 and ``L[3][3]`` = 60. A detector copies the lane clock
side's active set when it takes a window and decodes the whole window with it.

4.3 Survivors and decisions
---------------------------

Each state keeps a survivor of its last 8 decisions. At step ``j`` state ``c``
takes the survivor of its winner ``w`` shifted by one, with ``c`` as the newest
entry, and the entry that falls out is the decision for symbol ``j - 8`` on that
path. The reference decision ``r[k]`` for symbol ``k`` is the entry that falls out
of the path chosen by state 0 at step ``k + 8``. Decisions ``r[0]`` to ``r[39]``
are formed by step 47. Symbols 40 to 47 serve only as look-ahead.

4.4 Compare
-----------

The middle 32 symbols, ``k`` = 8 to 39, are compared. Error mask bit
``e[i]``, ``i = k - 8``, is set when ``r[k]`` differs from the live decision of
symbol ``k``. Each compared window adds 32 to the symbols-checked counter and
the number of set mask bits to the decision-error counter.

5. Error events
===============

5.1 Bursts and spacing
----------------------

Error events are formed within one window. A burst is a run of mask bits that
starts with an error and in which consecutive errors are separated by at most
G correct symbols, with G from control bits 6:4 (reset value 2). G is taken
with the levels when the detector takes the window, so one window is handled
wholly with one G. A burst still
open at ``k`` = 39 is closed there. For each burst the lane forms one record:

=========== ======= ============================================================
Field       Bits    Value
=========== ======= ============================================================
length      5:0     last error position minus first error position plus 1, 1 to 32
spacing     11:6    first error position of this burst minus last error position
                    of the previous burst of the same window; 0 for the first
                    burst of a window
pattern     19:12   ``{r[k-3], r[k-2], r[k-1], r[k]}`` for the burst's first error
                    at ``k``, ``r[k-3]`` in bits 19:18
errors      25:20   number of errors in the burst, 1 to 32
=========== ======= ============================================================

Windows are handled in the order in which they started. At most 12 records
are written for one window. Bursts beyond the twelfth, and records that meet a
full event FIFO, are lost and counted in status word 8.

5.2 Event FIFO
--------------

Records cross from the lane clock to the core clock through a 16-entry FIFO.
They leave the lane on the event port (section 2.1) in the order written.

6. Tables
=========

Each lane has three tables in SRAM, updated by its ``table_engine`` with one
record per two core cycles. The updates per record are listed below.

=================== ========= ============================================
Table               Entries   Update for one record
=================== ========= ============================================
burst length (0)    256 x 32  entry ``length`` += 1
spacing (1)         256 x 32  entry ``spacing`` += 1
pattern (2)         256 x 64  entry ``pattern``: low word += 1, high word
                              += ``errors - 1``
=================== ========= ============================================

Histogram entries saturate at 2\ :sup:`32` - 1. A pattern entry stops as a
whole once either word has reached 2\ :sup:`32` - 1: neither word changes
afterwards. Until then the low word counts up by one and the high word adds
``errors - 1``, saturating at 2\ :sup:`32` - 1. Only entries 1 to 32 of the
burst-length table and 0 to 31 of the spacing table can be nonzero.

No reset clears a table. Table contents after power-up are unknown until the
table is cleared.

6.1 Order of requests on one table
----------------------------------

A table serves one slot of two core cycles at a time. A slot holds one record
update, one firmware read or write, or one clear step. Requests take effect in slot
order, and a read returns the entry as left by every earlier slot. When a
record and a firmware request are waiting together, they alternate, beginning
with the firmware request. A clear writes 0 to entries 0 to 255 of the chosen
table in ascending order, one entry a slot, so a record that meets a clear in
progress is counted if its entry has already been cleared and erased
otherwise.

6.2 Saturation flags
--------------------

Each table engine keeps a sticky saturation flag for each of its three
tables, twelve flags in all, which firmware reads at counter index 0x87
(section 7.3). A record sets the flag of a table when the word it writes
leaves the entry at saturation, which for a histogram entry is the value
2\ :sup:`32` - 1 and for a pattern entry either word at 2\ :sup:`32` - 1.
The flag is set in the write cycle of the record's slot. A record that meets
an entry already at saturation, or a pattern entry that has stopped, writes
the same word back and so sets the flag again. Each record updates all
three tables of its lane and can set several flags at once.

A clear clears the flags of the tables it covers in the write cycle of its
last step (entry 255), not when it starts. Until then, entries that the
clear has not reached can still be saturated, and a record that meets one
sets the flag. A clear of all three tables (table 3) clears the three flags
of its lane at that step. Table reads and writes neither set nor clear a
flag, and of the resets only the core reset changes one (section 9).
Requests to one lane leave the flags of the other lanes as they are.

The core reset sets all twelve flags, at power-up and at every later core
reset, because the table contents are then unknown to the engines. A flag
therefore reads clear only when its table has been cleared since the last
core reset and no record has left one of its entries at saturation since.
A read of index 0x87 is served by the ring bridge and takes no table slot,
so polling it never delays a record or a table request.

The outcome where a flag meets other requests is listed below, for a table
T of one lane. A record and a clear step never share a slot (section 6.1).
A request is taken in the core domain only after the previous table
operation has ended (section 7.3), so a read of index 0x87 is not taken
while a clear is running. The first read in the table is the first read of
index 0x87 that can follow the case.

============================================ =====================================================
Case                                         Flags and first read of index 0x87
============================================ =====================================================
A record saturates an entry of T             T is set in the record's write cycle. A read taken
                                             in that cycle returns T as it was before, and a read
                                             taken in any later cycle returns it set.
A table write stores 2\ :sup:`32` - 1 in a   The write itself changes no flag. The first record
histogram entry or in either word of a       that updates the entry afterwards sets T, and it can
pattern entry                                do so before the first read. An entry that no record
                                             updates (section 6) never sets T.
A table write stores a value below           T stays set, and the first read returns it set. Only
saturation in a saturated entry              a clear of T or a core reset clears it.
During a clear of T, a record saturates an   T is set in the record's write cycle and cleared at
entry that the clear has not yet reached     the clear's last step. The first read, taken after the
                                             clear has completed, returns T clear.
During a clear of T, a record meets an entry T is left as it was. The entry has counted at most
that the clear has already written           255 records since it was cleared, so it cannot reach
                                             saturation.
A record in the slot just before the last    Only entry 255 is still unwritten, and records reach
step of a clear of T                         it only in the pattern table, so only a record on
                                             pattern entry 255 can set T. The last step, in the
                                             next slot, clears T, and the first read returns T
                                             clear.
A record in the slot just after the last     Every entry of T is far below saturation, so it cannot
step of a clear of T                         set T. It can set the flags of tables that the clear
                                             did not cover.
A clear of all three tables (table 3)        The lane's three flags are cleared at the last step,
                                             and the first read returns them clear. The flags of
                                             the other lanes are unchanged.
============================================ =====================================================

After a clear, the flag of the cleared table stays clear until records
bring one of its entries back to saturation, or a table write presets an
entry to saturation and a record then updates it.

7. Ring
=======

7.1 Packets
-----------

The ring carries one byte and a frame bit each RCLK cycle. A packet is 7 bytes,
the first with ``frame`` set. Bytes with ``frame`` clear that follow no packet
are idle and pass through unchanged.

====== ========================================================================
Byte   Content
====== ========================================================================
0      hop count
1      command: bit 7 write (1) or read (0), bit 6 done, bits 5:0 zero
2      register address
3      data bits 31:24
4      data bits 23:16
5      data bits 15:8
6      data bits 7:0
====== ========================================================================

Each quad passes every byte on after exactly 4 RCLK cycles. A quad that
receives a hop count of 1 executes the packet, sets done and passes the
count on as 0. A count above 1 is passed on less one, and a count of 0 is
passed on unchanged. A read replaces bytes 3 to 6 with the register's value,
and a write stores them. An address that is not in the register map reads
0 and ignores writes, and still sets done. A packet that starts while another
is still in flight through the quad (a ``frame`` byte less than 7 cycles after
the last) ends the first at that byte. The bytes before the cut are passed on
as for a whole packet, and a cut write stores nothing.

7.2 Registers
-------------

The registers are 32 bits wide and live in the ring clock domain. Reset values
are given after the ring reset. Addresses are listed below.

========== ========== ===== ===================================================
Address    Name       Type  Content
========== ========== ===== ===================================================
0x00       ID         RO    0x4550_4D02
0x01       APPLY      WO    bit N: copy lane N's shadow set to its active set
                            and send it to the lane; bit 4: copy the alarm
                            thresholds to the active set and send them
0x02       STATUS     RO    bit 0 busy, bit 1 ready, bit 2 abort, bit 3
                            rejected, bits 11:8 configuration delivered per lane
0x03       REQUEST    WO    issues an indirect request (section 7.3)
0x04       RESULT_LO  RO    result bits 31:0
0x05       RESULT_HI  RO    result bits 63:32
0x06       ALARM_ERR  RW    shadow: interval error threshold, 0 disables
0x07       ALARM_LEN  RW    shadow: bits 5:0 burst length threshold, 0 disables
0x08       WDATA_LO   RW    table write data bits 31:0 (reset 0)
0x09       WDATA_HI   RW    table write data bits 63:32 (reset 0)
0x10+8N+W  LEVELS     RW    shadow: lane N level word W, W = 0 to 3 (section 4.2)
0x14+8N    CONTROL    RW    shadow: lane N bit 0 enable (reset 1), bits 6:4 G
                            (reset 2)
0x40+8N+W  ACT_LEVELS RO    active set: lane N level word W
0x44+8N    ACT_CTRL   RO    active set: lane N control word
0x60       ACT_ERR    RO    active alarm error threshold
0x61       ACT_LEN    RO    active alarm length threshold
========== ========== ===== ===================================================

Bits outside a register's fields are ignored and read as 0. APPLY and REQUEST
read as 0. ID reads 0x4550_4D01 in release 1.1, so firmware can tell the two
releases apart. The shadow and active sets reset to the values of section 4.2,
enable 1, G = 2 and both thresholds 0. Configuration delivered bit N is cleared
when lane N's set is sent and set when the lane's core-clock side has received
it.

The active set is sent to every lane, and the thresholds to the merge unit,
whenever the ring or core domain leaves reset, without firmware action. The
lane's core-clock side sends its active set on to the lane clock side whenever
the lane clock domain leaves reset. Until the set arrives, the lane drops its
windows and counts them as unconfigured.

Sends to the five targets (lanes 0 to 3, then the thresholds) are queued
and go one at a time. An APPLY that meets a send to its own target,
queued or after a reset, is never lost. The target stays pending, its
delivered bit stays clear, and the new set is sent after the earlier one,
in release 1.4. In releases 1.1 to 1.3 an APPLY in the ring cycle in which
its target's queued send starts is lost.

7.3 Indirect requests
---------------------

A write to REQUEST starts a request when none is open. Its fields are:

=========== ======================================================================
Bits        Field
=========== ======================================================================
1:0         operation: 0 table read, 1 table clear, 2 counter read, 3 table write
3:2         lane
5:4         table: 0 burst length, 1 spacing, 2 pattern (3 for a clear: all three)
15:8        entry (table read or write) or counter index (counter read)
=========== ======================================================================

Counter index 0 to 15 reads lane status word ``index`` of the chosen lane.
Counter indexes 16 to 0x7F and 0x88 to 0xFF complete at once with result 0
in both releases. Index 0x80 to 0x86 reads summary holding register ``index - 0x80`` (section 8)
and ignores the lane field. Index 0x87 reads the twelve saturation flags
(section 6.2), also ignores the lane field, and completes at once, in the
core cycle in which the core domain takes the request. The result holds the
flags as they stand in that cycle, so a flag set or cleared in a write cycle
shows in a read taken in any later cycle. The read does not abort while the
lane named in the request is in reset. Its result bits are listed below.

============= ==============================================================
Result bits   Content
============= ==============================================================
3L            burst-length flag of lane L (L = 0 to 3)
3L + 1        spacing flag of lane L
3L + 2        pattern flag of lane L
63:12         0
============= ==============================================================

In release 1.1, index 0x87 completes at once with result 0.

A table write stores WDATA_LO (and WDATA_HI in the pattern table's high
word) in the entry, as they stand when REQUEST is written. It takes one slot
and completes with result 0. It serves tests and repair of single entries,
for example to preset a counter close to saturation.

On a write to REQUEST, busy is set and ready, abort and the result are cleared.
A request completes by clearing busy and setting either ready, with the result
in RESULT_LO and RESULT_HI, or abort. A table read returns the entry (the
pattern table's high word in RESULT_HI, otherwise 0). A table read or write
with table 3 completes at once with result 0, and the write stores nothing. A
clear completes after its last entry is written, with result 0. A counter read
of a lane whose lane clock domain is in reset completes with abort when its
index is 0 to 15. No other counter read aborts for a lane reset. A write to
REQUEST while busy, including one in the ring cycle in which the open request
completes, is ignored and sets rejected, which is cleared by the next accepted
request.

Every request completes. An issued request completes with abort if the core
domain enters reset. A request that the core domain cannot take because it is
in reset completes with abort at its 60th RCLK cycle, unless that domain has
left reset and its crossing has been flushed by then, in which case it is
issued. Either abort comes within 64 RCLK cycles of the later of the write to
REQUEST and the fall of ``core_rst_n``. After a ring reset, a
table operation that was still running in the core domain runs to its end and
its result is discarded, so a request is answered only by its own result. A
request written in that time is accepted and shows busy, and it is issued to
the core domain once the earlier operation has ended.

8. Summary counters, snapshot and alarm
=======================================

The merge unit counts every record taken by the four table engines. The
counters wrap at 2\ :sup:`32` except the longest burst. On a ``snapshot``
pulse all seven are copied to holding registers, and then the interval
counters (5 and 6) restart from 0 in the cycle after. Pulses may follow each
other at any spacing, and each takes a snapshot.

====== ==================================================================
Index  Counter
====== ==================================================================
0 to 3 records of lane 0 to 3
4      decision errors in records, all lanes (sum of ``errors``)
5      decision errors in records since the last snapshot
6      longest burst (record ``length`` field) since the last snapshot
====== ==================================================================

``alarm`` is 1 while counter 5 is above the active error threshold (when that
is not 0) or counter 6 is at least the active length threshold (when that is
not 0). Both counters restart at a snapshot, and the alarm falls within two
cycles of the rising CCLK edge that samples the pulse. ``snapshot`` and
``alarm`` are both registered at the pins. A record taken in or before the
cycle of the ``snapshot`` pulse belongs to the interval that the snapshot
closes.

9. Resets
=========

Each domain has its own reset pin. The reset is asserted asynchronously and
reaches the logic through a ``reset_sync`` (two asynchronously cleared flops,
then two plain flops), so the logic leaves reset at the fifth rising edge of
its clock after the pin rises. Both the assertion and the release are
synchronous to that clock. A reset must be held low for at least two cycles of
its domain's clock while that clock runs. The domain's logic is then in reset
for at least three of its clock cycles. At power-up every reset pin must be low
together for at least four RCLK cycles (40 ns) with every clock running, so
that the flush logic at each crossing starts from a known state. A reset of one
domain alone has the effects listed below.

============ ===================================================================
Reset        Effect
============ ===================================================================
``laneN``    Lane N's lane clock side returns to reset: framing, detectors,
             error events, counters 0 to 8 and its copy of the active set.
             Windows in progress are lost. Records in the event FIFO are lost.
             The sticky lane-reset bit is set. A status read of lane N aborts.
             Afterwards the lane's core-clock side resends its active set.
             The saturation flags are kept.
``core``     Every core-clock side returns to reset: event FIFO read sides,
             receive queues, table engines, merge counters, holding registers
             and the alarm. Records in flight are lost. Table contents are
             kept. The twelve saturation flags are set. A clear in
             progress stops at the entry it has reached. An open request
             completes with abort. Afterwards the ring resends the active sets
             and thresholds.
``ring``     The register file, the shadow and active sets and any open request
             return to reset. The reset active sets are sent again to the lanes.
             Bytes in flight through the quad are dropped, and a packet is
             taken only if its frame byte arrives at the fifth rising RCLK
             edge after the pin rises or later. The saturation flags are
             kept.
============ ===================================================================

A core reset keeps the table contents and sets all twelve flags, so the
first read of index 0x87 after a core reset returns 0xFFF in bits 11:0,
whatever the tables hold. Firmware must clear the tables after a core reset
before it trusts a clear flag, as it must after power-up. A table that is
cleared again reads its flag clear from the clear's last step on. A clear
stopped by the reset leaves the entries it had not reached as they were,
and must be issued again.

A lane reset changes no flag, so the first read of index 0x87 after it
returns the flags as they stand. After a ring reset, the first read is
issued to the core domain only once a table operation still running there
has ended (section 7.3). A clear that was running has then cleared its
flags at its last step, and the read returns them clear.

At every crossing the two sides flush together. When either side is reset,
the other side's crossing logic is held in reset too, and neither side issues
or accepts a transfer until both sides have seen the flush and left it. This
holds for the event FIFO, the lane's configuration and status crossings, and
the ring bridge.

10. Release 1.2
===============

Release 1.2 changes logic of the top only. Its differences from release 1.1
are listed below.

======================= ======================== ===================================
Item                    Release 1.1              Release 1.2
======================= ======================== ===================================
ID register (0x00)      0x4550_4D01              0x4550_4D02
saturation flags        none                     three per lane, set by records
                                                 and by the core reset, cleared by
                                                 a clear of their table (sections
                                                 6.2 and 9)
counter index 0x87      completes at once with   completes at once with the flags
                        result 0                 (section 7.3)
======================= ======================== ===================================

The ports and pins, the lane partition, the ring packet format and the
register addresses are the same in both releases, and every other request
behaves as in release 1.1.
