==============================================================================
Dahlonega-PRACH interface specification
==============================================================================

.. sectnum::

Top ports
=========

Every port of prach_top is listed below. Inputs are sampled and outputs
driven on the rising edge of the named clock.

=====================  =====  =====  ==========  ===========================
Port                   Dir    Width  Clock       Function
=====================  =====  =====  ==========  ===========================
clk                    in     1      .           main clock, 678 ps
rst_n                  in     1      async       main reset, low
ring_clk               in     1      .           ring clock, 4.0 ns
ring_rst_n             in     1      async       ring reset, low
smpN_valid (N = 0-3)   in     1      clk         sample beat valid
smpN_ready             out    1      clk         sample beat accepted
smpN_data              in     64     clk         two subcarriers
smpN_tag               in     12     clk         beam, occasion, pair
rpt_valid              out    1      clk         report valid
rpt_ready              in     1      clk         report accepted
rpt_data               out    48     clk         report
ring_in_data           in     16     ring_clk    ring word in
ring_in_frame          in     1      ring_clk    ring frame in
ring_out_data          out    16     ring_clk    ring word out
ring_out_frame         out    1      ring_clk    ring frame out
scan_en                in     1      .           scan shift enable
test_mode              in     1      .           test mode
scan_in                in     20     .           scan chain inputs
scan_out               out    20     .           scan chain outputs
=====================  =====  =====  ==========  ===========================

A transfer happens on a clk edge where valid and ready are both high. While
the logic behind a port is in reset, smpN_ready and rpt_valid are low, and
ring requests for this node are answered with an error response. The report
queue holds 32 reports, and rpt_valid and rpt_data come straight from flops.
While rpt_valid is low, rpt_data holds the last report transferred (its value
before the first report after a reset is undefined).

Stream beat
-----------

A stream beat carries the fields below.

==========  ======================================================
Bits        Field
==========  ======================================================
data 15:0   I of subcarrier 2m (signed)
data 31:16  Q of subcarrier 2m
data 47:32  I of subcarrier 2m + 1
data 63:48  Q of subcarrier 2m + 1 (ignored for m = 69)
tag 6:0     pair m (0 to 69), or 112 + s for the slot mark of slot s
tag 8:7     occasion
tag 11:9    beam
==========  ======================================================

Report
------

A report holds the fields below for each kind, which is in bits 41:40.

==========  =================  =================  =================
Bits        Detection (0)      End (1)            Error (2)
==========  =================  =================  =================
47:46       occasion           occasion           occasion
45:42       slot               slot               slot
41:40       0                  1                  2
39:34       window             detection count    error code
33:26       bin                0                  short slices
                                                  (33:30), 0
25:21       fraction (signed)  error flags        0
20:0        power              noise floor >> 11  0
==========  =================  =================  =================

The end report's detection count is in bits 37:34 (bits 39:38 are 0) and its
noise floor field is ``min(N >> 11, 2^21 - 1)``. Its error flags are:

======  ====================================================================
Bit     Set when
======  ====================================================================
21      the done beat of any slice for the occasion carries the error flag,
        that is, when the slice found an ingress error of the slot up to the
        beat that completes the occasion's last transform (specification,
        section Slice combined profile and done beat)
22      the occasion was abandoned because an answer of the slices did not
        complete in time (answer time-out, below); its error report (code 3
        or 4) leaves just before the end report
23      the combiner dropped a beat of the occasion on a full FIFO
        (overflow) or popped four beats whose occasion, bin or kind
        disagree, while the occasion was in service
25:24   0
======  ====================================================================

The detection count of an end report is the number of detection reports
that the occasion sent. When the occasion was abandoned while it waited for
the answer to a STREAM, its noise floor field is 0 and its count is 0.

An error report's code lies in bits 37:34 in the same way (bits 39:38 are
0):

======  ====================================================================
Code    Error
======  ====================================================================
1       time-out of a done set: not all four slices sent the occasion's
        done beat within TIMEOUT x 256 cycles of the first
2       slot mismatch: the slot named by the report trails the newest slot
        of the set (specification, section Slot identity and release)
3       answer time-out of a STREAM: the combined profile was not complete
        TIMEOUT x 256 cycles after the detector sent STREAM
4       answer time-out of a CANCEL: the updated sums were not complete
        TIMEOUT x 256 cycles after the detector sent CANCEL
======  ====================================================================

