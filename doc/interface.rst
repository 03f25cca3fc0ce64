Interface of mayenne-crf
========================

mayenne-crf takes zero-suppressed pixel hits of one sensor module, finds the
8-connected clusters of each event, and sends every cluster that touches a
region of interest (ROI) to its output. A cluster outside every ROI is scored
by a small fixed-point network, and is sent only when the score marks it
low-momentum. This page gives everything that can be seen at the ports and
registers, so that you can verify the block from it.

Ports
-----

Every input and output is registered next to its pin.

================== ====== ===== ========= =================================================
Port               Dir    Width Clock     Use
================== ====== ===== ========= =================================================
``clk``            in     1               core clock, 117.5 MHz (8.51 ns)
``rst_n``          in     1               core reset, active low, asynchronous assertion
``hclk``           in     1               fabric clock, 62.5 MHz (16.0 ns)
``hresetn``        in     1               fabric reset, active low, asynchronous assertion
``hit_valid``      in     1     ``clk``   hit link, word offered
``hit_ready``      out    1     ``clk``   hit link, word taken
``hit_data``       in     32    ``clk``   hit word
``roi_valid``      in     1     ``clk``   ROI link, word offered
``roi_ready``      out    1     ``clk``   ROI link, word taken
``roi_data``       in     48    ``clk``   ROI word
``m_axis_tvalid``  out    1     ``clk``   cluster output, AXI4-Stream
``m_axis_tready``  in     1     ``clk``
``m_axis_tdata``   out    64    ``clk``
``m_axis_tlast``   out    1     ``clk``   last beat of an event
``ahb_hsel``       in     1     ``hclk``  AHB-Lite slave
``ahb_haddr``      in     16    ``hclk``
``ahb_htrans``     in     2     ``hclk``
``ahb_hwrite``     in     1     ``hclk``
``ahb_hsize``      in     3     ``hclk``
``ahb_hwdata``     in     32    ``hclk``
``ahb_hready``     in     1     ``hclk``
``ahb_hreadyout``  out    1     ``hclk``
``ahb_hrdata``     out    32    ``hclk``
``ahb_hresp``      out    1     ``hclk``
``scan_en``        in     1               scan shift enable, 0 in operation
``test_mode``      in     1               test mode, 0 in operation
``scan_in``        in     8               scan chain inputs
``scan_out``       out    8               scan chain outputs
================== ====== ===== ========= =================================================

Both links use valid/ready handshakes. A word is transferred on a rising edge
of ``clk`` at which both valid and ready are high. The sender must hold valid
and the word until the transfer.

Hit link
--------

One hit word carries one pixel.

======= ============= ================================================
Bits    Field         Meaning
======= ============= ================================================
8:0     column        pixel column, 0 to 511
17:9    row           pixel row, 0 to 511
25:18   tot           time-over-threshold charge, 0 to 255
26      last          last word of the event
27      empty         the word carries no pixel
31:28   event         event number, the same on every word of an event
======= ============= ================================================

An event is a sequence of words that ends with ``last`` set. Within an event
the pixels must arrive in raster order, row by row and, within a row, by
increasing column. A pixel at or before the position of the previous pixel of
its event that was not discarded is discarded. The event's trailer then shows
``order_error`` and the ORDER_ERRORS field counts it. An event with no pixels
is one word with ``empty`` and ``last`` set. A word with ``empty`` set carries
no pixel, so an empty word without ``last`` has no effect. The sender should
increase the event number by one, modulo 16, from one event to the next.

ROI link
--------

One ROI word carries one rectangle. Its bounds are inclusive.

======= ============= ================================================
Bits    Field         Meaning
======= ============= ================================================
8:0     column_min    left column
17:9    column_max    right column
26:18   row_min       top row
35:27   row_max       bottom row
36      last          last rectangle of the event
37      empty         the word carries no rectangle
41:38   event         event number, as on the hit link
47:42   reserved      must be 0
======= ============= ================================================

An event may have up to 16 rectangles. An event with none is one word with
``empty`` and ``last`` set. A rectangle whose minimum exceeds its maximum on
either axis is stored but matches no cluster. When an event brings more than
16 rectangles, the words after the 16th are taken and discarded up to its last
word, every cluster of that event is forwarded as if inside an ROI, and the
trailer shows ``roi_overflow``.

The block holds the rectangles of one event at a time, and its link buffer
takes up to two more ROI words. It pairs the n-th event of the hit link with
the n-th event of the ROI link, so the ROI link can complete up to three
events ahead of the hit link, when those events are one word each. The event
numbers are compared when an event ends, and a difference shows as
``event_mismatch`` in the trailer. The ROI sender must not wait for the hit
link: the hit link stalls while the queue holds 128 clusters of an event
whose ROI event has not arrived.

