=========
Interface
=========

The block ``tcd`` is seen through three AXI4-Stream ports on ``clk``, a
register ring on ``ring_clk`` and the scan ports. Features and templates
stream in, detections stream out, and the ring sets the frame height, the
template count, the enable and the bias, shift and threshold of each
template. Everything here is stated for the parameter ``ROWS`` = R, which
accepts 2 to 9 and is 9 in this block. A template set holds T templates, 1 <= T <= 16R,
in G = ceil(T/R) groups.


Ports
=====

The ports appear in the module header in the order of this table. The stream
ports are synchronous to ``clk`` and the ``ring_`` ports to ``ring_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.5 GHz
   * - ``rst_n``
     - in
     - 1
     -
     - Core reset, asynchronous assertion, active low
   * - ``feat_tvalid``
     - in
     - 1
     - ``clk``
     - Feature beat valid
   * - ``feat_tlast``
     - in
     - 1
     - ``clk``
     - Last cell of a row
   * - ``feat_tready``
     - out
     - 1
     - ``clk``
     - Feature beat taken
   * - ``feat_tdata``
     - in
     - 128
     - ``clk``
     - One feature cell, 16 channels
   * - ``feat_tuser``
     - in
     - 2
     - ``clk``
     - Frame start and scale
   * - ``tmpl_tvalid``
     - in
     - 1
     - ``clk``
     - Template beat valid
   * - ``tmpl_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a group
   * - ``tmpl_tready``
     - out
     - 1
     - ``clk``
     - Template beat taken
   * - ``tmpl_tdata``
     - in
     - 64
     - ``clk``
     - Eight template elements
   * - ``tmpl_tuser``
     - in
     - 1
     - ``clk``
     - First beat of a template set
   * - ``det_tvalid``
     - out
     - 1
     - ``clk``
     - Detection beat valid
   * - ``det_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of an output row
   * - ``det_tready``
     - in
     - 1
     - ``clk``
     - Detection beat taken
   * - ``det_tdata``
     - out
     - 64
     - ``clk``
     - One detection word
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 200 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     -
     - Ring reset, asynchronous assertion, active low
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - Ring word valid from the previous node
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - Ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - Ring word valid to the next node, from a flip-flop
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - Ring word to the next node, from flip-flops
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs, tied to 0 in the RTL

Stream transfers follow the AXI4-Stream handshake. No port accepts a
transfer while the logic behind it is in reset.


Feature stream
==============

A beat carries one 8 x 8 pixel cell. Cells come in raster order, a row of W
cells at a time, and a frame is Hs rows. A full-scale frame is 240 cells wide
and HEIGHT rows high, and a half-scale frame is 120 cells wide and
floor(HEIGHT/2) rows high, with HEIGHT taken from the configuration that the
frame runs with (see Configuration below).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``feat_tdata[8c+7:8c]``
     - Channel c of the cell, c = 0 .. 15, unsigned
   * - ``feat_tuser[0]``
     - First cell of a frame
   * - ``feat_tuser[1]``
     - Scale of the frame, 0 full and 1 half. Read only on a beat with
       ``feat_tuser[0]`` = 1.
   * - ``feat_tlast``
     - Last cell of a row (cell W-1)

A frame that runs with enable 0 is accepted and discarded, and no rows are
kept and no detections come out. In every frame ``feat_tready`` falls while
the line buffer has no free row, which in a frame with enable 0 happens only
at its first cell. While seven rows of earlier frames are held, it also falls
for two cycles after the last cell of each row of a frame with enable 0.


Template stream
===============

A template is 72 beats. Byte k of beat w holds element 8w + k, signed, and
element e of a template is

    e = (dy x 6 + dx) x 16 + c,  with dy, dx = 0 .. 5 and c = 0 .. 15.

