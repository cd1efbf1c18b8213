Run 12: routability-driven placement trials, none adopted
=========================================================

Run 11's global route ends its rounds with 68 gcell edges over the adjusted
capacity, all with free physical tracks. The router stops there on its own,
although 94 rounds of the 100 allowed are left. The first routes overflowed
21,769 edges by 34,380 tracks, round 5 left 68 edges over by 69 tracks, and
the busiest area (x 2,277 um, y 1,104 um) stood at 102% of what the router
reckons detailed routing can fill (``tools/excerpts/run12_route.txt``).

After the route stage's repair 50 edges are over, each by one track: 14 in
the lattice fitter (x 2,200 to 2,600 um), 24 in correlator tiles 0, 1, 2, 3
and 7, and the rest in the control registers and the bit sampler. Usage is
44% over the die, so the overflow is local packing, not a lack of tracks.
The placer's own routing estimate put the busiest 1% of gcells at 1.11 of
their target, so we asked the placer to make room for wires there. Each
trial rebuilt the flow from placement at 4 threads in a folder of its own.

.. list-table::
   :header-rows: 1

   * - placement
     - first route
     - after repair
     - last re-route
     - setup (flow)
   * - run 11: timing-driven
     - 68
     - 50
     - 6
     - +0.356 ns
   * - routability-driven
     - 68
     - 50
     - 6
     - +0.356 ns
   * - routability-driven, demand aimed at 0.8 of capacity
     - 83
     - 88
     - 19
     - +0.035 ns
   * - routability-driven, with the router's layer adjustments set first
     - 150
     - 130
     - 22
     - +0.207 ns
   * - routability-driven at 0.9, routes checked from 50% overflow
     - 3.7% of the die above 100%
     - stopped
     - stopped
     - n/a

Plain routability-driven placement gave the same placement: the estimate
stayed under the placer's threshold, so no cell swelled. With the demand
aimed at 0.8 the cells swelled, routes came out fuller than before and the
placer took the swelling back, leaving a worse spread. With the
layer adjustments the placer saw less capacity everywhere and spread the
band's logic into the channels. The last trial was stopped during its
re-route with 11,040 tracks over.

None was adopted. With the gap rows of run 09 and the margins of run 10,
this is the third kind of attempt on the overflow, and it stays in
signoff/pending with its best figure. The detailed router finished every
run with no violation, and sign-off's routing check passed.
