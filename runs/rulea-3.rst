rulea-3: the trunk nets of the rule a exceptions routed again
=============================================================

rulea-2 left a copy of eco-3's database at 0 router violations, with antennas and rules b and c at 0, but
with 9 rule a exceptions. This run routes the 9 trunk nets that carry them again on Metal4-Metal5, with the
rest of the trunk and the signal wires around them held. The pass ends at 0 router violations and 0 rule a
exceptions, and antennas and rules b and c stay at 0. The whole sequence was then run again from eco-3's
``6_final.odb`` and gave the same databases byte for byte. The trial lies in a scratch folder
outside the tree, and nothing in the flow has changed.

Cause
-----

``scripts/compliance.py``, run with its listing limit lifted, puts the 9 exceptions on 9 nets, one run each.
All 9 belong to the trunk-only markers of rulea-1's trunk route (Metal4 spacing and one minimum area, each
on one net), and each run covers its own net's markers. The tenth net of those markers has no exception. At
``eco_clock_split_net_18``, for example, the trunk route had left the pin's stack southwards on Metal4 and
come back north on the next track, 0.28 um from the landing, and the marker lies beside the landing. The
signal pass of rulea-2 ran on Metal2-Metal5 and could move the trunk, so it cleared such markers by taking
the net from the pin through Metal2 and Metal3, up to 17.66 um beyond the cell.

Method
------

On a copy of rulea-2's ``trial2/pass5.odb``, ``scripts/trunk_again.tcl`` removes the wires of the 9 nets and
holds the other 591 trunk nets. It also holds every signal net whose pins' bounding box, grown by 2 um,
reaches a region. The regions are the exception runs and the trunk-only markers, grown by 30 um, and the
bounding box of each net's pins, grown by 5 um. The pin boxes are included because a net that is routed
again gets a new stack on every pin, not only at its exception. That holds 7,424 signal nets. A net is held
as in rulea-2, by a FIXED copy of its first via in front of its wire (``scripts/trunk_wires.tcl``, unchanged).
The route runs with ``set_routing_layers -signal Metal4-Metal5`` and at most 8 iterations. Afterwards the
signal nets are released by a ROUTED copy, and the 9 nets are held with the rest of the trunk.

The router cleared its 75 markers in two iterations. ``scripts/changed_wires.py`` compares every net's wire
with the start and finds exactly the 9 nets changed. The held nets are unchanged behind their copies, and
none of the other 95,512 signal nets was ripped up, so no signal net came back confined to Metal4-Metal5.
At ``eco_clock_split_net_18`` the wire now leaves the stack east on Metal4 and turns north on the next
track. The planned second pass was not needed. It would route the markers' signal nets again on
Metal2-Metal5 around the held trunk (``scripts/signal_again.tcl``).

.. code-block:: text

   [INFO FLW-0951] 9 trunk nets to route again, 35 regions
   [INFO FLW-0952] held: 591 trunk nets, 7424 signal nets (0 without a via to hold by), in 8 s
   [INFO DRT-0199]   Number of violations = 75.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0953] trunk pass took 828 s
   PASS rule a: 0 exceptions on 600 trunk nets, 0 unrouted
   PASS rule b: 0 exceptions among 10160 padded instances
   PASS rule c: 0 shapes on reserved tracks, 0 signal nets unrouted
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

   wires against the start:
   signal same 95512
   signal same behind 2 front vias 7424
   trunk changed 9
   trunk same behind 1 front vias 591

Figures
-------

All runs used 3 threads, with a 12-thread build running beside them.

.. table::

   ==============================================  ===================  ===================
   Figure                                          rulea-2, signals     rulea-3, exception
                                                   again                nets again
   ==============================================  ===================  ===================
   router violations                               0                    0
   trunk nets, flow's and report's sets            600, agree           600, agree
   trunk shapes checked                            43,027               44,882
   runs below Metal4                               2,735                2,741
   of them pin access                              2,726                2,741
   rule a exceptions                               9                    0
   rule b: padded instances, pairs, misses         10,160, 17,296, 0    10,160, 17,296, 0
   rule c: tracks, Metal5 signal shapes, misses    1,023, 50,307, 0     1,023, 51,324, 0
   antenna nets and pins                           0, 0                 0, 0
   time at 3 threads                               1,040 s + 1,037 s    828 s more
   ==============================================  ===================  ===================

The via copies add 1,800 shapes to the trunk's count and 987 to the Metal5 signal shapes. The 9 nets' new
wires add 55 and 30. The 828 s are 291 s of pin access and iterations of 254 s, 253 s and 2 s.

Stage after the ECO
-------------------

The scripts in ``scripts`` would make the stage in this order (``chain.sh``). The first two are rulea-1's
and rulea-2's scripts with only their paths changed. The repeat from eco-3's ``6_final.odb`` gave rulea-1's
trunk route, rulea-2's ``pass5.odb`` and this run's database again, equal byte for byte.

.. table::

   ========================================  ===============================================  ==========
   Script                                    Work                                             Repeat
   ========================================  ===============================================  ==========
   ``trunk_alone.tcl``                       every trunk net routed alone on Metal4-Metal5,   1,043 s
                                             2 iterations (rulea-1)
   ``signal_markers.tcl``                    the signal nets of its 318 markers again on      830 s
                                             Metal2-Metal5, trunk as routed (rulea-2)
   ``compliance_all.py``, ``regions.py``     rule a exceptions with every run listed, and     5 s
                                             the trunk-only markers of the same nets
   ``trunk_again.tcl``                       this run                                         825 s
   ``signal_again.tcl``                      only if markers remain, not run                  n/a
   ========================================  ===============================================  ==========

``trunk_wires.tcl`` holds the wire procedures that the Tcl scripts source. ``antennas.tcl`` and
``changed_wires.py`` only measure. Before the scripts can go into the flow, their paths must come from the
flow's variables. ``regions.py`` stops on a report without exceptions, where the stage must skip the last
passes instead. ``compliance_all.py`` lifts the listing limit by rewriting ``compliance.py``'s source as it
loads, which an option of the report should replace. The passes call ``detailed_route`` directly, without
the flow's seed and process node arguments.

Unchecked
---------

- 600 trunk nets keep one copy of their first via and the 7,424 held signal nets keep two, in the place of
  the via they copy. They add no new geometry, but their effect on extraction and on the sign-off checks
  was not looked at.
- Timing, the sign-off tool and the kit's DRC deck were not run on the database. The violations are the
  router's own count.
- The router wrote no report of the 75 and 2 markers of its first two iterations, so their layers and nets
  are not known.
- The route of ``signal_again.tcl`` never ran. Its check that the trunk is held failed as intended on a
  database with a free trunk (FLW-0954). The check of ``trunk_again.tcl`` on its regions failed as intended
  on a signal net's name (FLW-0950).
- The margins of the held regions (2, 5 and 30 um) were not compared with others. The stage has not run
  from ``eco.tcl`` or through ``make``, and no antenna repair followed it, since the check found none.