Group g holds templates gR to min(gR + R, T) - 1 in order, so every group is
72R beats long except possibly the last. A set is groups 0 to G-1.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``tmpl_tdata[8k+7:8k]``
     - Element 8w + k of the template, for beat w = 0 .. 71 of it, signed
   * - ``tmpl_tlast``
     - Last beat of each group
   * - ``tmpl_tuser[0]``
     - First beat of a set, which is the first beat of group 0

One set is streamed for each output row that the block computes, in
output-row order. An output row is pending once its six feature rows are in
the line buffer, and it stays pending until its last group has been taken.
``tmpl_tready`` is high only while a pending row still needs a group and a
template bank is free. A frame with enable 0 has no pending rows, so its
templates wait with ``tmpl_tready`` low, while rows of earlier frames still
take their groups. For example, with R = 8 and T = 20, a set is three
groups of 576, 576 and 288 beats, and the set mark is on beat 0.


Detection stream
================

A detection is one 64-bit word a beat.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 15:0
     - Score, signed
   * - 23:16
     - Template ID, 0 .. T-1
   * - 31:24
     - x, the cell column of the template's left edge, 0 .. W-6
   * - 39:32
     - y, the output row, which is the cell row of the template's top edge,
       0 .. Hs-6
   * - 40
     - Scale, 0 full and 1 half
   * - 41
     - Empty-row flag, 1 only in the single word of a row with no detection
   * - 63:42
     - Zero

The detections of an output row leave in the order in which suppression kept
them, and the last one carries ``det_tlast``. A row with no detection sends
one empty-row word, with bit 41 set, y and scale valid, score, ID and x zero,
and ``det_tlast`` set. Every output row that the block starts therefore ends
with exactly one beat with ``det_tlast``. Rows leave in the order in which
they were computed.


Computation
===========

Scores
------

For output row y of a frame of width W and height Hs, every position x in
0 .. W-6 and every template t in 0 .. T-1 gets a score::

    sum   = SUM over dy, dx in 0..5 and c in 0..15 of
            feat[y+dy][x+dx][c] * tmpl[t][(dy*6 + dx)*16 + c]
    v     = sum + bias[t]                         27-bit signed
    if shift[t] > 0:
        v = (v + 2^(shift[t]-1)) >>> shift[t]     arithmetic shift
    score = min(max(v, -32768), 32767)

Features are unsigned 8-bit, weights signed 8-bit, the sum is exact in 26
bits, the bias is 26-bit signed and the adds are 27 bits wide, so nothing
wraps. The shift rounds to nearest with ties toward plus infinity. For
example, a value of 5 with shift 1 gives 3, and -5 with shift 1 gives -2. A
score is a candidate when score >= threshold[t], with a signed 16-bit
threshold. Output rows exist for y = 0 .. Hs-6.

Candidate order and the cap
---------------------------

Candidates of a row are produced in pass order, and within a pass lane by
lane from the east::

    for g in 0 .. G-1
      for b in 0 .. B-1                 B = 30 full, 15 half
        for k in 7 down to 0            x = 8b + k
          for r in 0 .. R-1             t = gR + r
            candidate if x <= W-6, t < T and score >= threshold[t]

With R = 8, for example, pass b = 3 of group 1 yields x = 31 with templates 8
to 15, then x = 30 with templates 8 to 15, and so on down to x = 24. The
first 256 candidates of a row in this order are kept. Each later one is
dropped and counted in CAND_DROPS.

Sort
----

The candidates within the cap are sorted by score, higher first, then by
template ID, lower first, then by x, lower first. The first 32 in this order go on to
suppression and the others are discarded without being counted.

Suppression
-----------

The kept list has 16 entries. It is cleared when a row with y = 0 is taken,
before that row is processed, so it spans the rows of one frame. The 32
candidates are taken in sorted order. A candidate is dropped when it overlaps
a valid entry of the list. Otherwise it is emitted and written into the list.
After a clear, entries are written in order 0, 1, ... 15, and once all are
valid each write goes over the oldest entry, in the same ring order.
In release 1.2 a row also stops emitting at its row limit (section Row
limit).