In an error report of code 3 or 4, bit 30 + s is set when no beat of slice
s was waiting in the combiner when the time-out struck, and bits 29:0 are
0. A slice that stopped answering has no beat waiting, so its bit is set,
and all four bits are set when no slice answered at all. When every slice
is still answering at the time-out, as with a TIMEOUT below the longest
legal wait, each has a beat waiting and bits 33:30 are 0. For codes 1 and
2, bits 33:0 are 0.

The reports of one occasion leave in detection order, followed by its end
report. Error reports of codes 1 and 2 can leave between them.

Answer time-out
---------------

After it sends STREAM, the detector waits for the 256 profile beats of each
slice, and after it sends CANCEL for the 17 updated sums of each slice.
With TIMEOUT non-zero, each such wait ends at the latest TIMEOUT x 256
cycles (plus 2) after the command left the detector's command output
register. If the answer has not completed by then, the detector:

1. sends an error report of code 3 (STREAM) or 4 (CANCEL) for the occasion
   and its slot, naming the slices that had no beat waiting (section
   Report);
2. sends RELEASE with the occasion and its slot, which releases the
   occasion in every slice;
3. sends the occasion's end report, with error flag 22 set (and 23 if the
   combiner dropped or mismatched a beat meanwhile);
4. serves the next occasion whose set is complete, as after any end report.

An occasion abandoned in a CANCEL keeps the detection reports it sent, the
last of which names the peak whose cancellation timed out. With TIMEOUT = 0
the detector waits for an answer without bound, as for done sets (section
Detector registers, TIMEOUT).

The longest wait for a legal answer, measured at the detector's ports, is
270 cycles for a STREAM and 81 for a CANCEL, and the detector completes the
answer about 20 cycles after its last beat (specification, section Answer
time-out). The reset
value of TIMEOUT (0x100, 65,536 cycles) lies far above both, and any value
of 2 or more keeps legal answers clear of the time-out.

Late beats, RELEASE and a new STREAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combiner takes a profile beat only while the detector waits for a
STREAM answer, and an updated sum only while it waits for a CANCEL answer,
and in both cases only a beat whose occasion field names the occasion in
service. Every other profile or updated-sum beat is dropped without a trace
(done beats are always taken). Between answers the combiner's FIFOs are
held empty, so that every answer starts with the four slices aligned.
Hence:

* a beat of an abandoned occasion that arrives after its RELEASE, while the
  detector serves another occasion or waits for no answer, is dropped;
* a RELEASE does not stop a slice's answer that is under way: the slice
  finishes it, and its remaining beats are dropped as above;
* a new STREAM or CANCEL starts with empty FIFOs, whatever the previous
  answer left in them.

A late beat is taken only if it arrives while the detector waits for an
answer of the same occasion number and kind, which for an abandoned
occasion means a slot later: the released occasion must first collect the
next slot's transforms, at least one repetition (8,192 cycles with one
lane). Such a beat enters that answer's sums; the specification lists this
under Known limitations.

Register ring
=============

The ring carries 16-bit words. A frame is the run of words while
ring_in_frame is high. This node's number is ``RING_NODE`` = 5. A request
frame holds the words below.

======  =================================================================
Word    Request frame
======  =================================================================
0       15:14 type (1 read, 2 write), 13:8 node, 7:0 tag
1       address
2       write data 31:16 (writes only)
3       write data 15:0 (writes only)
======  =================================================================

A read request is 2 words and a write request 4. A response frame is 4
words: word 0 holds type 3, this node's number (5) and the request's tag;
word 1 holds the status in bit 0 (0 ok, 1 error) and 0 in bits 15:1; words 2
and 3 hold read data 31:16 and 15:0 (0 for writes and errors). Frames on
ring_in must be separated by at least one word with ring_in_frame low, and
the hub keeps at least one such word between the frames on ring_out.

The hub removes requests for this node from the ring and forwards every other
frame unchanged, word by word, in order. A response frame (type 3) is always
forwarded, even when it names this node. A response frame is sent only in a
gap between forwarded frames. The hub starts one only when no forwarded word
waits and ring_out has been idle for a word, that is, after two idle words on
ring_in. While other frames arrive one idle word apart, responses wait until
that traffic leaves such a gap. A frame that arrives while a response is sent
is delayed, not dropped.

