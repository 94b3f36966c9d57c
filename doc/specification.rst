.. ============================================================================
.. specification.rst    fayette_lin block specification
.. ============================================================================

=====================================
fayette_lin block specification
=====================================

1. Design
=========

fayette_lin converts the dual-gain samples of eight sCMOS camera heads
(2048 x 2048 pixels, 350 frames/s) into variance-stabilized 16-bit values.
Each pixel is corrected with its own calibration record, converted to
electrons at the gain chosen by its crossover threshold and passed through
floor(sqrt(1024 R)). A proportional-integral loop per head retimes the head's
line trigger against a galvo position once per row.

The block is one flat level in ASAP7, `fayette_lin`, at 1.475 GHz (678 ps) at
the slow corner. It accepts one beat of eight pixels per cycle, so a row of
2048 pixels takes 256 cycles and the eight heads together need 11.8 Gpixel/s.
The sizing parameter `LANES` is 8. The accepted range is 4 to 8, and with 4
lanes a beat would take two cycles and miss the throughput goal, so only 8 is
built (section 15).

The block contains:

* eight lanes, each a 17-stage pipeline for one pixel of the beat,
* a map buffer of twelve 256 x 64 SRAMs holding three calibration rows,
* a row controller with the stream framing, slot rotation, credit counter and
  row parameter sets,
* an output FIFO of 24 beats and the output register,
* an AXI4-Lite register file on cfg_clk,
* the sheet alignment loop and eight line trigger generators.

2. Interfaces
=============

The ports are listed below. Stream ports follow AXI4-Stream and the register
port follows AXI4-Lite without PROT. Port timing and all outcomes of requests
that meet on one resource are given in the interface specification
(fayette_lin interface specification).

=====================  =====  =======  ========  ======================================
Port                   Dir    Width    Clock     Use
=====================  =====  =======  ========  ======================================
core_clk               in     1        own       1.475 GHz
core_rst_n             in     1        core_clk  synchronous reset, active low
cfg_clk                in     1        own       core_clk / 2, in phase
cfg_rst_n              in     1        cfg_clk   synchronous reset, active low
pix_tvalid             in     1        core_clk  pixel beat valid
pix_tready             out    1        core_clk  pixel beat ready (registered)
pix_tdata              in     192      core_clk  eight pixels, 24 bits each
pix_tuser              in     14       core_clk  {head[2:0], row[10:0]}
pix_tlast              in     1        core_clk  last beat of a row
cal_tvalid             in     1        core_clk  calibration beat valid
cal_tready             out    1        core_clk  calibration beat ready (registered)
cal_tdata              in     256      core_clk  eight 32-bit records
cal_tuser              in     14       core_clk  {head[2:0], row[10:0]}
cal_tlast              in     1        core_clk  last beat of a row
out_tvalid             out    1        core_clk  result beat valid
out_tready             in     1        core_clk  result beat ready
out_tdata              out    128      core_clk  eight 16-bit results
out_tuser              out    14       core_clk  TUSER of the pixel beat
out_tlast              out    1        core_clk  TLAST of the pixel beat
csr_aw*, w*, b*        -      -        cfg_clk   AXI4-Lite write, 12-bit address
csr_ar*, r*            -      -        cfg_clk   AXI4-Lite read, 32-bit data
galvo_valid            in     1        core_clk  galvo sample valid
galvo_head             in     3        core_clk  head of the sample
galvo_position         in     16       core_clk  galvo position
line_trigger           out    8        core_clk  one-cycle line trigger per head
scan_en                in     1        both      scan shift enable
scan_in                in     16       both      scan chain inputs
scan_out               out    16       both      scan chain outputs
=====================  =====  =======  ========  ======================================

Pixel i of a beat is `pix_tdata[24i+23:24i]`, with the high-gain sample in the
low 12 bits and the low-gain sample in the high 12 bits. Record i is
`cal_tdata[32i+31:32i]` and result i is `out_tdata[16i+15:16i]`.

3. Function
===========

3.1 Calibration record
----------------------

Each pixel has one 32-bit record, laid out as follows.

=======  ==========  ===========================================================
Bits     Field       Format
=======  ==========  ===========================================================
7:0      offset      signed DN, subtracted from both samples
17:8     gain trim   signed, units of 2^-12, scales both gains
25:18    variance    unsigned read-noise variance, sixteenths of e^2
31:26    crossover   unsigned code, lowers the head threshold by 16 DN a step
=======  ==========  ===========================================================

3.2 Row parameters
------------------

Each head h has five row parameters in the register file (section 8):
black levels `black_hg` and `black_lg` (12-bit DN), gains `gain_hg` and
`gain_lg` (U5.11, electrons per DN) and the crossover threshold `crossover`
(12-bit DN). A row is computed with the set of the head named by its
calibration row's TUSER (section 7).

3.3 Arithmetic
--------------

For a pixel with samples hg and lg, record fields o, t, v and c, and the row
parameters of its head, the result is defined by the steps below. All values
are integers and no step can overflow the stated width.

=====  ===========================================  ===================================
Step   Definition                                   Range
=====  ===========================================  ===================================
1      th = crossover - 16 c                        -1008 to 4095
2      high gain is chosen when hg < th             signed compare
3      s, b, G = sample, black level and gain of    s, b 0 to 4095, G 0 to 65535
       the chosen gain
4      d = s - b - o                                -4222 to 4223, 14-bit signed
5      g = floor(G (4096 + t) / 4096)               0 to 73,710, 17-bit unsigned
6      p = d g                                      units of 2^-11 electrons
7      q = floor((p + 128) / 256)                   rounded half up to 2^-3
8      e = min(max(q, 0), 2^20 - 1)                 U17.3 electrons
9      R16 = 2 e + 6 + v                            6 to 2,097,411, sixteenths
10     x = 64 R16                                   the 32-bit radicand 1024 R
11     y = floor(sqrt(x))                           19 to 11,585
=====  ===========================================  ===================================

The requirements ask for the merge after both electron values are formed.
Choosing the gain before the multiply gives the same result for every input,
because the merge only selects, and needs one multiplier per lane instead of
two.

The clamp at zero (step 8) is reached by dark pixels, and the upper clamp is
reached with gains above about 31. R is never below 3/8, so the clamp of R at
zero that the requirements name is never reached, and y never exceeds 11,585,
so the 16-bit saturation is never reached either. Both are in the reference
model and have no logic.

3.4 Results
-----------

Result beat n carries the eight results of pixel beat n, in the order that
the pixel beats were accepted, with that beat's TUSER and TLAST. Every beat of
a row that is zeroed (section 5.4) carries zero in all eight results.