Two boxes overlap when 3 x intersection > area1 + area2, for the 6 x 6 cell
boxes at their (x, y). For boxes of one scale this holds exactly when
``|dx| <= 1`` and ``|dy| <= 1``. For example, a kept box at (10, 5) drops a candidate
at (11, 6), with an intersection of 25 cells, but not one at (12, 5), whose
intersection is exactly 24 cells.


Register ring
=============

The ring is a chain of nodes on ``ring_clk``, one for each instance, closed
through the ring master. A packet is two words on consecutive cycles with
``valid`` high, a header and then a data word.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Header bits
     - Field
   * - 31
     - Response, 0 for a request and 1 for a response
   * - 30
     - Write
   * - 29:26
     - Hop count
   * - 25:24
     - Status, 0 in a request
   * - 23:16
     - Zero
   * - 15:0
     - Register address, a word address

The data word of a write request holds the value. That of a read request
carries no information and is sent as 0.

Forwarding and addressing
-------------------------

Every node forwards after one register. A request with a hop count other
than 0 is passed on with the hop count less one, and a response is passed on
unchanged. A request that arrives with hop count 0 is for this node and is
not passed on. The address of an instance is thus its distance from the
master, counted in nodes, and the instances need no strap.

Responses
---------

The addressed node performs the register access in the core and then sends a
response packet. Its header is {1, write, hop 0, status, address}, and its
data word is the read data, or 0 for a write.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Status
     - Meaning
   * - 0
     - Done
   * - 1
     - Core in reset, no access made
   * - 2
     - Refused, nothing changed. A parameter-table write while busy, a
       ROW_LIMIT write while busy (release 1.2), or a value out of range.
   * - 3
     - No such register

The data word of a response with a status other than 0 carries no
information. At the rated clocks a normal access is answered with the
response header on ``ring_out_*`` in the seventh or eighth ``ring_clk`` cycle
after the one in which the request header was on ``ring_in_*``. While the
core is in reset, as seen through the synchronizer into ``ring_clk``, the
node leaves the core alone and answers with status 1, the response header on
``ring_out_*`` within the sixth ``ring_clk`` cycle after the one in which the
data word of the request was on ``ring_in_*``.

Only one request may be in flight on the ring. The master sends the next
request only after the response to the previous one has come back. A packet
that reaches a node while it is busy with its own access is discarded. After
``ring_rst_n`` rises, the master sends nothing for 8 ``ring_clk`` cycles.

For example, a write of 68 to HEIGHT in the second instance from the master
is the header 0x4400_0002 (write, hop 1, address 0x002) followed by
0x0000_0044. The response is 0xC000_0002 followed by 0. A read of ID in the
first instance is 0x0000_0000 followed by 0, and its response is
0x8000_0000 followed by 0x5443_4409, since R = 9.


Registers
=========

The registers are 32 bits wide, live in the core domain and are addressed by
word. Bits outside a field read as 0 and are ignored on a write.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5443_4400 + R
     - Identity, with R in the low byte, 0x5443_4409 at R = 9
   * - 0x001
     - CONTROL
     - RW, shadow
     - 0
     - [0] enable
   * - 0x002
     - HEIGHT
     - RW, shadow
     - 136
     - [7:0] full-scale frame height in cells, legal 12 .. 255
   * - 0x003
     - COUNT
     - RW, shadow
     - 16R
     - [7:0] template count T, legal 1 .. 16R
   * - 0x004
     - COMMIT
     - W, R
     - 0
     - Write [0] = 1 to arm. Read [0] = armed.
   * - 0x005
     - STATUS
     - RO
     - 0
     - [0] busy, [1] active enable
   * - 0x006
     - ACTIVE
     - RO
     - see text
     - [7:0] active HEIGHT, [15:8] active COUNT, [16] active enable
   * - 0x007
     - ROW_LIMIT
     - RW, release 1.2 only
     - 32
     - [5:0] detections a row at most, legal 1 .. 32 (see Row limit)
   * - 0x008
     - FEAT_ERRORS
     - RO, write clears
     - 0
     - [15:0] feature framing errors, saturating
   * - 0x009
     - TMPL_ERRORS
     - RO, write clears
     - 0
     - [15:0] template stream errors, saturating
   * - 0x00A
     - CAND_DROPS
     - RO, write clears
     - 0
     - [15:0] candidates dropped past 256 in a row, saturating
   * - 0x400 + 2t
     - BIAS[t]
     - RW
     - 0
     - [25:0] signed bias of template t, t < 16R
   * - 0x401 + 2t
     - SCORE[t]
     - RW
     - 0
     - [19:16] shift 0 .. 15, [15:0] signed threshold