The hub accepts up to 4 requests that are not yet answered, and a request
counts as answered once its response frame starts on ring_out. A request
beyond these 4 gets an immediate error response, and so does a frame of an
unknown type or a wrong length for this node. Requests are served in arrival
order, so a read after a write to one address returns the written value.
Immediate error responses leave ahead of normal responses that are ready,
though forwarded frames still go first, so responses can leave in a
different order from the requests only where an error response is immediate.
Up to 4 immediate error responses can wait, and a frame for this node that
arrives while 4 wait is dropped without an answer. A ring master that keeps
at most 4 requests to this node unanswered never meets this case.

Address map
-----------

Address bits 15:12 select the target as below.

==============  ===================================================
Address 15:12   Target
==============  ===================================================
0 to 3          slice 0 to 3
4               detector
5               top (hub)
8               all four slices, writes only (a read is an error)
other           error
==============  ===================================================

Bits 11:0 are the register offset. An offset that names no register gives
an error response. A write to a read-only register gives an error response.
The hub answers a broadcast read, an unknown target and every top register
access itself, and sends no configuration beat for them.

A write ignores the bits outside a register's fields, and range checks
apply to the fields alone (a ROOT0 write of 0x101 sets root 1). Reads return
0 in those bits. In a w1c register a write of 1 clears the bit, and a bit
that is set in the cycle of its clear stays set.

Slice registers
---------------

The slice registers are listed below.

=======  ============  ======  ==========  ==========================================
Offset   Name          Access  Reset       Function
=======  ============  ======  ==========  ==========================================
0x000    ROOT0         rw      1           7:0 root u of occasion 0, 1 to 138
                                           (shadow)
0x001    ROOT1         rw      1           root u of occasion 1 (shadow)
0x002    ROOT2         rw      1           root u of occasion 2 (shadow)
0x003    ROOT3         rw      1           root u of occasion 3 (shadow)
0x004    OCC_COUNT     rw      4           2:0 occasion count, 1 to 4 (shadow)
0x005    REP_COUNT     rw      1           3:0 repetition count, 1 to 12 (shadow)
0x006    COMMIT        rw      0           write: 3:0 slot s, arms the copy at the
                                           mark of slot s; read: 4 armed (0 after
                                           the copy), 3:0 the slot last written
0x007    ACTIVE        ro      0x01010101  the active values: 7:0 ROOT0, 15:8 ROOT1,
                                           23:16 ROOT2, 31:24 ROOT3
0x008    STATUS        w1c     0           sticky: 0 tag error, 1 missing pairs,
                                           2 repeated pair or block, 3 missing block,
                                           4 abandoned slot, 5 table write refused
0x009    ACTIVE_COUNT  ro      0x014       2:0 occasion count, 7:4 repetition count,
                                           11:8 slot number of the last mark
0x00A    TABLE_ADDR    rw      0           7:0 table address
0x00B    TABLE_DATA    rw      .           31:16 E_q, 15:0 E_i at TABLE_ADDR in every
                                           lane's table, then TABLE_ADDR increments
0x00C    LANE_IDLE     ro      1           0 every lane idle (rotator between
                                           transforms, lane FIFO empty)
=======  ============  ======  ==========  ==========================================

ROOTn holds the sequence number u of the root Zadoff-Chu sequence exactly
as 3GPP TS 38.211, section 6.3.3.1, uses it in x_u(i) (1 to 138), that is,
the value that the standard's table maps a logical root sequence number to.
A write of a value outside a field's range (root 0 or above 138,
occasion count 0 or above 4, repetition count 0 or above 12) gives an error
response and changes nothing. A COMMIT write while armed replaces the armed
slot number.

A TABLE_DATA write while any lane is not idle is refused with an error
response and sets STATUS bit 5. Samples already inside a lane's pipeline do
not make it busy. LANE_IDLE does not see beats still in the ingress, so the
tables must be loaded while the slice's stream is stopped. Because slice 0
alone answers a broadcast write, a table write refused in another slice
shows only in that slice's STATUS bit 5.

A TABLE_DATA read returns lane 0's entry and also increments TABLE_ADDR. It
is served while transforms run. A table access wins the table SRAM, and a
transform's read that meets it waits one cycle, so neither is lost. A read
whose data the lane does not return within 4 cycles gets an error response.
A refused write or a failed read leaves TABLE_ADDR unchanged, and TABLE_ADDR
wraps from 255 to 0.

Detector registers
------------------

The detector registers are listed below.

=======  ============  ======  =======  ========================================
Offset   Name          Access  Reset    Function
=======  ============  ======  =======  ========================================
0x000    WINDOW        rw      0x0F10   6:0 window count W (1 to 64), 15:8
                                        window length L minus 1 (L = 1 to 256)
