# ECO settings: the routed database it starts from, SPEF files of a sign-off run to start from in place of the
# kit's extraction, the latest clock arrival at the slow corner that pad removal aims at (ns), and rounds
ECO_ODB ?= 6_final.odb
ECO_SPEF_DIR ?=
# (closing-1: the latest tap, the estimator's sixth, at 2.847 ns under a pad of the trunk's prediction)
ECO_CLOCK_TARGET ?= 2.75
# clock skew that the pads ahead of early taps aim at, ns, under the 0.6 ns limit (closing-1: 0.655)
ECO_SKEW_GOAL ?= 0.5
# Three rounds: the flow repairs on the global routes at sign-off's RC, so the routed database starts near
# sign-off's slack, but closing-2's second round left a pixel memory's read data at -0.310 ns, which the
# third takes up by pads on its capture leaves
ECO_ROUNDS ?= 3
# round to start from, with the database of the round before in place (a restart after a stop)
ECO_FIRST_ROUND ?= 1
# slew and capacitance margins of repair_design in percent, a round each: 30 left an SRAM address slew and an
# SRAM read-data load over their limits (signoff-2)
ECO_MARGINS ?= 50 50 50
# setup margin of repair_timing in ns, a round each: 0.15 in the last of four rounds left +0.050 ns at sign-off;
# with two rounds the last starts further off and moves more nets
ECO_SETUP_MARGINS ?= 0.2 0.2 0.2
# latest clock arrival at the slow corner, ns, that pads may reach, under the 3.0 ns limit by the most that a
# round's reroute moved the latest sink (tree-1: pads on capture leaves followed a latest sink at 3.167 ns)
ECO_INSERTION_GOAL ?= 2.9
# setup slack in ns kept on the outputs of registers whose leaf or tap gets a pad
ECO_CAPTURE_MARGIN ?= 0.2
# hold margin of repair_timing in ns, over the flow's 0.05 ns
ECO_HOLD_MARGIN ?= 0.1
# Setup and hold slack in ns that the ECO leaves at every corner for the trunk passes, which follow it without a
# repair: three times their largest cost in release 1.0 (0.006 ns of fast-corner hold). The eco-run recipe does
# not pass it by name, hence the export.
export ECO_TRUNK_MARGIN ?= 0.02
# antenna repair rounds, each with a reroute (one left 1 net of 65 in round 3)
ECO_ANTENNA_ROUNDS ?= 3
# capacitance scale by corner, as sign-off's maximum and minimum RC corners have it
ECO_RC_SCALE ?= slow 1.12 fast 0.88
# threads, fixed so that a rebuild repeats the run
ECO_THREADS ?= $(NUM_CORES)
