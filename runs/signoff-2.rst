signoff-2: whole sign-off run on the ECO's database
===================================================

``signoff run signoff/tarboro_cfp.toml -j 12 --record`` on eco-2's ``6_final.odb`` and ``6_final.gds``
(commit e0a8f5a's flow, the deck's extra rules left out as at release), then ``make -k own-checks
own-checks-bad`` on the same database. The run took 38 minutes:

.. code-block:: text

   SIGNOFF FAIL tarboro_cfp (not signed off): 24 passed; failed: routing, slack, record; open: antenna, drc, electrical; not applicable: frozen, rebuilt, levels, faults

``slack`` and ``record`` fail only on their pending rows, under which nothing failed any more; the rows are
now removed.

Timing
------

.. table::

   ======  ==========  =============  ============
   Mode    Corner      Setup (ns)     Hold (ns)
   ======  ==========  =============  ============
   func    slow        +0.050         +0.060
   func    typical     +2.503         +0.079
   func    fast        +3.335         +0.038
   shift   slow        +4.157         +0.060
   shift   typical     +5.933         +0.079
   shift   fast        +6.849         +0.039
   ======  ==========  =============  ============

The ECO's own extraction read +0.050 ns setup and +0.038 ns fast hold (eco-2), within 1 ps of sign-off. Worst
setup path: ``g_lane[0].u_lane/sweep_data[60]`` to ``g_lane[0].u_lane/power_sum[27]``.

Failing and open items
----------------------

.. table::

   ==========  ==============================================================================================
   Check       Items
   ==========  ==============================================================================================
   routing     16,450 Metal2, 1,973 Metal3 and 718 Metal4 minimum areas; 8 Metal2 and 2 Metal3 spacings.
               The check's note: "no wire has a patch: extract_parasitics drops them, so write the database
               and the DEF before it". The ECO ran its final extraction ahead of ``write_db``; commit
               98d14f8 moves it after. Each spacing miss lies between two shapes of one net, as a dropped patch
               would leave; not yet shown on the corrected round.
   drc         4 of M2.b and 1 of M3.b, at the places of the router's spacing misses; the other rules of the
               main deck have no marker
   antenna     ``u_estimator/meta_q[1019]`` on Metal2, ratio 377 against 200
   electrical  one pin each: ``A_ADDR[5]`` slew of ``u_perfusion/g_pixel[0]``'s SRAM (0.610 ns against
               0.595), ``A_DOUT[26]`` of ``g_lane[0]``'s sums SRAM (80.1 fF against 64), and the tree
               builder's leaf ``clkbuf_3_1__f_`` in ``g_lane[2]`` at fanout 9 against 8
   ==========  ==============================================================================================

.. code-block:: text

   ir/VDD.log  Percentage drop  : 0.14 %
   ir/VSS.log  Percentage drop  : 0.16 %

Own checks
----------

.. table::

   ===============  ==============================================================================  ======
   Script           Result                                                                          Target
   ===============  ==============================================================================  ======
   scan shift       9 chains, 1,051 flops each on ``clk`` and 133 on ``apb_clk``, every bit back    pass
   reset xcheck     no unknown on ``res_valid``, ``apb_pready``, ``apb_pslverr`` after reset,       pass
                    synthesized and final netlists
   utilization      0.503 at the floorplan, 0.550 now (+4.7 points)                                 pass
   clock skew       slow: insertion 2.914 ns, skew 0.408 ns, SRAM pins -0.109 to +0.048 ns;         pass
                    fast: 1.421 ns, 0.213 ns, -0.057 to +0.071 ns
   current density  Metal1 at 1.89 (VDD) and 1.86 (VSS) times the LEF's limit, next to the          fail
                    rail stack at (1388, 1444) um
   compliance       rule a 123 trunk runs below Metal4 beyond 5 um of a pin, up to 95.5 um;         fail
                    rule b 14 antenna diodes abutting flops; rule c 0
   ===============  ==============================================================================  ======

Each bad input failed as it must (``own-checks-bad``).

Rule a: the global router's guides of such a net lie on Metal4 and Metal5 alone between its pins' g-cells
(``g_lane[3].u_lane/clock_branch_..._034969``: 13 guides, lower layers only at its two pins), and the detailed
router leaves them for Metal3; ``detailed_route`` takes a layer range only for all nets. Rule b: the eight
listed are diodes that the ECO's last antenna rounds placed (``ANTENNA_341`` to ``ANTENNA_476``) without
legalizing them with the padding; round 1's diodes are, and eco-1's round-1 database had no exception.