4. Pipeline and latency
=======================

Every lane is a straight pipeline without stall. The stage plan below gives
the edge, counted from the edge of the beat's input handshake, at which each
stage's registers are loaded.

=========  ======  ===============================================================
Stage      Edge    Work
=========  ======  ===============================================================
S0         0       input registers capture the beat, the read slot's SRAMs its
                   beat index
S1         1       calibration record (3:1 slot select) beside the samples
S2, S3     2, 3    offset subtraction, crossover compare, gain select, trim product
                   and effective gain
S4, S5     4, 5    gain multiply in two stages
S6         6       rounding and clamp
S7         7       R and radicand
S8 - S15   8 - 15  square root, two result bits a stage (radix 4)
S16        16      result register in the lane
S17        17      output register at the south centre, `out_tvalid`
=========  ======  ===============================================================

The latency is 17 cycles: a beat accepted at edge 0 is presented on
`out_tdata` with `out_tvalid` from edge 17, when the output FIFO is empty and
the output register is empty or handshakes at edge 17. The limit is 20
cycles.

Each root stage selects a radix-4 digit from three trial subtractions
computed side by side, so a stage is one carry-propagate add deep. Two plain
restoring iterations in series take about 560 ps at the slow corner (estimate),
which with about 170 ps of register, setup, uncertainty and OCV overhead
misses 678 ps. The root of a legal radicand has 14 significant bits, so the
first root stage sees a zero digit for every legal input.

The SRAM read is issued speculatively. The address presented at edge k is
the beat index of the next beat of the row being read, so the record arrives
218 ps after the edge (240 ps with the derate of the typical-only view),
beside the beat captured at the same edge. While no beat arrives the address
stands and the SRAMs are not clocked again, so their outputs hold the record
until the beat comes.

5. Map buffer
=============

5.1 Organization
----------------

The twelve SRAMs are `fakeram_256x64` from the ASAP7 platform. They form three
row slots of four SRAMs each. SRAM (s, j) holds the records of pixels 2j and
2j+1 of slot s at the beat index as address, record 2j in the low 32 bits.
Three slots of 4 x 256 x 64 bits hold exactly three rows of 2048 records of 32
bits.

A calibration beat accepted at edge k is written to all four SRAMs of its
slot at edge k+1. A pixel beat reads all four SRAMs of its slot. A slot is
never written and read in the same cycle, so no SRAM sees both.

Each slot's four SRAM clocks sit behind one clock gate. It is enabled for a
write, and for the first edge after the read slot or the read address
changes. The SRAM model charges 1.345 pJ on every clock edge whatever its
chip enable, about 4 mW per SRAM at 1.475 GHz, so an SRAM that is clocked on
idle cycles costs as much as one that works.

5.2 Framing
-----------

TLAST delimits rows on both streams. A row ends with a beat that has TLAST set
or with its 256th beat, and the next accepted beat starts a new row. A row is
of correct length when its 256th beat, and no earlier one, has TLAST. The
tag of a row is the TUSER of its first beat. Beat b of a row (b = 0 for the
first) uses address b.

A stream that resumes in the middle of a row, after a reset or a lost beat,
realigns at its next TLAST, because the partial row then ends there.

5.3 Slot rotation
-----------------

Each slot is empty, filling, full or reading. After core_rst_n every slot is
empty.

* A calibration row takes the next slot in rotation (0, 1, 2, 0, ...) after
  the slot that the previous calibration row took, and waits while that slot
  is not empty. The slot keeps the row's tag and its row parameter set. It is
  full after the write of its last beat. A calibration row of wrong length
  marks its slot bad.
* A pixel row reads the full slot that was filled first. Its first beat's tag
  is compared with the slot's tag.

Rows of one head follow each other in row number modulo 2048. A tag U is at
or before a tag T when U has T's head and T's row number is 0 to 1023 rows
ahead of U's. Tags of two heads are not ordered by their values, and the
slots keep the order in which they were filled. The block keeps the tag of
the last pixel row of each head to start, and a row is behind when the last
pixel row of its own head is at or after it. A pixel row is out of step when
its first beat's tag differs from its slot's tag.

* When a pixel row with tag T ends, its slot R is released as follows. If R's
  tag is T, R becomes empty. Otherwise a slot is passed when it is filling or
  full and its row is behind, or when its calibration row was dropped. R and
  every slot after it up to and including the last passed slot become empty,
  a filling slot when its row ends. With no passed slot, R stays full and is
  read by the next pixel row, unless it was kept at the two row ends before:
  at the third, R alone becomes empty.
* While the pixel row in progress, or the last one, is out of step, a
  calibration row in another slot than R whose row is behind is dropped, at
  its first beat or while it fills, and a row of one beat also at the second
  edge after its beat. Its slot is never read and empties when the row ends,
  a row of one beat at once. Between pixel rows the reader steps over a
  dropped slot to the next one.
* Between pixel rows, while the last one is out of step, a read slot R
  whose row is behind is released, and the reader steps over it, once a
  later slot holds a calibration row that is not dropped, from the second
  edge after that row's first beat. Until then the next pixel row waits
  while a later calibration row fills, and then reads R, one edge later
  than a slot whose row is not behind.

The release reads the slots as they stand before the edge of the row's last
beat, L. A calibration row whose first beat is accepted at L-1 or earlier
takes part in it when it has T's head, and at L-2 or earlier when it has
another head, since a slot's place behind its own head's last row is
registered from its tag. The tag of each head's last pixel row counts for
the other heads from the second edge after that row's first beat. A
calibration row whose first beat is accepted at L does not take part, and is
dropped or kept by the rule above. A pixel row of one beat is released one
edge later than a longer row, because its tag is registered at the edge that
ends it. The next calibration row can then start one cycle later.

The rules pair rows by tag. A lost calibration row costs one pixel row,
which has no records, and the next pixel row finds its own slot. In a burst
of B lost calibration rows, a read slot kept at three row ends is released
for a later row, and at most (B - 1)/2 further pixel rows, rounded down,
are zeroed after the B rows without records.

