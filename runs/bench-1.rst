bench-1: first bench run on the full RTL
========================================

``signoff run signoff/tarboro_cfp.toml --only lock,design,bench`` passed with all ten runs of ``tb/tarboro_cfp_tb.sv`` on the RTL, at ``NUM_LANES`` = 4.

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        14 of 14 items passed
   bench_lane_msamples_per_s 60.002
   note: the runs took 596 s in all; over 40 s makes gatesim and mutants slow

The RTL simulates at about 1,000 clock cycles per second under Verilator (5 to 14 us of simulated time per second). A profile puts the time in the lanes' carry-save trees, which the column-wise reduction spells out bit by bit, and the Verilator build is about 700 MB of C++. The runs need about 5 ms of simulated time in all, so they must become about 15 times faster before mutant testing and gate simulation can run in CI. The trees are being rewritten with whole-vector 3:2 compressors.

.. list-table:: Run times (wall clock, one thread)
   :header-rows: 1

   * - Run
     - Simulated
     - Wall
   * - ``+case=apb``
     - 153 us
     - 20 s
   * - ``+case=weak``
     - 181 us
     - 38 s
   * - ``+case=workload``
     - 262 us
     - 52 s
   * - ``+case=stream_errors``
     - 311 us
     - 62 s
   * - ``+case=config_change``
     - 461 us
     - 56 s
   * - ``+case=stalls``
     - 364 us
     - 66 s
   * - ``+case=perfusion_lines``
     - 844 us
     - 78 s
   * - ``+case=perfusion_flat``
     - 1.3 ms
     - 228 s
   * - ``+test=resets +seed=1``
     - 364 us
     - 56 s
   * - ``+test=reset_sweep +seed=2``
     - 1.2 ms
     - 125 s
