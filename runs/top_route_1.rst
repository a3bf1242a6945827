Top route 1: abutted staging RAMs
=================================

The first detailed route of the top (17,067 synthesized cells and four slices
from their routed views) left one marker::

   violation type: Metal Spacing
     srcs: net:_04743_ inst:u_staging.g_ram\[0\].u_ram.u_ram
     bbox = (96.9300, 92.5920) - (96.9660, 92.6400) on Layer M4

The two staging RAMs were stacked with no gap, the upper one's origin at the
lower one's top edge (y = 92.592 um). The RAM's M4 obstruction covers its whole
outline, pins included, so the wire into the lowest pin of the upper RAM ran
at M4 spacing to the lower RAM's obstruction. The same floorplan also put the
RAMs' origins on the row grid (0.27 um) and not on the M4 grid, so their pins
were off the tracks.

Fix: the staging RAMs stand on multiples of the M4 pitch and two macro halos
(4.032 um) apart. Global routing then had less overflow at the RAMs' pin
column too.

.. list-table::
   :header-rows: 1

   * - Run
     - RAM gap
     - Overflow after global route
     - Router markers
   * - route 1
     - 0
     - 18 tracks on 17 gcell edges
     - 1
   * - route 2
     - 4.032 um
     - 7 tracks on 7 gcell edges
     - 0