0x001    THR_MULT      rw      64       7:0 threshold multiplier, sixteenths
0x002    THR_MIN       rw      0        23:0 threshold minimum
0x003    MAX_DET       rw      8        3:0 detections per occasion, 1 to 8
0x004    TIMEOUT       rw      0x100    15:0 time-out of done sets and of
                                        answers (section Answer time-out),
                                        in units of 256 cycles. 0 disables
                                        it, and a set that never completes
                                        then holds that occasion's next slot
                                        in every slice, and so the streams,
                                        until rst_n
0x005    KERNEL_ADDR   rw      0        6:0 kernel word address
0x006    KERNEL_HI     rw      0        31:0 bits 63:32 of the next word
0x007    KERNEL_LO     rw      .        write: stores {KERNEL_HI, value} at
                                        KERNEL_ADDR, then the address increments;
                                        read: bits 31:0 of the word at
                                        KERNEL_ADDR, and KERNEL_HI takes bits
                                        63:32, then the address increments
0x008    RTT0          rc      0        7:0 largest round trip of slice 0
0x009    RTT1          rc      0        slice 1
0x00A    RTT2          rc      0        slice 2
0x00B    RTT3          rc      0        slice 3
0x00C    STATUS        w1c     0        sticky: 0 done-set time-out, 1 slot
                                        mismatch, 2 combiner disagreement or
                                        FIFO overflow, 3 answer time-out
0x00D    BUSY          ro      0        0 an occasion is in detection
=======  ============  ======  =======  ========================================

A WINDOW write with W of 0 or above 64 or with W x L above 256, and a
MAX_DET write of 0 or above 8, get an error response and change nothing.
W, L and MAX_DET are taken when an occasion starts, and THR_MULT and THR_MIN
when its threshold is computed after its combined profile. A later write
applies from the next occasion. A TIMEOUT write applies at once to the sets
that wait and to a wait for a STREAM or CANCEL answer.

RTTn reads clear the register (rc), and a write to RTTn gets an error
response. A round trip measured in the cycle of the read is kept. The value
stops at 255.

A KERNEL_LO access while BUSY is set is refused with an error response and
leaves KERNEL_ADDR unchanged. KERNEL_ADDR and KERNEL_HI can be written at
any time, and KERNEL_ADDR wraps from 127 to 0.

The kernel of fraction f (-8 to 8) occupies words ``5 (f + 8)`` to
``5 (f + 8) + 4``, and ``K_f[d]`` lies in word ``5 (f + 8) + (d + 8) div 4``,
bits ``16 ((d + 8) mod 4) + 15`` down to ``16 ((d + 8) mod 4)``. Words 85 to
127 are unused.

Top registers
-------------

The top registers are listed below.

=======  ============  ======  ===========  ====================================
Offset   Name          Access  Reset        Function
=======  ============  ======  ===========  ====================================
0x000    ID            ro      0x50524348   design identity
0x001    SCRATCH       rw      0            31:0 free
0x002    QUEUE         ro      0            5:0 reports in the queue, 0 to 32,
                                            the one at rpt_data included
=======  ============  ======  ===========  ====================================

Partition buses
===============

These buses join the partitions through the top's stations (bus plan in the
plan document).

Sum bus (48 bits, slice to detector)
------------------------------------

The sum bus carries the fields below. Bits that a kind does not use are 0.

==========  ========================================================
Bits        Field
==========  ========================================================
47:46       kind: 0 idle, 1 profile bin, 2 updated sum, 3 done
45:44       occasion
43:36       bin (kinds 1 and 2); 43:40 slot and 39 error flag (kind 3)
34:0        sum (kinds 1 and 2)
==========  ========================================================

Profile and updated-sum beats have priority. A done beat waits for an idle
cycle. A slice sends an occasion's done beat within 1,000 clk cycles of
accepting the last beat of that occasion's last transform, which the
testbench uses to bound the time-out reports.

Command bus (32 bits, detector to slices)
-----------------------------------------

The command bus carries the fields below.

==========  ========================================================
Bits        Field
==========  ========================================================
31:29       kind: 0 idle, 1 STREAM, 2 CANCEL, 3 COEF, 4 RELEASE
28:27       occasion (every kind but idle)
7:0         peak bin (CANCEL)
20:16       coefficient index d + 8 (COEF)
15:0        coefficient (COEF)
3:0         slot (RELEASE)
==========  ========================================================

