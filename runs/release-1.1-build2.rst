release-1.1 build 2: branches through channels, and the ECO's last stop
========================================================================

The second release build of release 1.1: ``make signoff NUM_CORES=12`` in a clean clone of ``1f72e9c`` with
``build/`` empty. It carries three fixes of tree-1's failures. A branch from a group's root to its tap now goes
through a channel where its L would cross a macro. The ECO's pads stop at ``ECO_INSERTION_GOAL`` (2.9 ns). The
trunk pass routes trunk nets again where they meet only each other in a marker. The build stopped in the ECO's
second round on a fault of the global router. After the fix (``741c5d4``) the ECO went on from the first round's
database in the same build, so the rest of the build is a trial and not the release run.

Tree and route
--------------

Synthesis, floorplan and placement took 62, 36 and 593 s, the tree 382 s and the route 2,444 s. The tree script
predicted the taps at 2.084 to 2.190 ns, as in tree-1. Estimator tap 6's branch now runs west along the lane 0
channel, up the channel west of the macros and east above the pixel memory, with its buffers at (978, 767) and
(1018, 389) um. On the detailed route the clock net with the most wire over its pins' half perimeter is the trunk's first
(1,938 um for 1,363), and the worst branch or tap net runs 1.5 times its pins' span. In tree-1 the branch took
1,789 um of wire for 382 um of height.

Global routing ended with no overflow on any layer (``GRT-0096``, 30.65% usage), and the detailed route with
0 violations.

ECO
---

Round 1 read -0.647 ns routed, removed 15 of the trunk script's pads over sinks between 3.200 and 2.865 ns (the
pixel memories, the result port, lane 3), and stopped at an estimator sink at 2.865 ns with no pad above it
(FLW-0985). tree-1 had removed 3 and stopped at 3.167 ns. No pad went ahead of an early tap, and 14 went on lane 1's
sums leaves.

Round 2 stopped after its repair:

.. code-block:: text

   [INFO FLW-0994] round 2: 558 routed nets changed, their wires removed
   [ERROR GRT-0267] Net u_perfusion/net36411 has disconnected segments.

The setup repair had removed one buffer between two long-wire buffers of the perfusion unit (``RSZ-0059``), and the
installed global router's incremental mode merged the routes of the two nets into one in pieces. The ECO's setup
repair now leaves the unbuffer move out. The round was run again from round 1's database with that change.

.. table:: ECO rounds, slow setup and fast hold WNS at the kit's extraction (ns)

   =====  ================  ================  ================================
   Round  routed            after repair      pads
   =====  ================  ================  ================================
   1      -0.647 / +0.011   -0.073 / +0.100   15 removed, 14 at leaves
   2      -0.137 / +0.012   +0.026 / +0.100   5 at leaves
   3      -0.164 / +0.081   +0.037 / +0.100   2 at leaves
   =====  ================  ================  ================================

Round 3 bypassed 42 rebuffer cells of round 2's chains on lane 2's add before its repair.

After the ECO:

.. code-block:: text

   [INFO FLW-0990] after the ECO, slow corner: setup WNS -0.077 TNS -0.172, hold WNS 0.205 TNS 0.000
   [INFO FLW-0990] after the ECO, fast corner: setup WNS 2.976 TNS 0.000, hold WNS 0.086 TNS 0.000
   [ERROR FLW-1037] setup slack -0.077 ns at the slow corner, under the 0.020 ns kept for the trunk passes

   g_lane[1].u_lane/new_exponent[2]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.507   10.584   -0.077 (VIOLATED)
   g_lane[1].u_lane/new_exponent[1]$_DFF_PN0_/D (sg13g2_sdfrbpq_2)   10.488   10.536   -0.048 (VIOLATED)
   g_lane[1].u_lane/new_exponent[3]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   10.480   10.528   -0.048 (VIOLATED)

Each route took 0.16 to 0.19 ns of the repair's figure. The failing path is again a lane's add from ``power_sum[0]``
into ``new_exponent``, but the clock no longer runs against it: launch at 2.763 ns, capture at 2.717 ns (tree-1:
0.215 ns against). From the register's output the data path takes 7.39 ns, of which 7.03 ns are a chain of 49
``nand2``, ``nand3`` and ``o21ai`` cells in ``u_add``. That is a ripple carry through all 36 bits of ``power_sum +
power_carry``, although synthesis maps the adders by Yosys's Sklansky map. The repair sizes cells along it but does
not restructure it, so no ECO round can give it the 0.1 to 0.2 ns that each route takes.

