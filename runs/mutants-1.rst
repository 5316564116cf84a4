mutants-1: first mutant run
===========================

``signoff run signoff/tarboro_cfp.toml --only lock,design,bench,mutants`` from a clean clone, as CI runs it (241 s). Both bars pass: the bench catches at least 26 of the 30 mutants drawn over all modules and at least 14 of the 20 in control logic. Eight mutants survive. Each one still needs a better test, and none has one yet.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Why no run sees it, and the test that would
   * - 6
     - pixel-power limit constant, bit 34, in ``cfp_pixel_accumulator``
     - no case reaches the 2\ :sup:`23` - 1 clamp of the pixel power. A perfusion case with full-scale residuals at length 16 and a small ``DECIMATION`` would.
   * - 11
     - divider remainder difference, bit 17 stuck at 0
     - not analysed yet. The cases may never give a remainder that large.
   * - 30
     - the lane reads the sums memory at pulse 3 too
     - that read is never used and the sweep has already been cut off, so only power changes. It needs a proof, not a test.
   * - 90, 108
     - lane clock gate held open
     - power only. The same holds, since the gate's enable decides no output.
   * - 92
     - a start word in the cycle right after an accepted word is no longer dropped
     - no case puts ``bf_first`` on the second of two back-to-back words. A stream-error case with that word would.
   * - 96
     - read-out line bit 4 stuck at 0
     - no read-out has ``LINES_PER_FRAME`` above 16. A perfusion case with 32 lines (``DECIMATION`` 32 or more) would.
   * - 100
     - the APB side's post-reset hold-off counter no longer saturates
     - not analysed yet.
