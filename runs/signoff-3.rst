signoff-3: whole sign-off run on eco-3's database
=================================================

``signoff run signoff/tarboro_cfp.toml -j 12 --record`` on eco-3's ``6_final.odb`` and ``6_final.gds``
(commit 10576b5's flow, the deck's extra rules left out as at release), then ``make -k own-checks
own-checks-bad`` on the same database. The first run took 19 minutes:

.. code-block:: text

   SIGNOFF FAIL tarboro_cfp (not signed off): 25 passed; failed: routing, antenna, drc, electrical; not applicable: frozen, rebuilt, levels, faults, record

Each of the four failed only on its pending row, with every other item passing:

.. code-block:: text

   fail pending/*: nothing fails under the pending row tarboro_cfp:antenna: remove the row
   fail pending/*: nothing fails under the pending row tarboro_cfp:electrical: remove the row
   fail pending/*: nothing fails under the pending row tarboro_cfp:routing: remove the row
   fail pending/*: nothing fails under the pending row tarboro_cfp:drc: remove the row

The four rows were removed and the whole run was made again on the same files (signoff-3b, below).

Timing
------

.. table::

   ======  ==========  =============  ============
   Mode    Corner      Setup (ns)     Hold (ns)
   ======  ==========  =============  ============
   func    slow        +0.120         +0.057
   func    typical     +2.359         +0.077
   func    fast        +3.223         +0.043
   shift   slow        +4.750         +0.057
   shift   typical     +6.200         +0.077
   shift   fast        +7.027         +0.043
   ======  ==========  =============  ============

TNS is 0 at every corner in both modes. The ECO's own extraction read +0.120 ns setup and +0.043 ns fast hold
(eco-3), the same as sign-off to the picosecond. Worst setup path: ``g_lane[1].u_lane/imag_sum[0]`` to
``g_lane[1].u_lane/new_imag[35]``.

Items that failed in signoff-2
------------------------------

.. table::

   ==========  ==============================================================================================
   Check       Now
   ==========  ==============================================================================================
   routing     0 opens of 103,536 signal nets, 0 shorts, 0 rule violations: the patches stay with the
               extraction after the last ``write_db``, and the 10 spacing misses went with them
   drc         590 rules of the main deck, no marker
   antenna     0 nets
   electrical  0 pins over at every corner; worst slew ``A_MEN`` of ``u_perfusion/g_pixel[0]``'s SRAM 0.413
               ns against 0.595, worst load ``A_DOUT[8]`` of ``g_pixel[1]``'s 44.0 fF against 64, worst
               fanout 4 against 8
   ==========  ==============================================================================================

.. code-block:: text

   ir drop/VDD pass 0.14217 % (at most 3), 1.71 mV at clkbuf_leaf_30_u_estimator/clock_tap_u_estimator_7_net_034959
   ir drop/VSS pass 0.15825 % (at most 3), 1.9 mV at clkbuf_5_7__f_clock_tap_band1_3_net_035022
   lvs top/tarboro_cfp pass compared 602489 instances, 104212 nets and 318 ports

Own checks
----------

.. table::

   ===============  ==============================================================================  ======
   Script           Result                                                                          Target
   ===============  ==============================================================================  ======
   scan shift       9 chains, 1,051 flops each on ``clk`` and 133 on ``apb_clk``, every bit back    pass
   reset xcheck     no unknown on ``res_valid``, ``apb_pready``, ``apb_pslverr`` after reset,       pass
                    synthesized and final netlists
   utilization      0.503 at the floorplan, 0.553 now (+4.9 points)                                 pass
   clock skew       slow: insertion 2.951 ns, skew 0.421 ns, SRAM pins -0.124 to +0.062 ns;         pass
                    typical: 1.990 ns, 0.291 ns, -0.090 to +0.076 ns (nominal RC, added after
                    the first run); fast: 1.441 ns, 0.236 ns, -0.066 to +0.077 ns
   current density  Metal1 at 1.90 (VDD) and 1.87 (VSS) times the LEF's limit, next to the          fail
                    rail stack at (1388, 1444) um
   compliance       rule a 115 trunk runs below Metal4 beyond 5 um of a pin; rule b 0 among 10,160  fail
                    padded cells; rule c 0
   ===============  ==============================================================================  ======

Each bad input failed as it must (``own-checks-bad``, 15 minutes in all).

signoff-3b
----------

The same command on the same files with the four rows removed from ``signoff/pending`` (22 minutes):

.. code-block:: text

   SIGNOFF PASS tarboro_cfp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its notes that bound the result: DRC ran without the deck's extra rules and without density; the SRAMs are
black boxes to DRC and LVS; ``equiv`` compares with ``scan_en`` and ``test_mode`` at 0, and 14 of 28,647
compare points rest on 20,000 random cycles, not a proof. The figures above are the same in both runs, and
``runs/signoff.csv`` holds this run's.
