==============================
Run 006: routing the floorplan
==============================

This run checked that the floorplan routes before the project's own clock tree and routing scripts exist. The
legal placement of run 005, with both SRAM rows moved so that their top edges lie 0.8 um above a multiple of
6.9 um, went through the flow's stock clock tree, global routing and detailed routing on met1 to met4.

::

   Layer     Resource   Demand   Usage (%)   Max H / Max V / Total Congestion
   met1        834080   118605     14.22%       1 /  0 /  4
   met2        728725   164369     22.56%       0 /  1 /  4
   met3        477523   117930     24.70%       1 /  0 / 10
   met4        351474    44361     12.62%       0 /  1 /  6
   Completing 100% with 0 violations.

Global routing left 24 overflowed tile edges of one track each, none at an SRAM edge or in a macro channel, and
detailed routing ended with no violation. The router listed 19 spacing faults among cells, which it does not
count, for a later look. The hit-buffer channels carry almost no cells, so no soft blockage was added. Timing
after routing, antennas and the power grid's drop were not checked in this run.

===============================  ==========
Figure                           Run 006
===============================  ==========
Global-route overflow            24 edges
Detailed-route violations        0
Runtime, clock tree to route     49 s
===============================  ==========