A CANCEL beat is followed on the next 17 cycles by the COEF beats of index 0
to 16 in order. A slice ignores a STREAM that arrives while its stream is
running and a CANCEL that arrives while its cancellation is running. The
detector's sequence sends neither.

Configuration bus (56 bits, hub to every partition)
---------------------------------------------------

The configuration bus carries the fields below.

==========  ========================================================
Bits        Field
==========  ========================================================
55          valid
54          write
53:38       address
37:6        write data
5:0         tag
==========  ========================================================

Response bus (40 bits, each partition to the hub)
-------------------------------------------------

The response bus carries the fields below.

==========  ========================================================
Bits        Field
==========  ========================================================
39          valid
38          error
37:32       tag
31:0        read data
==========  ========================================================

A partition answers each valid configuration beat addressed to it with
exactly one response beat, within 8 cycles. A broadcast write is answered by
slice 0 alone. The hub has one access in flight at a time and gives an
error response after 64 cycles without an answer. Since every partition
answers within 8 cycles, legal traffic never reaches the time-out, which
guards against a partition that does not answer. The hub masks each
partition's response bus with its valid bit before it combines them, so the
other bits of an idle bus are free. The fields of the configuration bus other
than valid are free as well while valid is low.

Report bus (50 bits, detector to report queue)
----------------------------------------------

The detector sends a report (rep_valid and rep_data) only while it holds a
credit. It starts with 32 credits, and the queue returns one (rep_credit
high for one cycle) each time a report leaves at the rpt port.

Partition ports
===============

Each partition has the ports below. The top ties ``slice_id`` of u_sliceN to
N. Sums flow east and commands west. Slice k's sum leaves on ``sum_data``
(east edge) and enters slice k + 1 on ``thru_in_0``. Feedthrough lane j
carries the sum of slice k - 1 - j from ``thru_in_j`` (west edge) to
``thru_out_j`` (east edge) through buffers and no register, and the top joins
``thru_out_j`` of slice k to ``thru_in_(j+1)`` of slice k + 1. Only the
thru_in lanes of u_slice0 are tied to 0, so thru_in_1 and thru_in_2 of
u_slice1 and thru_in_2 of u_slice2 carry constant zeros. The command bus
enters at ``cmd_in_data`` (east edge), is registered for the slice's own use
and leaves unregistered at ``cmd_out_data`` (west edge).

prach_slice
-----------

=====================  =====  =====  =========================================
Port                   Dir    Width  Function
=====================  =====  =====  =========================================
clk                    in     1      main clock
rst_n                  in     1      released reset, used synchronously
scan_en                in     1      scan shift enable
test_mode              in     1      test mode
scan_in                in     4      scan chain inputs
scan_out               out    4      scan chain outputs
slice_id               in     2      slice number, tied at the top
smp_valid              in     1      stream beat valid
smp_ready              out    1      stream beat accepted
smp_data               in     64     stream beat
smp_tag                in     12     stream tag
sum_data               out    48     own sum bus, registered
thru_in_0 to _2        in     48     feedthrough lanes from the west
thru_out_0 to _2       out    48     feedthrough lanes to the east
cmd_in_data            in     32     command bus from the east
cmd_out_data           out    32     command bus to the west, unregistered
cfg_data               in     56     configuration bus
rsp_data               out    40     response bus, registered
=====================  =====  =====  =========================================

prach_detector
--------------

======================  =====  =====  =========================================
Port                    Dir    Width  Function
======================  =====  =====  =========================================
clk                     in     1      main clock
rst_n                   in     1      released reset, used synchronously
scan_en                 in     1      scan shift enable
test_mode               in     1      test mode
scan_in                 in     2      scan chain inputs
scan_out                out    2      scan chain outputs
sum0_data to sum3_data  in     48     sum buses of slices 0 to 3
cmd_data                out    32     command bus, registered
cfg_data                in     56     configuration bus
rsp_data                out    40     response bus, registered
rep_valid               out    1      report valid
rep_data                out    48     report
rep_credit              in     1      one credit returned
======================  =====  =====  =========================================

Every partition input except clk, rst_n, scan_en, test_mode and scan_in
is registered at the partition's edge before any logic (slice_id included),
and every output comes from a register, except the feedthroughs and
``cmd_out_data``. Scan outputs are tied low in the RTL and stitched by the
flow.
