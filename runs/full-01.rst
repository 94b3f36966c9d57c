.. ============================================================================
.. full-01.rst    first whole sign-off run, on route-02
.. ============================================================================

==========================================
full-01: first whole sign-off, route-02
==========================================

1. What was run
===============

`signoff run signoff/fayette_lin.toml -j 8` on the layout of route-02, both
modes, every check. It took about 33 minutes.

2. Result
=========

26 checks passed, three failed. The report's lines on the failures are below.

::

  FAIL  structure    4 of 6 items passed
    fail constant_output: csr_bresp[0], csr_bresp[1], csr_rresp[0], csr_rresp[1]
    fail unread_input: csr_araddr[0], csr_araddr[1], csr_awaddr[0], csr_awaddr[1]
  FAIL  drc          3 of 5 items passed
    fail rule/M6.W.2: 238 of 'Max. vertical width of M6 : 640nm' at (69.85, 10.16) ...
    fail rule/V7.M7.EN.1: 64 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
  ERROR record       runs/signoff.csv has no row for fayette_lin

Setup slack was +11.3 ps and hold slack +4.8 ps over both modes and corners,
and power at full load 74.5 mW with the SRAMs.

3. Diagnosis and fixes
======================

* The bus responses are always OKAY and the register file ignores address
  bits 1:0, as the specification states, so these are listed under
  `[[allow]]` with their reasons. The specification now says so in section
  8.1.
* Every M6 marker sat on a stack from an M5 strap to an M8 strap. The stack
  was as tall as the 1.6 um M8 strap, so its M6 and M7 pads exceeded the
  640 nm width limit and broke the V7 enclosure rule. The stacks now keep
  four rows of cuts. `--only drc,structure,grid` on the rebuilt layout
  (route-03) passed, with 68 of the die's 336 windows checked.
* The record is written by a later whole run with `--record`.
