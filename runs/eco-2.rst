eco-2: ECO rounds 2 to 4, a session each
=========================================

eco-1's ``6_eco_round1.odb`` taken on by ``make eco-run ECO_FIRST_ROUND=N`` (``flow/eco`` as committed, 12
threads). Each round now runs in a session of its own, from the database that the round before wrote: in
eco-1 the second round crashed (SIGSEGV) in ``global_route -end_incremental`` in the session that had routed
the first.

.. table::

   =====  ============================================  ======================================================
   Try    What it showed                                Change that followed
   =====  ============================================  ======================================================
   1      round 2 alone routed clean in 25 min; the     the session runs a copy of the script: OpenSTA reads
          session then stopped on ``invalid command     it line by line as it runs, and it had been edited
          name "}"`` after ``write_db``                 meanwhile
   2      round 2 routed reads -0.100 ns, with 8 slew   round 3 repairs with 30% slew and capacitance margins
          and 54 capacitance misses: the Steiner        (a trial on round 2's extraction left 1 and 1)
          estimates of repair understate routed nets
   3      round 3 repaired to +0.008 ns and read        round 4 repairs to 0.15 ns of setup margin; antenna
          -0.088 ns routed; one antenna round left 1    rounds up to three; the routed database is written
          net of 65; fill then stopped on DPL-0033      ahead of fill, and fill runs without the padding
          (16 padded cells next to fill)
   =====  ============================================  ======================================================

Rounds
------

The kit's extraction, capacitance scaled as sign-off's corners are (eco-1), slow corner unless named:

.. code-block:: text

   [INFO FLW-0990] round 2, routed, slow corner: setup WNS -0.769 TNS -3.029, hold WNS -0.024 TNS -0.024
   [INFO FLW-0990] round 2, routed, fast corner: setup WNS 3.246 TNS 0.000, hold WNS -0.064 TNS -0.339
   [INFO FLW-0991] round 2, routed: 14 slew and 64 capacitance violations
   [INFO FLW-0990] round 2, after repair, slow corner: setup WNS 0.005 TNS 0.000, hold WNS 0.080 TNS 0.000
   [INFO FLW-0991] round 2, after repair: 7 slew and 58 capacitance violations
   [INFO FLW-0980] 102451 signal nets unrouted for a route afresh
   [INFO DRT-0199]   Number of violations = 25763.   (then 4685, 4174, 59, 0; 25 min)
   [INFO FLW-0990] round 3, routed, slow corner: setup WNS -0.100 TNS -0.552, hold WNS 0.065 TNS 0.000
   [INFO FLW-0990] round 3, routed, fast corner: setup WNS 3.231 TNS 0.000, hold WNS -0.014 TNS -0.014
   [INFO FLW-0991] round 3, routed: 8 slew and 54 capacitance violations
   [INFO FLW-0990] round 3, after repair, slow corner: setup WNS 0.008 TNS 0.000, hold WNS 0.065 TNS 0.000
   [INFO FLW-0991] round 3, after repair: 1 slew and 1 capacitance violations
   [INFO DRT-0199]   Number of violations = 26024.   (then 4637, 4389, 48, 6, ..., 0; 30 min)
   [INFO ANT-0002] Found 65 net violations.
   [INFO GRT-0015] Inserted 161 diodes.
   [INFO DRT-0199]   Number of violations = 2801.    (then 149, 88, 0; 15 min)
   [INFO ANT-0002] Found 1 net violations.
   [INFO FLW-0990] after the ECO, slow corner: setup WNS -0.088 TNS -0.284, hold WNS 0.065 TNS 0.000
   [INFO FLW-0990] after the ECO, fast corner: setup WNS 3.267 TNS 0.000, hold WNS 0.024 TNS 0.000
   [INFO FLW-0991] after the ECO: 1 slew and 2 capacitance violations

Each round routes every signal net afresh (eco-1, tries 5 to 7), so every net's parasitics move, not only
the repaired ones: the slack read after the route lay 0.10 ns under the repair's estimate in both rounds.
The 30% margins of round 3 added 210 buffers and took the slew and capacitance misses from 62 to 3. In the
trial on round 2's extraction, the two left were an SRAM address slew and the capacitance on an SRAM read-data
output (limit 60 fF).

Round 4
-------

Round 4 repaired to 0.15 ns of setup margin, then routed afresh (26 min) and ran three antenna rounds (159, 7
and 1 diodes):

.. code-block:: text

   [INFO FLW-0990] round 4, routed, slow corner: setup WNS -0.088 TNS -0.346, hold WNS 0.063 TNS 0.000
   [INFO FLW-0990] round 4, routed, fast corner: setup WNS 3.268 TNS 0.000, hold WNS 0.025 TNS 0.000
   [INFO FLW-0991] round 4, routed: 1 slew and 2 capacitance violations
   [INFO FLW-0990] round 4, after repair, slow corner: setup WNS 0.162 TNS 0.000, hold WNS 0.063 TNS 0.000
   [INFO FLW-0990] round 4, after repair, fast corner: setup WNS 3.268 TNS 0.000, hold WNS 0.052 TNS 0.000
   [INFO FLW-0991] round 4, after repair: 1 slew and 1 capacitance violations
   [INFO FLW-0980] 102764 signal nets unrouted for a route afresh
   [INFO GRT-0015] Inserted 159 diodes.
   [INFO GRT-0015] Inserted 7 diodes.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO ANT-0002] Found 1 net violations.
   [INFO FLW-0990] after the ECO, slow corner: setup WNS 0.050 TNS 0.000, hold WNS 0.060 TNS 0.000
   [INFO FLW-0990] after the ECO, fast corner: setup WNS 3.270 TNS 0.000, hold WNS 0.038 TNS 0.000
   [INFO FLW-0991] after the ECO: 1 slew and 1 capacitance violations

The antenna net left is ``u_estimator/meta_q[1019]``: Metal2 at a cumulative ratio of 377 against 200 at
``u_estimator/meta_q[958]$_DFF_PN0_/D``; the second and third repairs each ended with one net over. The stage wrote
``6_1_fill.odb``, and ``make do-6_report do-gds`` gave the GDS at 18:00, 3 h 25 min after round 2 started.

signoff-2 then found no patch on any wire: the stage had run its final extraction ahead of ``write_db``. With
the extraction moved after it (98d14f8), round 4 ran again from the same ``6_eco_round3.odb``. It repeated
every figure above to the picosecond, and its routed database has patches on 69,043 of 102,883 wired nets
(``odb.dbWireDecoder``, RECT records). Sign-off has not run on it yet.