A burst of B lost pixel rows leaves slots whose pixel rows have passed. The
first pixel row after the burst reads one of them and is zeroed, and at its
end releases them. The calibration rows of the lost rows that are still to
come are dropped as they arrive in another slot than R, and one that
arrives in R is stepped over once the calibration row after it is taken.
When the calibration stream leaves a gap after such a row, or that row and
two dropped rows take all three slots, the next pixel row reads it and is
zeroed. With the rows of one head, at most B/2 pixel rows after the burst,
rounded up, are zeroed, at any calibration lead from the minimum lead
(section 6.4) to two rows ahead, and the rows after them are computed. For
bursts of 1 to 8 rows the bench zeroes 1, 1, 1, 1, 2, 2, 3 and 3 rows with
calibration offered 258, 400 or 512 cycles before each pixel row's nominal
start, and 1, 1, 1, 2, 2, 3, 3 and 4 rows with a source that sends each
calibration row once the pixel row before it, or a later one, has started
(bench test lost_bursts). With the rows of eight heads in turn, every head
at row 2045 first and the burst starting at head 0's row 2047, bursts of 3,
4 and 12 lost rows zero 5, 9 and 13 rows at those leads and with that source
(lost_bursts_heads), since a late calibration row of a head passes only
once that head's next pixel row has started. The pixel stream waits for its
slots meanwhile.

After core_rst_n in mid-row on both streams, the rest of the pixel row in
progress and every pixel row whose calibration row had started before the
reset are lost, since the reset empties the slots: the rest of one row and
one more row with calibration one row ahead, and the rest of one row and two
more rows with calibration two rows ahead. The next rows are paired.

The slots are read in the order in which they were filled. A head whose
pixel rows stop while its calibration rows go on therefore costs, in every
round, the pixel row that reads each of its calibration rows, until its
calibration rows stop too, and a slot of a head whose pixel rows never come
is released only at the third row end that keeps it. Row numbers of a head
that go back by fewer than 1024 rows, as at a frame that restarts after a
few rows, break the order: rows of the new frame can be taken for passed
rows and cost further rows. The pixel stream waits only for a read slot
that fills, for a later calibration row that fills behind a read slot whose
row is behind, or for a calibration row when no slot is taken, so a row
taken for passed does not leave waiting a calibration source that sends
each row once the pixel row before it has started. Such a source stops
both streams only when one of its calibration rows is lost, since that
row's pixel row then has no slot to read; the interface specification,
section 2.3, names that source as outside the interface.

Releases 1.0 to 1.6 release R only when R or a later slot carries T, and
lock after two lost pixel rows with calibration one row ahead, or three at
any lead, until core_rst_n (section 23).

5.4 Errors and zeroed rows
--------------------------

Four events are counted and set sticky status bits (section 8).

==============  ===================================================================
Event           Cause
==============  ===================================================================
cal_length      a calibration row of wrong length ends
pix_length      a pixel row of wrong length ends
tag_mismatch    a pixel row starts whose tag differs from its slot's tag
bad_slot        a pixel row starts on a slot marked bad
==============  ===================================================================

A pixel row that starts with tag_mismatch or bad_slot is zeroed: every result
of every beat of the row is zero, while TUSER and TLAST pass unchanged. A
pixel row of wrong length on a good, matching slot is computed with record b
for its beat b, so after a beat lost in mid-row the later beats take the
wrong records. pix_length reports the row. Zeroing is decided at the first
beat and carried with the beat's TUSER and TLAST to the output.

6. Flow control
===============

6.1 Pixel stream
----------------

`pix_tready` is a register. Its next value is computed from the state after
the handshakes of the same edge, so the beat that uses the last credit drops
ready at once. After edge k, `pix_tready` is high when all of the following
hold:

* core_rst_n has not reached the row controller,
* the credit counter, after edge k, is below 24,
* either the row in progress has not ended, or the full slot that the next
  row will read exists after edge k and is armed (section 7).

With a credit to spare, once the next row's slot is full and its set issued
(section 7), the next row's first beat is accepted at the edge after the
later of the previous row's last beat L and f+3, where f is the edge of the
previous row's first beat. This holds for rows of every length, after a kept
slot and after a release of several slots. After a pixel row whose tag
differs from its slot's, the first beat can come up to two cycles later.

6.2 Credits
-----------

The credit counter counts beats accepted on `pix_` that have not yet been
seen leaving on `out_`. A result handshake reaches the counter two cycles
later, over two registers from the south centre, so the counter is high by
at most two. The output FIFO (24 entries of 143 bits) and the output register
hold 25 beats, and the counter admits at most 24, so no beat is lost when
`out_tready` falls for any time.

With `out_tready` high, a beat leaves 18 cycles after it enters and is
returned to the counter 2 cycles later, so 20 beats are in flight and the
counter never stops a stream of one beat per cycle. With `out_tready` high
the output register takes a beat from the FIFO at every edge, so the FIFO
empties at one beat a cycle.

6.3 Calibration stream
----------------------

`cal_tready` is a register. After edge k it is high when core_rst_n has not
reached the row controller, and either the calibration row in progress has
not ended or the next slot in rotation is empty after edge k. A calibration
beat is accepted at the north edge and written one cycle later.

6.4 Minimum calibration lead
----------------------------

Pixel rows can follow each other without a gap. The heads' own rate leaves
only 1.2 cycles a row to spare (1.475 GHz over 8 x 2048 x 350 rows a second is
257.2 cycles a row). For pixel row n+1 to start in the cycle after the last
beat of pixel row n (edge L), its slot must be full and armed after edge L.
The slot is full one edge after its last calibration beat, and its parameter
set reaches the lanes at most 12 cycles after the calibration row starts, so
the calibration row for pixel row n+1 must:

* have its last beat accepted at edge L - 2 or earlier, and
* have its first beat accepted at least 16 cycles before edge L.

A calibration row of 256 beats meets the second rule whenever it meets the
first. This minimum lead of 2 cycles is used by the workload test.

7. Row parameter sets
=====================

When a calibration row's first beat is accepted at edge m, the row controller
reads the row parameters of the row's head (the head field of its tag) from
the register file. It takes the values that the register file holds after
edge m+3, and keeps them with the slot, so each slot has its own set. A
register write that commits at or before core edge m+3 is therefore used by
the row, and one that commits at edge m+4 or later is not. A write whose
response the master has seen before the row's first beat always applies to
it.

The set of the next slot to be read is sent to the lanes through two
register stages, once the current row's first beat has passed S1, the stage
at which a lane takes its set. The next slot is then armed. The set leaves the row controller two edges
after the current row's first beat and is in every lane two edges later, so
rows of four beats or more can follow each other without a gap. Each lane keeps
the current row's set and takes the next row's set with that row's first
beat, so rows of different heads follow back to back. After a tag mismatch
that keeps a slot (section 5.3) the set of the slot to be read next is sent
again, and the next row waits until it is armed.

8. Register map
===============

8.1 Access
----------