A write of HEIGHT or COUNT outside its legal range is refused with status 2
and changes nothing. A read of CONTROL, HEIGHT or COUNT returns the shadow
value, and ACTIVE shows the set in use. After reset ACTIVE reads
16R x 256 + 136, which is 0x0000_9088 at R = 9. A write of any value clears
a counter. A write to COMMIT with bit 0 clear, and a write to ID, STATUS or
ACTIVE, changes nothing and gets status 0. Every other address gets status
3, including the parameter table beyond t = 16R - 1 and, in releases 1.0 and
1.1, address 0x007.

The block is busy (STATUS[0]) while any frame row is in the line buffer, any
pass or row is on its way from the sequencer to the detection port, or a
frame is open at the feature input. It is also busy for one cycle within
four cycles after each beat that the feature input takes, even a beat that
it discards. A write to BIAS or SCORE while busy is refused with status 2.
Reads of the parameter table are always served.

Row limit
---------

Release 1.2 (levels ``tcd_eco1`` and ``tcd_1g6_eco1``) adds ROW_LIMIT at
0x007, which caps the detections of each output row. Releases 1.0 and 1.1
have no such register, so software can tell the releases apart by a read of
0x007, which gets status 3 there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Item
     - Value
   * - Register
     - ROW_LIMIT at 0x007 (releases 1.0 and 1.1 answer status 3 there)
   * - Field, reset
     - [5:0], 32. ``rst_n`` sets it, ``ring_rst_n`` leaves it.
   * - Legal values
     - 1 to 32. A write outside them, or while STATUS[0] (busy), is refused
       with status 2 and changes nothing. Reads are always served.
   * - Effect
     - Each output row emits at most ROW_LIMIT detections. Later candidates
       of the row are popped and dropped in sorted order, and never written
       into the kept list.
   * - Stream rules
     - Every row still ends with exactly one ``det_tlast`` beat, and a row
       with no detection still sends its empty-row word.
   * - Reset value
     - At 32 the block behaves as release 1.0, beat for beat, because at
       most 32 candidates reach suppression.

Each output row emits at most ROW_LIMIT detections. Once a row has emitted
that many, its later candidates are still taken in sorted order, but they
are dropped without being emitted or written into the kept list, so a
dropped box suppresses nothing in that row or the next. The row still ends
with exactly one beat with ``det_tlast``, and a row with no detection still
sends its empty-row word. At most 32 candidates reach suppression, so at the
reset value the detection stream is that of release 1.0, beat for beat.

For example, with ROW_LIMIT = 2 and the sorted candidates A at (10, 5), B at
(11, 5), C at (20, 5) and D at (30, 5), A is emitted, B is dropped because it
overlaps A, and C is emitted and reaches the limit. D is dropped by the
limit and never enters the list, so a candidate at (30, 6) in row 6 is not
suppressed by it.

The legal range is checked on the field, and bits outside it are ignored as
for every register, so a write of 0x41 sets 1. A write of a field outside
the legal range, or any write while the block is busy (STATUS[0]), is
refused with status 2 and changes nothing. Reads are always served with
status 0. ROW_LIMIT is not a shadow register. Because writes are refused
while busy, its value never changes under a running row, and a write in the
cycle in which busy rises is either refused or done and used by the new
frame, as for the parameter table. ``rst_n`` sets it to 32, and
``ring_rst_n`` leaves it unchanged.