Clusters
--------

Two pixels of one event belong to one cluster when they are 8-connected: their
rows and their columns each differ by at most one. Pixels of different events
never join. A cluster keeps a 128-bit record.

======== ============= ==================================================
Bits     Field         Value
======== ============= ==================================================
12:0     count         number of pixels
33:13    charge        sum of ``tot``
42:34    row_min       smallest row
51:43    row_max       largest row
60:52    column_min    smallest column
69:61    column_max    largest column
98:70    row_moment    sum of ``tot`` times row
127:99   column_moment sum of ``tot`` times column
======== ============= ==================================================

A sum saturates at its largest value when its true value exceeds its largest
value. When any sum saturates, the record is saturated, and count reads 8191.
A cluster of 8191 pixels or more is therefore saturated too. A saturated
cluster is always forwarded, and never scored.

A cluster is inside an ROI when its bounding box shares at least one pixel
position with a rectangle of its event whose minimum does not exceed its
maximum on either axis:
``column_min <= rect.column_max``, ``column_max >= rect.column_min``,
``row_min <= rect.row_max`` and ``row_max >= rect.row_min``.

Shape features
~~~~~~~~~~~~~~

A cluster outside every ROI gets eight signed 8-bit features. With ``n`` the
count, ``Q`` the charge, ``w = column_max - column_min + 1`` and
``h = row_max - row_min + 1``, and all divisions rounding down:

== ================ ===================================================
#  Name             Value
== ================ ===================================================
0  size             ``min(n, 127)``
1  width            ``min(w, 127)``
2  height           ``min(h, 127)``
3  mean charge      ``min(Q / (2 n), 127)``
4  row centroid     ``min(2 (row_moment - row_min Q) / Q, 127)``, 0 when Q is 0
5  column centroid  ``min(2 (column_moment - column_min Q) / Q, 127)``, 0 when Q is 0
6  elongation       ``h - w``, limited to -128 to 127
7  charge           ``min(Q / 32, 127)``
== ================ ===================================================

Network
~~~~~~~

The network has eight inputs, 16 hidden units with ReLU, and one output. Its
parameters come from the weight set that MODULE_POSITION selects. With
``f[k]`` the features, ``>>>`` an arithmetic shift right (rounding toward
minus infinity), and every sum exact:

* ``a[j] = b1[j] + sum over k of w1[j][k] f[k]`` for the hidden units j = 0 to 15
* ``h[j] = a[j] >>> hidden_shift``, limited to 0 to 255
* ``y = b2 + sum over j of w2[j] h[j]``
* ``score = y >>> output_shift``, limited to -128 to 127

The cluster is low-momentum when ``score >= THRESHOLD``, compared as signed
numbers. A weight set is 256 bytes in 16 rows of 16 bytes.

======== ========== =========================================================
Row      Bytes      Contents
======== ========== =========================================================
0 to 7   0 to 15    row k byte j is ``w1[j][k]``, signed
8        0 to 15    byte j is ``w2[j]``, signed
9, 10    0 to 15    ``b1[0]`` to ``b1[15]``, signed 16-bit, low byte first
11       0, 1       ``b2``, signed 16-bit, low byte first
11       2          ``hidden_shift`` in bits 3:0
11       3          ``output_shift`` in bits 3:0
11 to 15 the rest   reserved
======== ========== =========================================================

Forwarding
~~~~~~~~~~

A cluster is forwarded when it is inside an ROI, when it is saturated, or
when it is low-momentum. Other clusters are dropped. A cluster is scored
when it is neither inside an ROI nor saturated.

Cluster output
--------------

The output is an AXI4-Stream master with 64-bit beats. A forwarded cluster
takes three beats, a header and its record. Every event ends with a one-beat
trailer, which alone carries ``m_axis_tlast``. An event with no clusters, or
whose clusters are all dropped, still sends its trailer.

Header beat:

======= =============== =====================================================
Bits    Field           Meaning
======= =============== =====================================================
3:0     event           event sequence number (see below)
7:4     kind            1
8       in_roi          inside an ROI, or its event overflowed the ROI store
9       scored          the network scored it
10      saturated       its record is saturated
11      low_momentum    scored, with the score at or above THRESHOLD
19:12   score           the score, signed, 0 when not scored
63:20   reserved        0
======= =============== =====================================================

The second beat carries record bits 63:0 and the third record bits 127:64.
A cluster's record carries no event number. Its header holds the hit link's
event number of the first event after the links were last aligned, plus the
number of trailers sent since, modulo 16. That equals the hit link's event
number while the sender increases it by one per event. The trailer always
carries the number that the hit link gave.