The register file is on cfg_clk. Registers are 32 bits wide at 4-byte aligned
addresses, and address bits 1:0 are ignored. Write strobes are honoured per
byte. Reads of unmapped addresses return zero and writes to them and to
read-only registers are ignored, all with an OKAY response up to release
1.3 and with SLVERR from release 1.4 (section 20). Reset values apply
after cfg_rst_n. Status bits and counters are held on core_clk and read over
the synchronous core-to-cfg path.

8.2 Global registers
--------------------

The global registers are listed below.

=======  ==================  ======  ===========  =========================================
Offset   Name                Access  Reset        Fields
=======  ==================  ======  ===========  =========================================
0x000    ID                  RO      0x464C0100   identification
0x004    STATUS              RW1C    0            [0] cal_length, [1] pix_length,
                                                  [2] tag_mismatch, [3] bad_slot
0x008    CAL_LENGTH_COUNT    RO      0            [15:0] count
0x00C    PIX_LENGTH_COUNT    RO      0            [15:0] count
0x010    TAG_MISMATCH_COUNT  RO      0            [15:0] count
0x014    BAD_SLOT_COUNT      RO      0            [15:0] count
=======  ==================  ======  ===========  =========================================

Writing 1 to a STATUS bit clears the bit and its counter. Counters saturate
at 0xFFFF. Status bits and counters are cleared by core_rst_n, not by
cfg_rst_n.

8.3 Head registers
------------------

Head h (0 to 7) has eight registers at 0x100 + 0x20 h.

=======  ==============  ======  ===========  =============================================
Offset   Name            Access  Reset        Fields
=======  ==============  ======  ===========  =============================================
+0x00    BLACK           RW      0            [11:0] black_hg, [27:16] black_lg
+0x04    GAIN            RW      0x08000800   [15:0] gain_hg, [31:16] gain_lg (U5.11)
+0x08    CROSSOVER       RW      0x00000FFF   [11:0] crossover threshold (DN)
+0x0C    KP              RW      0            [15:0] proportional gain, signed
+0x10    KI              RW      0            [15:0] integral gain, signed
+0x14    LINE_PERIOD     RW      0x00080000   [23:0] nominal line period, U16.8 cycles
+0x18    TRIGGER         RW      0            [0] trigger enable
+0x1C    LINE_STATUS     RO      -            [23:0] line period for the next line,
                                              [31] galvo position valid
=======  ==============  ======  ===========  =============================================

BLACK, GAIN and CROSSOVER are row parameters (section 7). KP, KI, LINE_PERIOD
and TRIGGER are read by the alignment loop as they stand (section 9).
Unused bits read as zero.

9. Sheet alignment
==================

9.1 Galvo positions
-------------------

A sample on the galvo port (`galvo_valid` high) replaces the held position of
head `galvo_head` and sets its valid bit. core_rst_n clears all positions
and valid bits.

9.2 Loop update
---------------

A pixel row of 256 beats with tag (h, r) that ends at edge m (its last beat's
handshake) updates head h. The update reads the position and valid bit of
head h and the registers KP, KI and LINE_PERIOD of head h as they stand after
edge m+2, so a galvo sample accepted at edge m+2 or earlier is used. No
update is made while the head has no valid position. Otherwise, with Kp and
Ki signed 16-bit, P0 the nominal period in units of 2^-8 cycles, and I and C
the head's integrator and correction in the same units:

=====  =============================================================
Step   Definition
=====  =============================================================
1      e = (position - 32 r) modulo 2^16, read as a signed value
2      I' = I + Ki e
3      P = P0 - (Kp e + I')
4      if 2^19 <= P <= 2^24 - 1, I takes I'; else I holds
5      C takes Kp e + I (the new I)
=====  =============================================================

The new I and C are written at edge m+8, only if the head's trigger enable is
high before that edge, and then with I as it stood after edge m+2. Rows of
other lengths make no update. Rows of one head are at least 256 cycles apart, so one datapath
serves all heads.

A positive error means that the galvo is ahead of the camera's row, so the
camera needs shorter lines. The correction is therefore subtracted from the
nominal period. Adding it, as a first draft of this plan did, closes a
positive feedback loop that runs the period to a clamp.

The line period for the next line is

    period(h) = min(max(P0 - C, 2^19), 2^24 - 1)

in units of 2^-8 cycles, that is between 2048 cycles (eight heads of 256
cycles a row) and the U16.8 maximum. LINE_STATUS reads it.

9.3 Line triggers
-----------------

Each head has a phase accumulator of 24 bits in units of 2^-8 cycles and an
active period. At each core edge at which head h's trigger enable is high,
with a = phase + 256:

* if a >= active period, `line_trigger[h]` is high for the following cycle,
  the phase takes a - active period, and the active period takes period(h)
  as it stood before the edge,
* else the phase takes a.

While the enable is low the phase is zero, the active period follows
period(h) as it stood before the edge, the trigger is low, and I and C are held at zero, so a head
starts on its nominal period when its trigger enable rises. The enable is
read from the TRIGGER register as it stands before the edge. A new period
therefore applies from the next line.

10. Resets
==========

Both resets are active low and synchronous to their own clock. Each is
registered at its pin and reaches its units through a registered tree of
equal depth, so no reset net crosses the strip in one cycle. The pin register
samples a reset at the first edge at which it is low, edge p. Units act on
core_rst_n at core edge p+3, and on cfg_rst_n at the second cfg edge after p,
and the readies are low after that edge.

===========  ===========  =================================================================
Reset        Minimum      Clears
===========  ===========  =================================================================
core_rst_n   4 core_clk   lane valid pipelines, slot states, framing, credit counter,
             cycles       output FIFO and register, status bits and counters, galvo
                          positions, integrators, corrections, trigger phases, readies,
                          and sets each active period to period(h)
cfg_rst_n    2 cfg_clk    AXI4-Lite channels, register file values to their reset
             cycles       values, strobes from cfg_clk
===========  ===========  =================================================================

The minimum lengths cover the tree depth. Every pipeline and handshake is
cleared by one cycle of reset at its registers, and no state is kept in a
counter that takes longer to clear.

Each reset alone behaves as follows.

* core_rst_n alone: the streams stop accepting beats once the reset reaches
  the row controller. Beats accepted up to then are discarded, and results not
  yet presented are lost. SRAM contents are kept but every slot is empty. The
  register file keeps its values. A cfg_clk strobe into core_clk that meets
  the reset is lost.
* cfg_rst_n alone: the register bus stops accepting requests once the reset
  reaches it, and a write that has not committed is lost. The register file
  returns to its reset values, which the next calibration rows take (section
  7) and the alignment loop reads at once. The trigger enables return to 0,
  so every head's phase, I and C are cleared and its triggers stop (section
  9.3). Streams, slots, status, galvo positions and row counts run on.