Configuration
=============

CONTROL, HEIGHT and COUNT are shadow registers. Writing them changes nothing
in use. A write to COMMIT arms the shadow set, and the armed set is copied
into the active set, all three together, at the first cell of a full-scale
frame (``feat_tuser[0]`` = 1 and ``feat_tuser[1]`` = 0). The copy disarms
COMMIT. A half-scale frame never copies and runs with the active set, so the
two scales of one picture always share one set. After reset the active set
equals the reset values, with enable 0.

The copied set travels with its frame's rows. The sequencer and the template
input switch to it only when they start that frame's output row 0, and rows
of earlier frames finish with their own set. For example, if T goes from 128
to 64 at R = 8 while the last row of the previous frame is still being
computed in group 10, that row finishes all 16 groups, the template input
takes the rest of that row's set with 16 groups, and the new frame's row 0
takes a set of 8 groups.

The parameter table is not shadowed. It is written while the block is not
busy, and a write while busy is refused. A frame that runs with enable 0 is
still open at the feature input, so while the stream runs the writes must
fall between frames.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles and 4 ``ring_clk`` cycles
     - Clears the datapath and both input streams, drops every row and
       detection in flight, and clears the registers, the counters, the
       shadow and active sets, COMMIT and the parameter table, which then
       reads 0. ``feat_tready``, ``tmpl_tready`` and ``det_tvalid`` are 0
       until the reset has ended. The ring node keeps forwarding and answers
       requests for this instance with status 1.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles and 8 ``clk`` cycles
     - Clears the ring node and the ring side of the core handshake, with
       any packet in the node. ``ring_out_valid`` is 0 and ``ring_in_*`` is
       ignored. The configuration is unchanged. A core access in flight is
       made completely or not at all, and its response is lost. The master
       stays quiet for 8 ``ring_clk`` cycles after the release.

Both resets may be asserted together, each for at least its own minimum, and
released in either order. Each clears what it clears alone.

After ``rst_n`` rises the streams may start in the first ``clk`` cycle, and
the ready signals rise when the block can take a beat. The first feature
beat must carry ``feat_tuser[0]`` = 1, or it counts as an error (see Stream
errors). A ring request whose header is on ``ring_in_*`` in the first four
``ring_clk`` cycles after ``rst_n`` rises may still get status 1, and a
later one is served.


Stream errors
=============

A stream that breaks the rules above leaves the block in a defined state
and is counted. A beat counts at most one error, and counters saturate at
0xFFFF.

Feature stream
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``feat_tuser[0]`` = 1 on a beat that is not the first cell of a row
     - One error. The row in progress is dropped and the frame in progress
       ends there. The beat is taken as the first cell of a new frame.
   * - ``feat_tuser[0]`` = 1 on the first cell of a row while a frame is
       still incomplete
     - One error. The frame in progress ends there, and the beat is taken as
       the first cell of a new frame.
   * - ``feat_tlast`` = 1 before cell W-1, or ``feat_tlast`` = 0 on cell W-1
     - One error. The row in progress and this beat are dropped, the frame
       ends there, and later beats are discarded up to the next beat with
       ``feat_tuser[0]`` = 1. The discarded beats are not counted again.
   * - A beat with ``feat_tuser[0]`` = 0 while no frame is open, after the
       last row of a frame or after reset
     - One error for the whole run. Beats are discarded up to the next beat
       with ``feat_tuser[0]`` = 1.

When a beat breaks more than one rule, its start mark is handled first, and
the row rules then apply to the new frame. The rules are the same in a frame
that runs with enable 0.

A frame that ends early is truncated. Output rows whose six feature rows were
complete are computed and closed at the detection port as usual, and later
rows are not computed. Only complete rows ever reach the sequencer. Feature
rows that no computed output row needs are freed, so a truncated frame leaves
nothing in the line buffer.