Trailer beat:

======= =============== =====================================================
Bits    Field           Meaning
======= =============== =====================================================
3:0     event           event number of the hit link
7:4     kind            2
8       roi_overflow    the event brought more than 16 rectangles
9       order_error     a pixel of the event was out of raster order
10      event_mismatch  the ROI event paired with it had another number
15:11   reserved        0
31:16   clusters        clusters found in the event, limited to 65535
47:32   forwarded       clusters forwarded, limited to 65535
63:48   hits            pixels taken in the event, limited to 65535, not
                        counting pixels discarded as out of order
======= =============== =====================================================

Events leave in the order in which they arrived. Within an event, clusters
leave in the order in which they close, which depends on the labels that
the block allots. That order is free: compare an event's clusters as a set.

Throughput
----------

The hit link takes one word in every cycle, with these exceptions:

* one cycle for each label merge, that is each pixel that joins two
  clusters found earlier in its event;
* while the closed-cluster queue is full, which happens when clusters
  outside every ROI arrive faster than one every 144/LANES cycles on
  average;
* while the block holds 512 labels in use at once;
* at the start of an event, while the records of the event two before it
  are still being read out;
* while CTRL.ENABLE is 0, for four cycles while a write of 1 to
  BIST_CONTROL is judged, during memory BIST, in reset, and until the
  configuration has been replayed after a reset.

Full hit rate with every cluster outside every ROI therefore needs clusters
of at least 144/LANES pixels on average. The classifier takes one cluster
every 144/LANES cycles, 9 cycles with 16 lanes. With the queue holding
clusters outside every ROI and ``m_axis_tready`` high, scored clusters leave
at that rate.

Resets
------

=========== ====================== ==========================================
Reset       Minimum low time       Clears
=========== ====================== ==========================================
``rst_n``   8 ``clk`` periods      every core unit, the queue, the ROI store,
                                   the counters and memory BIST results
``hresetn`` 4 ``hclk`` periods     the registers, the AHB-Lite slave and the
                                   fabric side of the crossing
=========== ====================== ==========================================

Both resets assert at once and release through a synchronizer of their own
clock, so the block leaves reset on the second rising edge of that clock after
the pin rises. The first AHB-Lite address phase may be sampled on the third
rising edge of ``hclk`` after ``hresetn`` rises, and the links may offer words
from the third rising edge of ``clk`` after ``rst_n`` rises (they are not
taken before the configuration has been replayed). STATUS.CONFIGURED rises
within 16 ``hclk`` cycles after the last reset ends. The weight memory keeps
its contents through either reset.

Core reset alone. While ``rst_n`` is low, ``hit_ready``, ``roi_ready`` and
``m_axis_tvalid`` are low, and a cluster that was part sent is cut off. An
AHB-Lite access that needs the core (marked in the register map) ends with an
ERROR response and changes nothing, also one that was already waiting when the
reset came, except that a weight write answered ERROR may already have been
written, and an access whose response comes less than three ``hclk`` cycles
after ``rst_n`` falls may end with OKAY, having taken effect before the reset.
STATUS.CORE_RESET falls up to four ``hclk`` cycles after the core leaves
reset, and until then such an access still ends with ERROR. Registers held in
the fabric keep their values. After the core leaves reset, the fabric replays
CTRL, MODULE_POSITION and THRESHOLD to the core. ``hit_ready`` and
``roi_ready`` rise only after that, and only when CTRL.ENABLE is 1.

After every core reset each link discards its words up to and including the
first word with ``last`` set, because the block cannot tell whether the sender
was in the middle of an event. The links then compare the event numbers of
their next events. While they differ, the link whose event is behind, by a
difference of 1 to 7 modulo 16, or the ROI link at a difference of 8, discards
that whole event. A sender that starts cleanly after a reset can send a
one-word empty event first to lose nothing.

Fabric reset alone. The registers return to their reset values, an access in
progress is abandoned, and the fabric replays the reset values of CTRL,
MODULE_POSITION and THRESHOLD to the core. With CTRL.ENABLE back at 0 the
links stop taking words after the current one. Clusters already in the core
are finished and sent, each scored with the old or the reset THRESHOLD and
weight set.

Both resets together. Everything above is cleared, and the links start once
both resets have ended, the configuration has been replayed and software has
set CTRL.ENABLE.

Registers
---------