While a reset is asserted at a port's logic, that port accepts no transfer:
`pix_tready`, `cal_tready`, `out_tvalid`, `line_trigger` and the AXI4-Lite
ready and valid outputs are low.

11. Clocks and modes
====================

core_clk has a period of 678 ps. cfg_clk is core_clk divided by two outside
the block, in phase with every other core_clk edge, and is declared as a
generated clock on its own port. Transfers between the two clocks are timed
as synchronous paths, and there is no asynchronous crossing. Setup
uncertainty is 20 ps, hold uncertainty 8 ps, and OCV 5% early and late (10% on
the SRAMs, whose Liberty is typical only).

=======  ============  ============  ===========================================
Mode     core_clk      cfg_clk       scan_en
=======  ============  ============  ===========================================
func     678 ps        1356 ps       held at 0 by case analysis
shift    10 ns         10 ns         timed as an input at 20% of 10 ns
=======  ============  ============  ===========================================

In shift mode both clock ports run at 10 ns in phase, and the buffer tree of
`scan_en` to every scan flop and clock gate is timed for setup and hold.

12. Floorplan
=============

The outline is a 6:1 strip between the sensor-link partition to the north and
the frame packer to the south. It is sized from the synthesized cell area and
the SRAM area (12 x 16.72 x 42 um = 8,427 um2) at 62% utilization, an
estimated core of 430 x 72 um.

Data flows from north to south in four lane-pair tiles side by side, and only
control crosses the strip from east to west. The twelve SRAMs stand upright
in one row against the north edge, three over each lane pair, with their pin
edges facing either the lane pair's logic or a channel shared with one other
SRAM. The pixel and calibration data pins sit over the lane pair and SRAMs
that use them. The stream handshakes, TUSER, TLAST, `core_clk` and `core_rst_n`
are at the north centre beside the row controller. All `out_` pins are at the
south centre with the output FIFO, so `out_tready` stays local. The register
file, alignment loop and trigger generators are at the west end with their
pins, and the scan ports at the east end. North and south pins use M5 and M7,
end pins M4 and M6. Signals route on M1 to M7, and M8 and M9 carry power.

The power grid has M1 and M2 rails, M5 and M6 straps and an M8 and M9 mesh,
with the supply pins on M9. Straps over the SRAMs reach their M4 supply
pins. The grid is sized for about 4 mW per clocked SRAM, above the 1.5 mW that
the requirements assume, and for the 3% static drop limit.

The core_clk tree starts at the north centre and runs as a balanced trunk to
the four lane-pair tiles and then to the clock gate clusters. The SRAM slot
clock gates hang on the register tree. The targets are 380 ps insertion delay
and 60 ps skew, and every register on a port path lies within 34 ps (5% of the
period) of the clock's mean arrival at the slow and fast corners. The cfg_clk
tree is local to the west end, at most 450 ps, and balanced against core_clk
for the transfers between them.

The pixel beat's valid reaches the S0 clock gate of every lane in the cycle
of the handshake. Of the 408 ps left after the 270 ps input delay, the clock
gate's setup (62 to 80 ps at the slow corner), its earlier clock, uncertainty
and OCV leave about 240 ps for up to 215 um of buffered wire. The lane's copy
of `pix_tready` is computed inside the lane from two values that the row
controller registers, so only `pix_tvalid` makes this crossing.

13. Power and clock gating
==========================

Every lane stage, every FIFO entry, the input registers, the register file
and the loop state sit behind clock gates (`ICGx1` behind a wrapper, test
enable on `scan_en`). Each stage's enable is the lane's own valid of the stage
before, so operands hold between beats and a lane stage switches only on the
cycle of a beat. The valid pipelines, trigger generators, counters, pointers,
ready logic and reset trees run free, about 5% of the flops.

At idle the power is the clock trunk to the gates, the free-running flops and
leakage. At one beat in four every datapath register changes only on the
beat's cycle, and the SRAMs are clocked only for a write and for the first
read of each beat index. The limits are 15% of full-load standard-cell power
at idle and 40% of full load at one beat in four.

14. Scan
========

Every flop is a scan flop (`SDFH*`, QN output only, so chains invert). Resets
are synchronous because no ASAP7 scan flop has an asynchronous reset. There
are 16 chains, each on one clock so no lockup latches are needed, balanced
within each clock and stitched by location after global placement, with
their ports at the east end. The scan ports are declared in the RTL, with
`scan_out` tied low until stitching. The clock gates' test enables are tied to
`scan_en`.

15. Size
========

The estimate below is for eight lanes in synthesized cells. It is checked at
the first synthesis, and the planned size is corrected where the count lies
off it.

===========================================  ========  =======
Unit                                         Cells     Flops
===========================================  ========  =======
lanes (8 x 6,000, radix-4 root)              48,000    6,800
map buffer control and SRAM interface        2,500     700
output FIFO and output register              7,000     3,600
register file and AXI4-Lite                  3,500     1,100
sheet alignment                              3,500     700
row control, credits, resets                 1,500     250
total                                        66,000    13,150
===========================================  ========  =======

The clock tree, clock gates, hold buffers at the SRAM pins and timing repair
are expected to bring this to 75,000 to 85,000 placed cells.

`LANES` stays at 8. With 4 lanes the block would take two cycles a beat and
deliver 4 pixels a cycle against the goal of 8, and 8 lanes fits the machine
that signs the block off, so the 4-lane build is not made.

16. Freeze
==========

The RTL is frozen at commit 7024af4, after the first full sign-off runs on
the routed layout called for no RTL change. The outline is frozen with it.
The table below gives it.

=========  ===================  ==================  ===========
Outline    Width (um)           Height (um)         Area (um2)
=========  ===================  ==================  ===========
die        414.126              71.280              29,519
core       409.806 at 2.160     66.960 at 2.160     27,441
=========  ===================  ==================  ===========

A later RTL change needs a reason from a report, a review or a failing test.

One change has been made since, to checking code alone, because the bench
failed from a random register state: the RTL's assertions start once a low
reset has passed the reset copies (commit 205684a). Synthesis gives the same
netlist as at 7024af4.

17. Release 1.1: galvo position timeout
=======================================

17.1 Purpose
------------

