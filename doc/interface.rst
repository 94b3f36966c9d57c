.. ============================================================================
.. interface.rst    fayette_lin ports and registers as seen outside
.. ============================================================================

=====================================
fayette_lin interface specification
=====================================

1. Scope
========

This document gives what a master or a testbench sees at the ports and
registers of fayette_lin, cycle by cycle where it matters, and the outcome of
every pair of requests that can meet on one address or resource. The
function and the register fields are in the fayette_lin block specification,
sections 3 and 8.

Edges are counted on core_clk. cfg_clk rises with every even core edge
(edges 0, 2, 4, ... are cfg edges).

2. Streams
==========

2.1 Handshakes
--------------

A transfer takes place at a rising core_clk edge at which TVALID and TREADY
are both high. A source must keep TVALID and the payload stable until the
transfer. `pix_tready` and `cal_tready` are outputs of registers and may fall
without a transfer. `out_tvalid` does not fall before the transfer, and
`out_tdata`, `out_tuser` and `out_tlast` are stable while it is high.

2.2 Pixel beats
---------------

Pixel beats are accepted in order, and result beat n belongs to pixel beat n.
With `out_tready` high, a beat accepted at edge k is presented from edge
k+17. Results are bit-exact to the reference model (block specification,
section 3.3).

`pix_tready` may be low for the following reasons only:

* a reset (section 5),
* 24 beats in the block that have not left on `out_`, counted with a delay of
  two cycles on the return,
* a finished row with no full and armed slot for the next row.

With `out_tready` high, calibration rows at the minimum lead (block
specification, section 6.4) and pixel beats offered in every cycle, one pixel
beat is accepted in every cycle.

2.3 Calibration beats
---------------------

`cal_tready` is low during a reset and while a finished calibration row has no
empty slot to go to. With calibration one row ahead, a calibration row can
start in the cycle after the previous one ends. Calibration may run up to
two rows ahead of the pixel row being read.

A pixel row starts only on a full slot (section 2.2), so a calibration
source must not wait for a pixel row whose own calibration row it has not
sent. A source that sends each calibration row once the pixel row before
it has started, and loses a calibration row, is outside the interface: the
pixel row of the lost row waits for a slot and the source waits for that
pixel row, until core_rst_n.

2.4 Results of framing errors
-----------------------------

The table below gives what each framing case produces. Counts and status bits
are those of the block specification, section 8.2.

==========================================  =====================================================
Case                                        Outcome
==========================================  =====================================================
calibration row with TLAST before beat 255  slot bad, cal_length counted, the stream goes on
calibration row of 256 beats without TLAST  slot bad, cal_length counted, the next beat starts a
                                            new row
pixel row with TLAST before beat 255        pix_length counted, results computed normally
pixel row of 256 beats without TLAST        pix_length counted, the next beat starts a new row
pixel row whose tag differs from its slot   tag_mismatch counted, the row is zeroed
pixel row on a bad slot                     bad_slot counted, the row is zeroed
==========================================  =====================================================

A row that is both mismatched and on a bad slot counts both. The slot
released at the end of a pixel row follows the block specification, section
5.3.

3. Register bus
===============

3.1 Channels
------------

The AXI4-Lite slave handles one write and one read at a time, each on its own
channels.

* `csr_awready` is high while no write address is held and no write response
  is pending. `csr_wready` is high while no write data is held and no write
  response is pending. Address and data may come in either order or
  together.
* The write commits at the cfg edge at which the later of the two is
  accepted, and `csr_bvalid` is high from that edge until the response is
  accepted. In releases 1.0 to 1.3 `csr_bresp` is OKAY; release 1.4 answers
  a refused write with SLVERR (section 7).
* `csr_arready` is high while no read response is pending. At the cfg edge of
  the address handshake the read data is registered, and `csr_rvalid` is high
  from that edge until the response is accepted. In releases 1.0 to 1.3
  `csr_rresp` is OKAY; release 1.4 answers a refused read with SLVERR.

3.2 Requests that meet
----------------------

The outcome of each pair of requests that can meet on one register or
resource is given below.

==========================================  ==========================================================
Requests                                    Outcome
==========================================  ==========================================================
read and write of one register at one       the read returns the value before the write
cfg edge
write of a row parameter and a              the row takes the value held after core edge m+3, where m
calibration row start at edge m             is the edge of its first beat. A write that commits at
                                            core edge m+3 or earlier is used, one that commits at
                                            m+4 or later is not