Registers are 32 bits wide and take only 32-bit, aligned accesses
(``ahb_hsize`` 2). Any other size, an unmapped address, or a write to a
read-only register ends with a two-cycle ERROR response and changes nothing.
A ``yes`` under Core means that the access waits for the core domain, for 6
to 10 ``hclk`` cycles, and up to 16 while the configuration is replayed after
a reset, and ends with ERROR while the core is in reset.

======= ================= ===== ====== ==== =========================================
Offset  Name              Type  Reset  Core Fields
======= ================= ===== ====== ==== =========================================
0x000   ID                RO                [31:16] 0xC7F0, [15:8] 0x01 revision,
                                            [7:0] LANES
0x004   CTRL              RW    0      wr   [0] ENABLE
0x008   MODULE_POSITION   RW    0      wr   [3:0] weight set
0x00C   THRESHOLD         RW    0      wr   [7:0] signed score threshold
0x010   STATUS            RO                [0] CORE_RESET, [1] CONFIGURED,
                                            [2] DRAINED, [3] BIST_BUSY,
                                            [4] BIST_DONE, [5] BIST_FAIL
0x014   BIST_CONTROL      WO           wr   [0] write 1 to start, a write of 0
                                            has no effect, reads 0
0x018   BIST_RESULT       RO    0      yes  [11:0] fail flag of each macro,
                                            [16] DONE, [17] BUSY
0x020   HIT_COUNT         RO    0      yes  pixels taken into events
0x024   EVENT_COUNT       RO    0      yes  trailers sent
0x028   CLUSTER_COUNT     RO    0      yes  clusters found, dropped ones included
0x02C   FORWARD_COUNT     RO    0      yes  clusters forwarded
0x030   ERROR_COUNT       RO    0      yes  [15:0] pixels out of order,
                                            [23:16] events with ROI overflow,
                                            [31:24] event mismatches
0x1000  WEIGHTS           RW           yes  16 sets of 256 bytes, to 0x1FFF
======= ================= ===== ====== ==== =========================================

``wr`` means that a write needs the core and a read returns the copy held in
the fabric, or 0 for BIST_CONTROL. Bits outside the listed fields read as 0,
and writes to them are ignored. Counters wrap at 2^32, and each field of
ERROR_COUNT stops at its largest value. Counters and BIST results are cleared
by the core reset.

The byte at offset ``0x1000 + 256 s + 16 k + i`` is byte i of row k of weight
set s. A 32-bit word holds four bytes, the lowest offset in bits 7:0. A
weight read returns the stored bytes.

CTRL.ENABLE at 0 stops both links after their current word. Clusters already
in the core are finished and sent. STATUS.CORE_RESET is 1 while the core
domain is in reset. STATUS.CONFIGURED is 1 once the fabric has replayed the
configuration after the last reset. STATUS.DRAINED is 1 when no word or
cluster is anywhere in the core. An event of which a link has taken a pixel
or a rectangle, and not yet its last word, counts as being in the core. The
STATUS bits pass through synchronizers, so they trail the core by up to four
``hclk`` cycles.

Requests that meet
~~~~~~~~~~~~~~~~~~

* A weight write and a classification: a cluster whose classification starts
  after the write's response uses the new byte. A cluster being classified
  during the write may use the old or the new byte.
* A write to MODULE_POSITION takes effect for clusters whose classification
  starts after the biases and shifts of the new set have been copied, at most
  16 ``clk`` cycles after the response. A cluster is never scored with parts
  of two sets.
* A write to THRESHOLD applies to clusters scored after its response.

Memory BIST
-----------

A write of 1 to BIST_CONTROL starts a March C- test of all 12 macros through
their BIST ports, both ports of each two-port macro. Once the write reaches
the core, ``hit_ready`` and ``roi_ready`` fall within two ``clk`` cycles, and
the core judges the start four ``clk`` cycles after the write arrived. The
start is accepted only if no word or cluster is then in the core (as for
STATUS.DRAINED), the core is out of reset, no test is running and no
finished test's DONE is standing. Otherwise the write ends with ERROR and
the links take words again. A write that ends with OKAY has therefore found
every event whose words the links took already finished and its trailer
sent. A second test needs a core reset first, which also clears
BIST_RESULT. During the test ``hit_ready`` and ``roi_ready`` are low. When it
ends, BIST_RESULT shows DONE and a fail flag for each macro, numbered as
follows.

====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======
0      1      2      3      4      5      6      7      8      9      10     11
RB0    RB1    PT0    PT1    AC0    AC1    AC2    AC3    CQ0    CQ1    WT0    WT1
====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ====== ======

Do not access the weights while the test runs. The test leaves the memories'
contents undefined. The links stay stopped after it until a core reset, and
the weights must then be loaded again.