In release 1.0 a head's galvo position stays valid once a sample has
arrived. If the galvo stream of a head stops, the loop goes on correcting
every row against the last position it received. Release 1.1 lets the
position go stale after a set number of rows, so that the loop holds I and C
until the stream returns. The change is made as a functional ECO on the
routed database of release 1.0 (section 17.6). With every timeout field at
zero from core_rst_n on, the block behaves exactly as release 1.0 apart from
the ID value.

17.2 Registers
--------------

The changed and new registers are listed below. All other registers are as
in section 8.

=======  ===================  ======  ===========  ========================================
Offset   Name                 Access  Reset        Fields
=======  ===================  ======  ===========  ========================================
0x000    ID                   RO      0x464C0101   identification
0x004    STATUS               RW1C    0            [0] cal_length, [1] pix_length,
                                                   [2] tag_mismatch, [3] bad_slot,
                                                   [4] galvo_timeout
0x018    GALVO_TIMEOUT_COUNT  RO      0            [15:0] count
+0x18    TRIGGER (head h)     RW      0            [0] trigger enable, [11:8] timeout
=======  ===================  ======  ===========  ========================================

STATUS bit 4 and GALVO_TIMEOUT_COUNT behave like the four existing bits and
counters: writing 1 to the bit clears the bit and the counter, the counter
saturates at 0xFFFF, and both are cleared by core_rst_n and not by
cfg_rst_n. The timeout field is reset by cfg_rst_n. TRIGGER bits [7:1] and
[31:12] read as zero.

17.3 Row count and timeout
--------------------------

Each head h keeps a row count of 4 bits, cleared by core_rst_n. Edges are
numbered as in section 9.2, where the row ends at edge m.

* A galvo sample of head h accepted at edge k clears the count at edge k+1,
  the edge at which the sample is written to the held position.
* A pixel row of 256 beats with tag (h, r) that ends at edge m adds one to
  the count at edge m+2, saturating at 15. These are exactly the rows that
  would update the loop (section 9.2), whether or not an update is made.
  A row ended by its 256th beat without TLAST is counted too, since it
  updates the loop. Rows of other lengths are not counted.
* With T the timeout field of head h as it stands before edge m+2, the row
  times the head out if T is not zero and its new count is at least T.
  The head's valid bit is then cleared at edge m+2.
* A timeout event is raised if the row times the head out and the valid bit
  was set before edge m+2. The event is registered at edge m+2, and sets
  STATUS bit 4 and adds one to GALVO_TIMEOUT_COUNT at edge m+3. A row that
  times out a head whose bit is already clear raises no event.

The row in which a sample arrives counts, so a head times out at the T-th
row end after its last sample. With one sample per row, T = 1 times the
head out at every row unless the sample is accepted at edge m+1 exactly,
so T of 2 or more must be used. The compare is "at least T" rather than
"equal to T", so that a write of T at or below the current count takes
effect at the next row instead of waiting for a count that cannot come.

The loop update of the row that times the head out reads the cleared bit,
so no update is made: I and C hold, and the line period stays period(h) of
section 9.2 with C held (a LINE_PERIOD write still changes it). No later
row updates the head until a new sample sets the bit again. The count is
kept while the bit is clear, so a head raises one event for each stale
interval. A cleared bit stays clear until the next sample of the head,
whatever is written to T.

LINE_STATUS bit 31 reads the valid bit together with a sample in the galvo
pin register, as in release 1.0. After a timeout at edge m+2 with no sample
accepted at edge m+2, a read at a cfg edge after m+2 returns 0, and a read
at a cfg edge up to m+2 returns 1. With a sample accepted at edge m+2 the
bit reads 1 throughout.

17.4 Orders
-----------

The outcome of each order in which the new state can meet another request
is given below.

=============================================  ==============================================================
Order                                          Outcome
=============================================  ==============================================================
sample of head h accepted at edge m+1 and a    the sample wins: the count is 0 and the valid bit is set
row of head h counted at edge m+2              after edge m+2, the row does not time out and raises no
                                               event, and its update uses the sample
sample of head h accepted at edge m+2 and a    the row is counted and may time the head out and raise an
row of head h counted at edge m+2              event. The sample then sets the bit and clears the count at
                                               edge m+3, and the row's update uses the sample (section 9.2)
sample of another head at either edge          no effect on head h
write of T below or equal to the current       the next counted row of the head times it out, since its
count                                          count is at least T. The count itself is not changed
write of T = 0                                 no later row times the head out. The count runs on, and a
                                               valid bit already cleared stays clear until the next sample
write of T and a row counted at edge m+2       the row uses T as it stands before edge m+2, so a write that
                                               commits at edge m+1 or earlier is used (writes commit at
                                               cfg edges, so m+1 is one only when m is odd)
trigger enable low                             the count and the timeout do not depend on the enable. I
                                               and C are zero while it is low (section 9.3), and the loop
                                               updates after the enable rises only once the bit is set
core_rst_n                                     clears the counts, the valid bits, the registered event,
                                               STATUS bit 4 and GALVO_TIMEOUT_COUNT
cfg_rst_n                                      sets every T to zero, which the next counted row reads.
                                               Counts, valid bits, status and counter run on, and a valid
                                               bit already cleared stays clear until the next sample
STATUS write of 1 to bit 4 and a timeout       the event wins: the bit stays set and the counter restarts
event at the same core edge                    at 1
timeout events of two heads at one edge        cannot happen: rows of the block end at least 256 cycles
                                               apart, and each row counts for one head only
=============================================  ==============================================================

Every timeout field is read from its cfg_clk register across the synchronous
core-to-cfg path of section 11, like the rest of TRIGGER, so there is no new
crossing. The saturation of GALVO_TIMEOUT_COUNT takes 65,535 stale intervals
of at least one row each, about 17 million cycles, which the bench cannot
reach. It is tested by a simulation of the status counters alone.

17.5 Hardware
-------------

The change adds these registers:

=========================  ========  =======  =====================================================
Register                   Clock     Flops    Clock gate
=========================  ========  =======  =====================================================
timeout fields             cfg_clk   32       one new gate for each head, on the TRIGGER load
row counts                 core_clk  32       one new gate for each head
timeout event              core_clk  1        free-running, like the event registers of the row
                                              controller
galvo_timeout status bit   core_clk  1        free-running, like the other status bits
GALVO_TIMEOUT_COUNT        core_clk  16       free-running, like the other counters
clear strobe edge          core_clk  1        free-running
clear strobe bit           cfg_clk   1        free-running
=========================  ========  =======  =====================================================

