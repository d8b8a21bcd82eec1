============================================
Run 002: supply rail under the keep-out edge
============================================

A rebuild from a clean folder, after the RTL had changed, failed the flow's supply check on the VDD net. The grid
check found tap cells in the row just below the keep-out whose supply pins touched no rail.

::

   [WARNING PSM-0038] Unconnected shape on net VDD at (2544.260um, 1411.440um) - (2544.720um, 1411.920um), layer: met1.
   check: FAIL VDD grid is broken: PSM-0069

The keep-out's south edge had landed 0.3 um above a row boundary. The met1 rail on that boundary reaches 0.24 um
to either side of it, so it overlapped the met1 routing blockage and the grid generator cut it over the whole
width of the keep-out. In the earlier run the edge had fallen far enough from a boundary by chance.

The floorplan script now puts the keep-out's south edge 0.5 um above the row boundary below the nominal edge, and
the square grows to match, so it always covers the quarter-height square. The row boundary's rail stays 0.26 um
clear of the blockage. A first version took the boundary below the nominal edge before adding the 0.5 um, which
left the square 0.18 um short of a quarter of the height, and the floorplan check failed it.

=========================  ===================  ===================
Figure                     Run 002              Run 003
=========================  ===================  ===================
Keep-out side              470.67 um            473.14 um
Quarter of the die height  470.67 um            470.65 um
VDD grid check             fail                 pass
=========================  ===================  ===================

Timing was not taken in run 002, since the flow's checks stopped it.
