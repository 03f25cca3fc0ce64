Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the statement of work and the plan alone. A second review of
the plan followed later. Each row below is a fault that was shown with a
failing case, the fix that the design carries, and the bench run or flow
step that covers it. Bench runs are named by their plusargs.

First review
------------

===== ======== ================================================ ====================================================== ===========================================
ID    Severity Failing case                                     Fix                                                    Covered by
===== ======== ================================================ ====================================================== ===========================================
DR-1  high     The last five pixels of a row write the row      Those pixels write a tail buffer in flops; two tails   ``+test=directed``: rows ending at columns
               buffer on both ports while the next row reads it alternate, and every row-buffer read searches the     505 to 510, then a row from column 0 with a
               on both ports: five stalls or a split cluster.   previous row's tail.                                   pixel under the tail
DR-2  high     Reads two or three updates behind an update of   Every port-A read is compared with every update in     ``+test=directed``: tracks A B A B and
               the same label (A B A B, L M L) see the record   flight up to its port-B write and takes the newest.    L M L; the assertion in ``crf_sram_2p``
               before the write lands.                                                                                 on every macro
DR-3  high     An event with no pixels never releases the ROI   Every event puts a marker into the queue; the marker   ``+test=directed`` and ``+test=random``:
               store; an event whose clusters are all dropped   releases the ROI store; every event ends with a        empty events, back-to-back empty events,
               has no beat to carry tlast.                      trailer beat that carries tlast.                       all clusters dropped
DR-4  high     A find returns a label that lost a union in the  A link table of every link of the current and         ``+test=directed``: comb, teeth, U shapes;
               same or the previous row, and resolving it       previous rows, kept flat, is searched at compare-      ``+test=workload`` throughput goal
               takes more reads than the loop allows.           and-select.
DR-5  medium   Every pixel reads its record, so a closed        A new label's first pixel writes without a read; the   ``+test=directed``: tiled 3x3 blocks at
               record has no read slot; a reused label adds to  saved slot reads out a closed record.                  full rate, label reuse after more than 512
               its old record.                                                                                         clusters
DR-6  high     A losing label never returns to the pool, which  A loser returns when its link ages out, two row        ``+test=merges``: more than 2,000 merges,
               runs dry after about 500 merges.                 changes after the union, or at the end of the event;   stalls never above merges
                                                                allocation writes ``parent[x] = x``.
DR-7  high     A pixel at column 511 reads and writes entry     At column 511 there is no ``c+1`` read or dilation     ``+test=directed``: pixels at columns 0 and
               ``c+1``, which wraps to entry 0.                 write.                                                 511 in adjacent rows
DR-8  high     A core reset during an access that waits on the  A fabric flag set by ``rst_n`` ends the access with    ``+test=core_reset``, ``+test=fabric_reset``,
               core hangs it or replays it, and the core runs   ERROR and drops its request; the core ignores a        ``+test=both_resets``: each reset alone in
               with reset values while software reads others.   request until it has seen it low; the configuration    mid-traffic and during a pending access,
                                                                is replayed; minimum reset lengths are stated.         an access in the first cycle after each
DR-9  medium   Starting memory BIST during traffic overwrites   A start is taken only while the core is drained; the   ``+test=mbist`` on RTL and on the final
               live records, parent entries and weights.        links stay stopped until a core reset; every MEN is    netlist
                                                                low for one cycle around each BIST enable change.
DR-10 medium   With 16 lanes, 2x2 clusters outside every ROI    Full hit rate needs out-of-ROI clusters of at least    ``+test=workload`` prints
               fill the queue and stall the hit link with no    144/LANES pixels on average; this is stated in the     ``out_of_roi_hits_per_cluster``;
               merge.                                           specification.                                         ``+test=small`` shows the back-pressure
DR-11 medium   LANES other than 8 or 16 straddles the weight    LANES is 8 or 16; the biases and shifts are held in    ``+test=workload``: ``class_interval_cycles``
               row and costs extra cycles.                      flops.                                                 times ``mac_lanes`` at most 144
DR-12 low      A 67x67 cluster at ToT 255 overflows a 29-bit    Field widths stated; sums saturate; a saturated        ``+test=directed``: one saturating cluster
               moment.                                          record is flagged and forwarded unscored.
===== ======== ================================================ ====================================================== ===========================================

Second review
-------------

====== ======== ================================================ ====================================================== ===========================================
ID     Severity Failing case                                     Fix                                                    Covered by
====== ======== ================================================ ====================================================== ===========================================
R2-1   high     Row 0 at even columns and row 1 at odd columns   The link table is direct-mapped by label (512          ``+test=directed``: the even and odd column
                make 255 links in one row; a smaller table fills entries). A label is a loser at most once while its   rows; ``+test=merges``
                and stalls until a row change that cannot come.  link lives, so the table never fills and has no stall.
R2-2   high     After a core reset in mid-traffic the links pair Both links carry a 4-bit event number. After a core    ``+test=core_reset``: ROI sender one event
                hits with the ROIs of another event, off by one  reset each link discards through its first last flag,  ahead at the reset, senders continue where
                for ever.                                        then the link that is behind discards whole events     they were
                                                                 until the numbers agree. A remaining difference shows
                                                                 in the trailer.
R2-3   high     An asynchronous reset changes the weight macros' The flops that drive WT0 and WT1 have no asynchronous  Bench runs that reset during classification
                inputs inside their hold window, and the kept    reset; their enables are cleared on a clock edge by a  (``+test=core_reset``); the weights are
                weights may be damaged.                          synchronized copy of ``rst_n``.                        checked after the reset without a reload
R2-4   medium   An event with 17 rectangles hangs the block or   Words after the 16th are discarded up to last, every   ``+test=random``: events with 17 and more
                shifts every later event by one.                 cluster of the event is forwarded, and the trailer     rectangles
                                                                 shows ``roi_overflow``.
R2-5   medium   A fabric reset alone leaves the core with        The fabric replays its reset values to the core after  ``+test=fabric_reset``: reset during a
                settings that software cannot see, or a value    a fabric reset; the crossing's held data has no        register write, then read back
                that was never written.                          reset; minimum lengths are stated.
R2-6   high     A pixel whose upper neighbour is fewer than six  Compare-and-select matches the last five results by    ``+test=directed``: pixels (0,10) and
                pixels earlier finds no neighbour in the row     position, beside the row-buffer and tail reads.        (1,10) in consecutive cycles
                buffer or tail and splits the cluster.
====== ======== ================================================ ====================================================== ===========================================
