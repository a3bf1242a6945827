Slice route 1: router markers at the mirrored RAM column
========================================================

The first detailed route of the slice (8,041 synthesized cells, victim queue of
28) ended with 563 markers after 12 rounds, and the router stopped with "the
count no longer falls". Every marker lay on M4 at the east edge of the two
way RAMs of the west column (x about 8.85 um), between a signal net and the
RAMs' own M4 supply bars::

   violation type: Corner Spacing
     srcs: net:_03146_ net:VDD
     bbox = (8.8520, 22.2480) - (8.8690, 22.2720) on Layer M4
   [WARNING DRT-9910] 563 violations are left after 12 rounds; this layout does not close.

The RAM's pins are 0.024 um wide at its west edge, and the column is mirrored
(MY), so they face east. With the column flush at x = 0.54 um an M5 track
(x = 8.892 um) ran over every pin, and the router entered each pin by a via
whose M4 enclosure reached back to the supply bars, which end 0.024 um inside
the pins. The east column (R0) had no M5 track over its pins, was entered
along M4, and had no markers.

An earlier attempt had stopped before routing: the RAMs' origins were not on
multiples of the M4 pitch, so no pin lay on a track (DRT-0073). Both columns
now stand on the M4 grid.

Fix: the floorplan moves the mirrored column 28 nm east, so its pins lie
midway between two M5 tracks and are entered along M4. The floorplan check
allows a mirrored column up to one M5 pitch off the core edge and a column up
to one M4 pitch below the core's top.

.. list-table::
   :header-rows: 1

   * - Run
     - West column x
     - Router markers
     - Route time
   * - route 1
     - 0.540 um
     - 563, not closing
     - 12 rounds
   * - route 2
     - 0.568 um
     - 0
     - 6 rounds, under a minute
