.. ============================================================================
.. gp-01.rst    flow against sign-off timing on pw-10
.. ============================================================================

===============================================================
Run gp-01: the flow's setup slack against sign-off's on pw-10
===============================================================

1. Runs
=======

gp-01 reads candidate pw-10's final layout (flow of commit ba4e91a) twice.
Sign-off's timing group ran on it with `signoff run
signoff/fayette_lin_power.toml --only timing` (SIGNOFF PARTIAL, every
timing check passed, worst setup +20.3 ps at SS). `make power-endpoint-gap
POWER_GAP_SIGNOFF=...` then timed the same database in the flow's own way,
with both of its corners and the flow's extraction of the final stage, and
compared every endpoint's setup slack with sign-off's figure for it. The
figures below are flow less sign-off, in ps, in the functional mode at SS.

2. Gap by endpoint
==================

The make target printed the lines below.

::

  sign-off's worst 100: 100 endpoints, gap median -3.79 ps, 99% at or below +15.17 ps,
    largest +15.17 ps, smallest -6.60 ps
  flow within 30 ps of its worst (+17.78 ps): 2943 endpoints, gap median -5.37 ps,
    99% at or below -0.94 ps, largest +15.17 ps, smallest -39.29 ps

  largest gaps: flow, sign-off, gap, endpoint, startpoint
    38.69   23.52 +15.17  spare_b00_hi_flop_0/SI  g_lane[7]...g_state.state[27]
    37.92   35.72  +2.20  u_sheet_align.sample_position_q[9]/D  galvo_position[9]
    37.79   36.13  +1.66  g_pair[3].u_param_stage.out_data[15]/D  u_row_control.param_broadcast[15]
    39.02   38.37  +0.65  u_sheet_align.sample_position_q[5]/D  galvo_position[5]
    37.15   36.56  +0.59  u_sheet_align.sample_head_q[1]/D  galvo_head[1]

The flow's extraction reads almost every near-critical endpoint a few ps
slower than sign-off's. It reads faster by at most 2.2 ps, on galvo port
paths, and by 15.2 ps on one spare flop's scan input, which sign-off puts at
+23.5 ps. The two extractions agree on each net's total to about 3%, but a
net's capacitance differs by up to 20% in either direction (the QN net of
u_output_fifo.out_word[126] has 8.5 fF in the flow's and 6.7 fF in
sign-off's), and a weakly driven net turns that into delay.

3. Causes found
===============

Port loads. The flow's routed stages read the constraints after the
extracted parasitics. A set_load that comes after read_spef is timed
wrongly until the parasitics are read again, so the routed repair, the
recovery and the final report saw the output ports off by up to 20 ps
either way (scan_out[0] to [3] 20.6 ps low, line_trigger[7] 19.7 ps high).
A first form of the endpoint script read them in the same order, which
showed it.

Port buffers. The slowest port nets of pw-10 are those that the repairs
weakened. Hold repair had turned the port buffers of pix_tdata and cal_tdata
into delay cells (HB1xp67 on pix_tdata[129] gives a 201 ps slew), and the
recovery had sized galvo_head's down to BUFx2 (149 ps). pw-09's slow net
into u_sheet_align was one of these.

Recovery. The recovery judged its swaps on the old routes. The downsizing
took setup from +22.6 to +18.6 ps on the old wires and to +8.4 ps once its
2,732 nets were routed again and extracted, and it left slews over the
limit. The routed repair after it found 84 slew violations and took setup
back to +21.8 ps, and the scan paths' hold pass, which frees scan_en, found
208 more on the scan enable tree, whose cells the recovery had sized down
while scan_en was held at 0 and their slack was infinite. Together they
inserted 127 buffers (load_slew from 40 to 165) and sized 262 cells.

4. Where the buffers came from
==============================

The table counts the buffers and inverters of the final layouts by the
prefix that each repair gives its cells, after each stage of pw-10 and in
release 1.4's final layout.

================  ============  =======  ==========  =======  =======  ========
Prefix            Release 1.4   Placed   Clock tree  Routed   Eco      Recovery
================  ============  =======  ==========  =======  =======  ========
input             208           0        557         557      557      557
output            207           0        209         209      209      209
rebuffer          2,080         2,279    2,582       2,532    2,532    2,532
load_slew         27            44       36          40       40       165
remap             76            64       62          78       78       78
hold              3,733         130      1,514       2,047    2,157    2,169
================  ============  =======  ==========  =======  =======  ========

The repair and port buffers grew from 3,528 to 4,546. Of the 1,018 more,
349 are input port buffers that buffer_ports added in the clock tree stage
to pix_tdata and cal_tdata. In release 1.4 those ports drove a buffer that
placement's repair had put in, and buffer_ports passes over a port that
already drives one. In release 1.5 they drive the isolation AND gates
instead. 452 are rebuffer cells of setup repair, 168 more after placement
and 303 more after the tree. Followed to the first cell that is not a
buffer, 906 of them end in the lanes against 528, and 550 in the output
FIFO against 440, and the fan-outs of pix_tvalid and cal_tvalid to the
isolation gates hold 82 against 16. 125 are load_slew buffers of the
routed repair in the recovery stage, on the slews that downsizing left.

The clock tree below the gates grew from 919 to 951 buffers because each
of the 40 new gates drives a tree of its own: the layout holds 335 root
buffers of gated nets against 293. The leaf buffers fell from 788 to 758,
and the whole tree from 1,224 to 1,179 buffers, since the 827 flops that
moved behind gates took their leaves with them.

5. Changes made
===============

The flow reads the parasitics after the constraints in every routed stage
(spef_after_sdc). The recovery leaves port buffers at the drive and Vt
that the repairs gave them, keeps a smaller drive only while its output
slew stays under 150 ps, and after the new routes are extracted takes back
each slower twin and smaller drive on a path below its margin, in up to two
rounds. The margins after routing follow from the gap of section 2, that
is 15 ps and 2 ps, and were 21 and 23 ps. Holding every port buffer at the
cell that buffer_ports gives it was tried as well and dropped (run record
pw-11).

6. Not checked
==============

The gap was read in the functional mode at SS only. Shift-mode setup and
hold at FF were not compared by endpoint.
