First placement
===============

The first placement ran on the planned floorplan with scan swapped and
stitched, at seven orientations.

.. code-block:: text

    failing endpoints by unit (of the worst 2000)
    u_correlator.tiles[6].u_tile   1 endpoints, worst -0.126 ns
    u_correlator.tiles[0].u_tile   1 endpoints, worst -0.026 ns
    compare slack 0.388 ns from 84 registers (at least 1.0 ns)
    utilization 58.47% (start 53%)

The two failing paths run through a tile's carry-save tree (28 and 34 pins),
so they are logic depth inside a stage, not wire. The compare has 0.388 ns of
setup slack against the 1 ns that the first ECO needs; its path runs about 22
logic levels from the tile scores to the map entry. Both need RTL changes.

Utilization is 58.47%, against the 53% start, as the floorplan derivation
expects (cells 792,443 um2 with taps, macros 3,232,931 um2, core 6,884,903
um2).

The placement density target is 0.5. At 0.6 the placer packed the
correlator band so that the busiest 1% of the routing estimate stood at 1.41
of its target, against 1.24 at 0.5, and placed slack was no better. Slack
varies by about 0.3 ns between placement seeds.

Not checked in this run: clock tree, routing, hold.