write of KP, KI or LINE_PERIOD and a        the update takes the values held after edge m+2, where m
loop update for a row ending at edge m      is the edge of the row's last beat
write of TRIGGER and a trigger edge         the trigger generator reads the enable as it stands before
                                            each core edge, so a write that commits at edge k acts from
                                            edge k+1
STATUS write of 1 and an event of that      the event wins: the bit stays set and its counter
bit at the same core edge                   restarts at 1
STATUS write of 1 and a read of STATUS      the read returns the value before the clear
or its counter at one cfg edge
galvo sample and a loop update of the       a sample accepted at edge m+2 or earlier is used, a later
same head                                   one is kept for the next update
read of LINE_STATUS and a change of         a read at cfg edge E returns in bits 23:0 period(h) as it
period(h)                                   stood after core edge E-2, and in bit 31 the valid bit as
                                            it stood after edge E-1
two galvo samples of one head               the later one replaces the earlier one
calibration write and pixel read of one     cannot happen: a slot is read only when full and written
slot                                        only when filling
reset and a transfer between clocks         see section 5
==========================================  ==========================================================

Each event is counted at a fixed edge. cal_length and pix_length are counted
at edge L+1, where L is the edge of the row's last beat, and tag_mismatch and
bad_slot at edge f+2, where f is the edge of the row's first beat.

The clear of STATUS bits crosses from cfg_clk to core_clk as a strobe, which
the core side cuts to one core cycle so that it acts exactly once. It acts at
the core edge after the cfg edge at which the write commits. Status bits and
counters are read over the synchronous core-to-cfg path, so an event at the
core edge before the cfg edge of a read is seen, and an event at that cfg
edge is not.

4. Alignment ports
==================

`galvo_valid`, `galvo_head` and `galvo_position` are sampled at every core
edge. `line_trigger[h]` is the output of a register and is high for exactly
one cycle per line of head h. The interval between two triggers of a head
follows from the phase accumulator of the block specification, section 9.3:
with an active period of P (units of 2^-8 cycles) the intervals are
floor or ceiling of P / 256 cycles, and their sum over many lines tracks P.

5. Resets
=========

5.1 Lengths and timing
----------------------

core_rst_n must be low for at least 4 core cycles and cfg_rst_n for at least
2 cfg cycles (4 core cycles). The pin register samples a reset at the first
edge at which it is low, edge p. Units act on core_rst_n at core edge p+3,
and on cfg_rst_n at the second cfg edge after p, and the readies are low
after that edge. Transfers accepted before the reset reaches the port's logic
are discarded.

5.2 What each port shows
------------------------

While core_rst_n holds the core logic in reset, `pix_tready`, `cal_tready`,
`out_tvalid` and `line_trigger` are low. While cfg_rst_n holds the register
bus in reset, `csr_awready`, `csr_wready`, `csr_arready`, `csr_bvalid` and
`csr_rvalid` are low.

After the reset pin returns high at edge d, `pix_tready` and `cal_tready` can
rise from edge d+3, and the register bus accepts requests from the third cfg
edge after cfg_rst_n was sampled high. The galvo port has no ready. A sample
accepted at edge d+3 or later is used, and one accepted at an earlier edge
of the reset is lost, since the reset clears every held position. A request offered in the first cycle
after the reset ends waits for its ready and is then handled normally.

5.3 Resets and transfers between clocks
---------------------------------------

A reset that meets a transfer between the clocks has these outcomes.

==========================================  ==========================================================
Case                                        Outcome
==========================================  ==========================================================
cfg_rst_n while a STATUS clear strobe is    the clear acts once or not at all, never twice
on its way to core_clk
core_rst_n while a STATUS clear strobe is   the core state is cleared by the reset in any case
on its way
cfg_rst_n while the row controller reads    the row takes the value before or the reset value, each
a head's row parameters                     field whole
core_rst_n while a read of a core register  the read returns the value before or after the reset
is on its way to cfg_clk
cfg_rst_n during a loop update              the update uses the register values before or after the
                                            reset, taken at one edge
==========================================  ==========================================================

6. Release 1.1: galvo position timeout
======================================

6.1 Registers and events
------------------------

Release 1.1 adds the fields below. The function is in the block
specification, section 17. Release 1.0 returns zero for every one of these
fields, and its ID reads 0x464C0100.