The timeout field has a gate of its own, with the enable of the TRIGGER
register's gate, so that the release 1.0 gate keeps its single flop and its
clock arrival. The row-count gate of head h is enabled by the sheet
alignment's reset, by
`row_done` with a tag of head h (high before edge m+2) and by the galvo pin
register holding a sample of head h (high before edge k+1). The valid bits,
the read data register and the status clear logic change function but keep
their registers. Fields added in release 1.1 read as zero in release 1.0, so
the register file ORs their read data into the read data register beside
the release 1.0 multiplexer. Every new register is a scan flop and is
stitched into the nearest chains of its own clock.

17.6 ECO
--------

Release 1.1 is built on release 1.0's routed database. The register-transfer
change is a patch to the frozen RTL, and it is synthesized with the same
script as release 1.0. The registers whose next-state function differs, and
the new ones, are found by an equivalence comparison of the two synthesized
netlists, with registers paired by name. Their fan-in cones are copied from
the new netlist into the database down to nets that the database already
holds with the same function, and gates that then drive nothing are removed.
New cells are placed in free sites beside their loads while every release
1.0 cell stays where it stands and keeps its size. The new flops stand beside
their clock gate, and each new gate drives its four flops with no tree below
it, so it takes the ICGx2 drive and is hung on the tree net that brings its
flops to the arrival of the release 1.0 flops around them. Nets whose pins changed
are routed again, and the router may also move wires of neighbouring nets.
Setup and hold are then repaired at every endpoint, by buffers alone, and
fill, GDS and the views are written again. Release 1.0 has no spare cells,
so the change uses all layers.

18. Release 1.2: the 1.6 GHz grade
==================================

18.1 Function and interfaces
----------------------------

Release 1.2 is release 1.1 at a core_clk of 625 ps (1.6 GHz) and a cfg_clk
of 1,250 ps, still core_clk divided by two outside the block. Every section
above holds in cycles: the pipeline of section 4, the latency of 17 cycles,
the credits, the calibration lead, the reset lengths and the register bus
timing. The RTL is release 1.1's, and the bench runs it with a 0.625 ns
clock. At 1.6 GHz a row of the heads takes 279.0 cycles (section 6.4), so
rows of pixels have 23 cycles to spare.

The table below gives the modes of the grade.

=======  ============  ============  ===========================================
Mode     core_clk      cfg_clk       scan_en
=======  ============  ============  ===========================================
func     625 ps        1250 ps       held at 0 by case analysis
shift    10 ns         10 ns         timed as an input at 20% of 10 ns
=======  ============  ============  ===========================================

The uncertainties and OCV are those of section 11, and the neighbours' port
delays are unchanged in ps, so every port path loses the whole 53 ps (106 ps
on cfg_clk). Port registers lie within 31.25 ps (5% of 625 ps) of their
clock's mean arrival.

18.2 Implementation
-------------------

The grade is a layout of its own in the slot of section 12. Every signal pin
keeps the shape and place that it has in release 1.0's final layout, and the
outline, ports and pin order are release 1.0's. Synthesis aims with a 10%
late derate and uses no full-adder cell, so the lanes' multipliers are built
of gates that repair can size. Registers and clock gates that end a failing
path are moved to the faster Vt twin of their drive before each repair,
which gives the input paths into clock gate enables the setup of an SLVT
gate. The M8 pairs of the grid repeat every 5.4 um, the last one over the top
rows beside the SRAMs, and the M6 straps of section 12 are left out, for the
static drop at the higher current. The SLVT share stays under the 32% limit
and is measured on the final layout.

19. Release 1.3: the ECO-ready base
===================================

Release 1.3 is release 1.2 with a kit of spare cells, so that a later
functional fix of a few gates and a register can be made in metal and vias
alone. Its function, modes, clocks, port budgets, slot and limits are those
of section 18, and the netlist before layout is release 1.2's synthesis.

The spares are 871 cells in 39 clusters placed on a regular pattern over
the core: gates of ten kinds and tie cells in every cluster, two core_clk
scan flops behind one clock gate in 26 clusters, and in the 13 clusters
among the register file one core_clk flop and one cfg_clk flop, each behind
its own clock gate (the plan of the ECO-ready base gives the kit, its count
and its pattern). They carry no function. Gate inputs and flop D pins are tied low
and gate outputs are open, so the outputs of the block are those of release
1.2 in every mode. The spare flops are clocked through their gates, whose
enables are tied high, capture a tied 0 every cycle in functional mode and
shift in the scan chains in shift mode. The chains keep their count of 16,
with no spare flop at the end of a chain.

Every standard cell lies within 32 um (Manhattan) of a spare of each kind,
and every register-file cell within 40 um of a cfg_clk spare flop and gate.
A metal-only fix keeps every cell and its place, fill included, and the
integration datasheet (section 14) gives what such a fix can and cannot do.

20. Release 1.4: error responses
================================

20.1 Responses
--------------

