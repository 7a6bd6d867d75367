R18: release run of 1.1
=======================

The release run is one ``make signoff`` from a fresh clone of commit 364d09e, with ``build/`` an empty folder and
the locked limits beside the checkout. It built every stage from synthesis to the filled GDS and the hand-off
views, ran the sign-off command in full with ``--record``, and then every own check. It took 47 minutes 9 seconds
of wall time and ended with exit status 0. Its layout is R16e's up to the route; the first ECO round now also
buffers the net that failed R17 (709 cells changed in all, most of them the clock skew step), and the second
changed 8 cells.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 123 s
        note: not a full proof: 183 of 22202 compare points rest on 20000 random cycles
        (u_accum.u_scatter.g_lane[0].u_lane.tap_value[10], ... and 180 more)
    PASS  electrical   28 of 28 items passed, 149 s
    PASS  slack        63 of 63 items passed, 176 s
    OPEN  mutants      1 of 2 items passed, 840 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  ir           2 of 2 items passed, 910 s
        note: static, with ideal supplies: VDD at the 4 points of power.sources; VSS at the 4 points of power.sources
    PASS  lvs          11 of 11 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 1850 s
    SIGNOFF OPEN microburst (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
      faults, record

The equivalence check passes, but not on a proof alone: the 183 compare points of the lanes' ``tap_value``
products rest on 20,000 random cycles. The mutant survivors are the five of release 1.0 (10, 17, 19, 22 and 23),
each with its reason in ``signoff/pending``; the RTL change left the draw as it was.

Own checks
----------

Every own check passes and fails on each of its cases::

    floorplan check: passed
    scan shift: PASS, 8 chains, 2398 shift cycles
    layout check (cells): passed
    layout check (clocks): passed
    ok     every shape of microburst and its instances, fill included, lies inside the die (0.00 0.00 2468.16
      1761.48 um, from the DEF die area) on all 40 layers
    layout check (gds): passed
    abstract check: passed
    feed point check: passed, the sign-off sources are the feed points of the power grid (VDD 4, VSS 4)
    layout cases: 21 of 21 as they must be

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R15 (release 1.0)
     - R18 (release 1.1)
   * - setup slack, slow corner, func and bist / shift
     - +0.540 / +13.96 ns
     - +0.633 / +14.13 ns
   * - hold slack, fast / typical / slow
     - +0.065 / +0.164 / +0.334 ns
     - +0.062 / +0.123 / +0.178 ns
   * - clk skew and insertion, slow, own check
     - 0.256 / 2.444 ns
     - 0.233 / 2.389 ns
   * - power at the workload's peak window (typical) / static drop
     - 116.6 mW / 0.35% (4.2 mV)
     - 117.3 mW / 0.34% (4.1 mV)
   * - router markers, wire, vias
     - 0, 3.87 m, 422,130
     - 0, 3.73 m, 416,813
   * - extent of the GDS against the outline (0, 0) to (2,468.16, 1,761.48) um
     - (-0.24, -0.63) to (2,468.40, 1,762.11) um
     - inside, on all 40 layers
   * - nets across the channel, budget
     - 404, 364
     - 340, 356
   * - routed channel at its busiest row: signal / clock / supply / free tracks
     - 422 / 11 / 12 / 31 (R12)
     - 374 / 14 / 12 / 68
   * - Activ density, global and lowest window (GDS stage)
     - 35.9% and 25.1%
     - 35.4% and 25.0%
   * - spare share, farthest flop; decap share
     - 2.13%, 103.9 um; 33%
     - 2.13%, 100.9 um; 38.5%
   * - synthesized cells, standard-cell area
     - 36,365, 792,784 um2
     - 36,784, 796,251 um2

The routed channel was measured with ``scripts/channel_tracks.tcl`` on the release database. Its 68 free tracks
at the busiest row are 37 more than the 31 at which the channel has been seen to route, and 3 fewer than that
margin and the ECO reserve of 40 together, because 34 signal tracks there carry nets that the count does not see
(18 on R12). The count itself, 340 against 356, passes the flow check.

Not checked: the Activ window keeps a few tenths of a percent over the kit's minimum by the GDS stage's own
estimate; no chip-level TopMetal2 landing was drawn against the 25 um feed straps that the integration notes now
allow.
