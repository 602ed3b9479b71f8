Routes 1 to 5: pin access at the register files and the sensor
===============================================================

The first detailed route (8 contexts, build folder ``pnr``) ended after five
rounds with 1,548 markers, all on M4 and V4, and the router gave up because
the count no longer fell::

    Violations left: 554 Metal Spacing on M4, 324 Short on M4, 308 Lef58SpacingEndOfLine on M4,
      212 Lef58EolKeepOut on M4, 54 Corner Spacing on M4, 28 Cut Spacing on V4, ...
      24 at ( 97.30 2.89 ) - ( 97.37 4.14 ): pins or wires hemmed in by obstructions or supply wires

Counting the markers by x gave 715 at x = 97, 601 at 57 and 203 at 169, which
are three of the eight pin edges of the band macros, and 11 or fewer anywhere
else. The DRC report names signal nets such as ``rdata_out[2]`` against the
macro's VDD and VSS, 15 to 60 nm inside the macro edge. The register file's
pins are 24 nm squares at its edge, some only 24 nm from its own M4 supply
rails. The three bad edges had either an M5 track inside the pin, or a strap
on the track just outside the edge, so the router dropped its V4 inside the
macro and its M4 met the rails. The clean edges had a free M5 track just
outside. Neither ``-spread_off_track`` nor keeping vias in the pins changed
the count (1,564 and 1,564), and the router's own clean-up left 1,514.

Fix in the floorplan: each bank stack moves away from its street, by whole M5
tracks, until the nearest M5 track lies 14 nm outside its pin edge and clear
of the straps. Route 2 (16 contexts) then ended with 26 markers, all at one
bank's east stack, where a few pins still took the first track inside the
edge. An M5 blockage on a strip 30 to 300 nm inside every band pin edge left
one marker in route 3, a short on M5 at the sensor's ``code[3]`` pin, which an
M5 strap covered. The strap offset now steps by tracks until every sensor pin
has a free track (route 4, 0.780 um), which left five spacing markers between
the sensor pins' vias and the sensor's own M4 obstruction, 48 nm from the
pins. With the obstruction 144 nm off the pins, route 5 ended with none.

==========  =======  =======  =======  =======  =======
run         route1   route2   route3   route4   route5
==========  =======  =======  =======  =======  =======
markers     1,548    26       1        5        0
==========  =======  =======  =======  =======  =======

With the obstruction 96 nm off the pins one marker came back, so 144 nm
stays. The floorplan check's obstruction item was then changed to count only
free strips that reach one of the sensor's sides, because the pockets round
the pins can be entered only by a via from above and lead nowhere. Route 5
also showed the routed block at 58.6% utilisation, 7,733 um2 of cells against
the 6,383 um2 that the core was sized for, because the clock tree stage adds
about 7,400 hold buffers.
