.. ============================================================================
.. README.rst    table of layout and sign-off runs
.. ============================================================================

==================
fayette_lin runs
==================

1. Runs
=======

Each row is one run of the flow or of the sign-off command on the full-size
design (eight lanes, twelve SRAMs). Timing is at the slow corner for setup and
the fast corner for hold, in ps. Runs that decided something have a record
in this folder, named after the run.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - syn-01
     - 7024af4
     - synthesis
     - 1 (estimate)
     - 0
     - -
     - -
     - -
     - 15,827
     - syn-01.rst
   * - place-01
     - 27ba4ec + draft row controller
     - placement
     - +14.04
     - 0
     - +0.28
     - 0
     - -
     - 17,380
     - place-01.rst
   * - place-02
     - 7024af4
     - placement
     - +17.65
     - 0
     - +0.21
     - 0
     - -
     - 17,370
     - place-01.rst
   * - fn-01
     - 7024af4
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - fn-01.rst
   * - fn-02
     - 8827bf2
     - bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
     - fn-02.rst

Area is the standard-cell and macro area that the tool reports (the SRAMs
are 8,256 um2 of it). Overflow is that of the global route estimate at the
end of placement, after the router's extra iterations.
