R1: trial synthesis at nine lanes
=================================

The first synthesis of the full RTL (commit 539ff4a) at the slow corner gave 36,318 cells, 6,339 of them
registers, and 587,700 um2 of standard cells besides the twelve macros (2,831,995 um2). Synthesis estimated the
9.434 ns clock as missed by 0.37 ns, on the path from ``ring_rst_n`` into the core's synchronizer of the ring
reset, which is a crossing bounded by the constraints rather than a logic path.

Cells by unit, with every module kept::

    lanes (nine)                   5,066     plan 5,850
    scatter and crossbar           3,331     plan 3,300
    bank units (nine)              7,164     plan 6,750
    memory wrappers (twelve)       4,361
    transform, cross-power, peak   6,003     plan 9,200
    projection                     2,337     plan 1,200
    ingest                           884     plan 900
    readout with divider           5,666     plan 3,500
    sequencer                        356     plan 800
    ring node and transfers        1,381     plan 1,500
    BIST controller                  193     plan 1,800
    total (hierarchical)          36,829

Only nine lanes were synthesized. The bank schedule pairs the pixels of two consecutive two-cycle slots, which
holds only when every footprint is scattered in one slot, so the RTL is built for nine lanes and asserts
it; fewer lanes would need several passes per pixel and a new schedule, reviewed again, before they could be
counted. The count is 13% over the estimate of about 32,000 cells. The lane count stays at nine: fewer lanes would need
several passes per pixel, miss the throughput goal of two cycles per ROI pixel, and leave too little cell area for
the planned floorplan. The excess sits mostly in the divider (3,360 cells for a 40-bit by 24-bit quotient in eight
stages), the projection's taper multiplier and the memory wrappers' read registers and BIST compare. Nothing was
padded or cut.