Template stream
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``tmpl_tlast`` = 1 before the last beat of a group, or
       ``tmpl_tlast`` = 0 on it
     - One error. The beat is dropped, and later beats are discarded up to
       the next beat with ``tmpl_tuser[0]`` = 1.
   * - ``tmpl_tuser[0]`` = 1 on a beat that is not the first beat of group 0
     - One error. The beat is taken as the first beat of a new set.
   * - ``tmpl_tuser[0]`` = 1 together with ``tmpl_tlast`` = 1
     - One error. The beat is dropped, and later beats are discarded up to
       the next beat with ``tmpl_tuser[0]`` = 1.
   * - The first beat of group 0 without ``tmpl_tuser[0]``
     - One error. Beats are discarded up to the next beat with
       ``tmpl_tuser[0]`` = 1.

When a beat breaks more than one rule, its set mark is handled first, as in
the feature stream. A beat counts at most one error here too. In every case
the output row that was waiting for the failed group ends at that group. Its
earlier groups are computed and scored, its detections leave as usual and the
row is closed with ``det_tlast``. A row whose group 0 failed sends its
empty-row word. The next output row takes the newly marked set. For example,
with T = 128 and R = 8, a missing ``tmpl_tlast`` in group 5 of row 40 gives
row 40 the detections of templates 0 to 39 only, and row 41 starts with the
next set mark.


Requests that meet
==================

These are the cases where two requests meet on one register, counter or
resource, with their outcome or a statement that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A COMMIT write and the first cell of a full-scale frame in the same
       cycle
     - The frame takes the set that was armed before the write, or the
       active set if none was armed. COMMIT is armed afterwards, for the
       next full-scale frame.
   * - A write of CONTROL, HEIGHT or COUNT in the same cycle as a frame start
       that copies
     - The copy takes the value before the write. The new value stays in the
       shadow register and needs another COMMIT.
   * - A write of CONTROL, HEIGHT or COUNT while COMMIT is armed
     - The write joins the armed set and is copied with it.
   * - A COMMIT write while COMMIT is armed
     - COMMIT stays armed, and one copy is made.
   * - A half-scale frame starts while COMMIT is armed
     - No copy. COMMIT stays armed for the next full-scale frame.
   * - A full-scale frame starts while rows of the previous frame are still
       being computed
     - The copy is made at once. The new frame's rows wait in the line
       buffer, and the older rows finish with their own set.
   * - A parameter-table write while busy
     - Refused with status 2, nothing changes.
   * - A parameter-table write in the cycle in which busy rises
     - The order is free. The write is either refused with status 2, or
       done with status 0 and used by the new frame.
   * - A ring request while the core is in reset
     - Status 1 within 6 ``ring_clk`` cycles after the data word, no core
       access.
   * - ``rst_n`` asserted while a ring access is waiting for the core
     - The order is free. If the core answered first, the response has its
       status. Otherwise the node answers status 1. Either way the core
       registers hold their reset values afterwards.
   * - ``ring_rst_n`` asserted during a core access
     - The access is made completely or not at all, and its response is
       lost. The master repeats or reads back after the quiet time.
   * - A packet arrives at a node that is busy with its own access
     - The packet is discarded without a response. This happens only when
       the master breaks the one-request rule.
   * - A counter event and a write that clears the counter in the same cycle
     - The clear wins, and the event of that cycle is not counted.
   * - A counter event at 0xFFFF
     - The counter stays at 0xFFFF.
   * - A read of STATUS or ACTIVE in the cycle in which it changes
     - The order is free. The read returns the value before or after.
   * - A row ends while the sorter is still reading the other candidate bank
     - The bank swap waits, and the scorer, array and sequencer stall. No
       candidate is lost.
   * - ``det_tready`` held low
     - Detections wait, and once the output FIFO and the candidate banks are
       full the stall reaches ``feat_tready`` and ``tmpl_tready``. No data
       is lost.
