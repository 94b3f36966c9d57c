.. ============================================================================
.. pw-02.rst    release 1.5 trials: the full gating patch
.. ============================================================================

==============================================
Runs pw-02 and pw-03: the full gating patch
==============================================

1. Runs
=======

pw-02 runs the flow with release 1.5's settings (M1, M2, M6) on the RTL
with the whole power patch (commit d991cf3): 45 new clock gates, among
them coarse gates ahead of each lane, the beat sideband, the output FIFO,
the map buffer, the parameter reader and the loop. pw-03 is pw-02 with every
gate that clocks other gates (13) taken to ICGx4 before the tree, to shorten
the branches that the coarse gates head. Both ran in the working checkout
(build folder power_try) and stopped at the global route gate.

2. Results
==========

Synthesis gave 53,484 cells and 14,025 registers (release 1.4: 52,893 and
14,015). The table gives the worst setup slack at SS by stage, in ps.

==================  ===========  ======  ======
Stage               Release 1.3  pw-02   pw-03
==================  ===========  ======  ======
Placement           +6.0         -4.9    -4.9
Clock tree          +0.1         -85.1   -55.1
Global route        +9.8         -26.0   -34.5
==================  ===========  ======  ======

Both stopped before detailed routing, whose gate is -15 ps.

3. Cause
========

The coarse gates put a second gate on the clock path of most flops, and the
tree builder balanced every branch to the deepest. In pw-02 the mean clock
arrival at the registers rose to 357.5 ps at SS on global routes, against
about 293 ps in release 1.4's flow. A lane flop's clock passed four
buffers, the lane's coarse gate, two buffers, the stage gate and a BUFx24
(the coarse and the fine gate each about 40 ps). The port budgets count
from the mean arrival, and the gates of the other branches clock early, so
paths from the ports into gate enables lost what the mean gained. At global
route 271 ends were within 10 ps:

::

  45 g_lane[] -> g_lane[].u_lane.s5_product_upper[]$_DFF_P_/D
  24 out_tready -> u_output_fifo.g_entry[].u_clock_gate.u_icg/ENA
  24 out_tready -> u_output_fifo.read_pointer[]$_DFFE_PP_/D
  19 out_tready -> u_output_fifo.write_pointer[]$_DFFE_PP_/D
  15 galvo_position[] -> u_sheet_align.sample_position_q[]$_DFF_P_/D

The worst, -26.0 ps, runs from out_tready (300 ps budget) into a FIFO entry
gate whose clock arrives at 166.6 ps, 191 ps before the mean. The entry
gate's enable is release 1.4's (a push into that entry), so the loss is the
tree's and not the enable's. The FIFO's pointers, now gated by push and
pop, added the pointer ends.

ICGx4 coarse gates (pw-03) did not shorten the tree: the worst at global
route fell to -34.5 ps. The gate cell was taken back out of the flow.

4. Next
=======

The next trials keep the fine gates and the layout measures and take out,
in one trial, the FIFO's own gates (the FIFO as in release 1.4) and, in a
second, every coarse gate as well.