===========================  ===================================================
Register                     Release 1.1 content
===========================  ===================================================
ID (0x000)                   0x464C0101
STATUS (0x004)               bit 4 galvo_timeout, RW1C like bits 3:0
GALVO_TIMEOUT_COUNT (0x018)  [15:0] timeout events, saturating at 0xFFFF
TRIGGER (+0x18 of head h)    [11:8] timeout T of head h, RW, reset 0
===========================  ===================================================

A row of head h that ends at edge m is counted at edge m+2, and a timeout
event of that row sets STATUS bit 4 and is counted at edge m+3. The clear of
STATUS bit 4 follows section 3.2: it acts at the core edge after the cfg
edge at which the write commits, and an event at that edge wins.

6.2 Requests that meet
----------------------

The outcome of each pair of requests that can meet on the new state is given
below. Edges are numbered from the edge m of the row's last beat.

==========================================  ==========================================================
Requests                                    Outcome
==========================================  ==========================================================
galvo sample of head h accepted at edge     the sample wins: no timeout, no event, and the row's loop
m+1 and a row of head h                     update uses the sample
galvo sample of head h accepted at edge     the row may time the head out and raise an event, and the
m+2 and a row of head h                     row's update still uses the sample
write of T and a row counted at edge m+2    a write that commits at edge m+1 or earlier is used, a later
                                            one acts from the next row
write of T at or below the current count    the next counted row of the head times it out
write of T = 0 after a timeout              no later timeout, and the position stays invalid until the
                                            next sample of the head
read of LINE_STATUS of head h around a      a read at a cfg edge up to m+2 returns bit 31 set, a read at
timeout at edge m+2, no sample              a later cfg edge returns it clear
STATUS write of 1 to bit 4 and a timeout    the event wins: the bit stays set and the counter restarts
event at the same core edge                 at 1
read of STATUS or GALVO_TIMEOUT_COUNT and   an event counted at the core edge before the cfg edge of the
a timeout event                             read is seen, one counted at that cfg edge is not
==========================================  ==========================================================

6.3 Resets
----------

core_rst_n clears the row counts, the valid bits, STATUS bit 4 and
GALVO_TIMEOUT_COUNT. cfg_rst_n sets every T to zero, which the next counted
row reads, and leaves the count, the valid bits, the status bit and the
counter as they are, so a position made invalid before the reset stays
invalid until the next sample of its head.

7. Release 1.4: error responses
===============================

7.1 Responses
-------------

Release 1.4 answers each register-bus access with OKAY or SLVERR by its
word address (bits 11:2), as the table below gives. ID reads 0x464C0102.
The function is in the block specification, section 20.

=====================  ==========================  ========  =======
Byte address           Register                    BRESP     RRESP
=====================  ==========================  ========  =======
0x000                  ID                          SLVERR    OKAY
0x004                  STATUS                      OKAY      OKAY
0x008 to 0x018         the five counts             SLVERR    OKAY
0x01C to 0x0FC         none                        SLVERR    SLVERR
0x100 + 0x20 h         head h, BLACK to TRIGGER    OKAY      OKAY
+ 0x00 to 0x18
0x100 + 0x20 h + 0x1C  head h, LINE_STATUS         SLVERR    OKAY
0x200 to 0xFFC         none                        SLVERR    SLVERR
=====================  ==========================  ========  =======

The write code is taken at the cfg edge at which the write commits (section
3.1), whatever the strobes, and the read code at the edge of the address
handshake, with the read data. Each is presented with its valid and holds
until the next write or read, so a response held by `csr_bready` or
`csr_rready` low keeps its code. Response bit 0 is always 0. A refused write
changes no register and a refused read returns zero, as in earlier
releases.

7.2 Requests that meet
----------------------

The outcome of each pair of requests that can meet on the responses is
given below.

==========================================  ==========================================================
Requests                                    Outcome
==========================================  ==========================================================
a read and a write at one cfg edge          each gets the code of its own address
a refused write and a later accepted        the second response carries OKAY; the first keeps SLVERR
write, the first response held              until it is accepted, since the second cannot commit
                                            while `csr_bvalid` is high
address and data of a write in either       the code follows the address as committed, held or live
order or together
==========================================  ==========================================================

7.3 Resets
----------

cfg_rst_n clears `csr_bvalid` and `csr_rvalid` and both codes to OKAY. A
response held when cfg_rst_n is asserted is lost, as in earlier releases.
core_rst_n does not act on the register bus.