Release 1.4 answers a register-bus access that the register map refuses
with SLVERR (2'b10) and reads ID as 0x464C0102. All other behaviour is that
of section 19, and the layout is release 1.3's with spare cells connected in
metal and vias alone.

A write is accepted when its word address (bits 11:2) holds STATUS or one of
the seven writable registers of a head (offsets +0x00 to +0x18). A write to
a read-only register (ID, the five counts and each head's LINE_STATUS) or to
a word that holds no register is refused. A read is accepted when its word
holds a register: the seven global registers 0x000 to 0x018 and the eight
registers of each head. The responses are listed below.

=====================  ================================  ========  =======
Byte address           Register                          BRESP     RRESP
=====================  ================================  ========  =======
0x000                  ID                                SLVERR    OKAY
0x004                  STATUS                            OKAY      OKAY
0x008 to 0x018         counts (five)                     SLVERR    OKAY
0x01C to 0x0FC         none                              SLVERR    SLVERR
0x100 + 0x20 h         head h, BLACK to TRIGGER          OKAY      OKAY
+ 0x00 to 0x18
0x100 + 0x20 h + 0x1C  head h, LINE_STATUS               SLVERR    OKAY
0x200 to 0xFFC         none                              SLVERR    SLVERR
=====================  ================================  ========  =======

A refused write changes no register and a refused read returns zero, as
before. The response depends on the address alone: a write with no strobe
set is answered OKAY at a writable register and SLVERR elsewhere. Response
bit 0 is always 0.

20.2 Timing and reset
---------------------

The write response code is taken at the write commit, the cycle in which
the address and the data are both present (interface specification,
section 3.1), and the read response code at the read accept, together
with the read data. Each code holds until the next access of its kind, so a
response held by BREADY or RREADY low keeps its code, and a read and a write
in the same cycle each get their own. Handshakes, response timing and order
are release 1.3's. cfg_rst_n clears both codes to OKAY together with BVALID
and RVALID.

20.3 Implementation
-------------------

Each code is a flag register on cfg_clk, loaded at the commit or accept and
in reset. In the layout of release 1.4 each flag is a spare flop of release
1.3 behind its spare clock gate, whose enable is the load, and the decode
is built of spare gates, all wired in metal and vias. The ID bits 1:0 are
changed by three spare gates in front of the read data register. No cell of release 1.3 is added, removed, resized or moved (the
release 1.4 ECO plan gives the gates, the spares and the goals).

21. Release 1.5: power recovery
===============================

Release 1.5 is release 1.4's function, bit-exact, with less power at every
load. Its clocks, modes, port budgets, slot, limits and ID (0x464C0102) are
release 1.4's, and it carries release 1.3's spare kit. The RTL is release
1.4's with a power patch, and the layout is a new run of the flow (release
1.5 power recovery: the plan).

21.1 Clock gating
-----------------

Almost every register that release 1.4 clocked straight from the tree now
sits behind a gate whose enable is high at every edge at which the register
could load a new value, reset included, so a gate only removes edges at
which the register would load its own value. The trigger generators run
while a head's trigger is enabled, the valid pipelines while a beat is in
flight and the status counters on an event or a clear. The reset trees, the
row controller's outcome and ready registers, the calibration ready copies,
the parameter stages' write flops, the galvo sample flag and the output
FIFO's pointers, count and output flags stay free-running, 122 flops
against 949 in release 1.4.

Every clock path passes at most one gate. The lane, beat sideband,
parameter reader, loop and status counter gates clock their unit's own
pipeline registers, with enables that are ORs of registers, and the unit's
other gates stay on core_clk. A lane's gate closes only when no beat is
predicted by the row controller's registers, so it is open at idle while a
calibration row is armed and waits for its pixel row. The bench's idle run
has an empty map buffer. In shift mode scan_en opens every gate, spare
gates included.

pix_tdata and cal_tdata are held at zero inside the block while their valid
is low, so the hold cells and wires behind that point are quiet between
beats. Every register that they reach loads only on an accepted beat.

21.2 Spares and scan
--------------------

Each spare clock gate takes its enable from the last stage of its clock's
reset tree (the stage flop's inverted output, high while the block is in
reset) and its test enable from scan_en. The spare flops take their tied 0
in reset, shift in their chains in shift mode, and otherwise hold their
value at no clock power. In each chain
the spare flops follow every design flop, in order of increasing x, so that
no design flop's scan input comes from a spare. A fix that uses a spare
flop moves its gate's enable from the reset net to the fix's enable.

scan_en reaches its pins through a delay at the root of its tree, which
gives every scan enable end its hold allowance at once.

21.3 Threshold voltage and size
-------------------------------

After routing, combinational cells whose setup slack is spare take a slower
Vt twin of the same footprint, and then the next smaller drive, whose nets
are routed again. Flops, clock gates, clock tree cells and spares keep
their cells.

22. Release 1.6: the 256x128 derivative
=======================================

Release 1.6 is release 1.5's function, bit-exact, with the map buffer held
in six `fakeram_256x128` in place of twelve `fakeram_256x64`. Its clocks,
modes, port budgets, register map and ID (0x464C0102) are release 1.5's. It
fits another chip's slot, a 2:1 outline of 244.026 x 120.960 um, and carries
release 1.3's spare kit in clusters laid out for that outline (release 1.6,
the 256x128 derivative: the plan).

22.1 Map buffer
---------------

The three row slots keep their rotation, tags and release rules (section
5.3). Each slot is two macros, one for each map column. Macro (s, j) holds
the records of pixels 4j to 4j+3 of slot s at the beat index as address,
record 4j in the low 32 bits. Three slots of 2 x 256 x 128 bits hold three
rows of 2048 records.

A calibration beat accepted at edge k is written to both macros of its slot
at edge k+1, and a pixel beat reads both macros of its slot. Each column
has its own 128-bit input register behind its own clock gate and its own
copy of cal_tready, so two copies stand where release 1.5 had four. A
slot's two macros share its address, write enable and gated clock, so each
beat clocks two macros where it clocked four, and the macros' dynamic power
and leakage are half of release 1.5's.

22.2 Outline and pins
---------------------

The core is 239.706 x 116.640 um at (2.160, 2.160). The new slot allows at
most 29,519 um2, and release 1.0's rule at 62% gives 30,270.5 um2 on the
derivative's netlist, so the outline is the widest 2:1 one within the slot
and starts at 63.6%. Pins lie on the same
edges as in release 1.0 (section 12): pixel and calibration streams,
core_clk and core_rst_n north, results south, the register bus, galvo
samples, line triggers, cfg_clk and cfg_rst_n west, and scan east, on M4 to
M7. The six macros stand against the north edge in two tiles of three, one
tile for each map column, with their pin edges facing a channel or the
centre gap.

23. Releases 1.4.1, 1.5.1 and 1.6.1: the row release repaired
=============================================================

Releases 1.4.1, 1.5.1 and 1.6.1 are releases 1.4, 1.5 and 1.6 with the row
controller's release rule of section 5.3. Releases 1.0 to 1.6 release the
read slot at a pixel row's end only when it or a later slot carries the
row's tag, so a slot whose pixel row was lost is kept until a later pixel
row's own calibration row has started. After two lost pixel rows with
calibration one row ahead, or three at any lead, every slot holds a row
whose pixel row has passed, every later pixel row is zeroed, and
`cal_tready` stays low until core_rst_n.

Every other function, port, register and the ID (0x464C0102) are those of
the release repaired. Each repaired release is a new layout in its release's
outline, pins and settings, and starts at the utilization below (cells as
scan twins and SRAMs over the core; the floorplan check, which counts the
tap cells too, reads 65.1%, 65.3% and 64.0%).

=========  ==================  ===========================  =====================
Release    Repairs             Outline (die)                Start utilization
=========  ==================  ===========================  =====================
1.4.1      1.4 (main line)     414.126 x 71.280 um          64.7%
1.5.1      1.5                 414.126 x 71.280 um          64.9%
1.6.1      1.6 (derivative)    244.026 x 120.960 um         63.6%
=========  ==================  ===========================  =====================

Each layout was routed without the drop of a one-beat calibration row at
the second edge after its beat (section 5.3), which a change of its cells
and wires then added, keeping the rest of the layout.

The slots' outlines are fixed, so the start follows the netlist. Release
1.0's rule of 62% (section 12) gave the outline of releases 1.0 and 1.1,
and the netlists of the later releases start higher in it.