The build's synthesized ``u_add`` of lane 1 is 51 cells deep on its longest path and 6,027 um2 (Yosys ``ltp`` and
``stat`` on ``1_2_yosys.v``). The same RTL run by hand through Yosys alone, the Sklansky map followed directly by
yosys-abc's area script at the block's period, is 25 cells deep and 7,573 um2. Run by hand with the flow's sequence,
``synth`` with the map and its own generic ``abc`` and then the area script, the module is 51 cells deep again: the
generic mapping inside ``synth`` turns the prefix tree into a chain before yosys-abc sees the period. With
``-noabc`` added to ``SYNTH_OPERATIONS_ARGS`` the whole block's synthesis (a trial in a work tree, not committed)
keeps lane 1's ``u_add`` at 27 cells deep, but the netlist grows from 92,048 to 99,071 cells (a count of the cell
lines in each netlist), over the 93,000 that sign-off's size check allows. A 36-bit Sklansky add written out with
its prefix levels kept (a probe by hand) maps to 17 levels, 476 cells and 3,945 um2, against 43 levels and 1,992 um2
for ``a + b`` through the same scripts. The lanes' power add is the candidate for such a structure; its cell count
has to fit under the size check.

Clock tree on the ECO's routed database at the slow corner (``scripts/clock_skew.tcl`` run by hand on
``6_eco_routed.odb`` with the ECO's last extraction, ahead of the trunk passes):

.. code-block:: text

   clk      registers   8427     2.480     2.922     2.700   0.442
   clk      SRAMs         10     2.475     2.768     2.657   0.294
   PASS clk insertion 2.922 ns at u_perfusion/pixel_data[41]$_DFF_PN0_/CLK, limit 3.0 ns
   PASS clk skew 0.448 ns, u_perfusion/g_pixel[1].u_pixel_ram/u_macro/A_CLK to u_perfusion/pixel_data[41]$_DFF_PN0_/CLK, limit 0.6 ns

tree-1 read 3.167 and 0.636 ns on its final database. The trunk passes then ran by hand on the ECO's database
(``make eco-trunk`` at 8 threads). Their ``again`` pass routed 24 trunk nets again and left 2 markers, both of a
trunk pad's net against a signal net of lane 3, and none among trunk nets, so no retry ran (no FLW-1043). The
signal pass and the rest of the trunk stage were still running when this record was written, and the typical and
fast corners, sign-off and the other own checks did not run on this build.

.. list-table:: tree-1 and build 2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - tree-1
     - build 2
   * - Latest sink after round 1's pad removal, slow
     - 3.167 ns (no pad above it)
     - 2.865 ns (no pad above it)
   * - Insertion and skew, slow, ECO's routed database
     - 3.167 and 0.636 ns (after the trunk passes)
     - 2.922 and 0.448 ns
   * - Setup after the ECO, slow
     - +0.010 ns
     - -0.077 ns
   * - Skew on the failing path
     - 0.215 ns against
     - 0.046 ns against

Trunk pass retries on tree-1's database
---------------------------------------

The trunk passes ran again on tree-1's ``6_eco_routed.odb`` at 12 threads with the new ``again`` pass. The alone,
markers and again passes repeated tree-1's figures (1,040 markers, 23 exception nets, 6 markers left), and the
short of the perfusion read-out's branch net and the estimator's ``clknet_4_7`` net came back in both retries
(``FLW-1043``) at the same place. The two nets' input pins, of a trunk pad and a leaf buffer, lie in adjacent rows at
the same x, and with Metal4 as the lowest routing layer their via stacks meet on Metal4. Routed alone with Metal3
allowed (a session by hand on tree-1's ``6_trunk_again.odb``), the pair ended with 0 violations, but rule a then
found a 5.67 um Metal3 run at another pin of the estimator net. So the retries do not mend this case, and the pair
has to be kept apart where the tree is placed.
