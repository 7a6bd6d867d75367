R8: detailed routing trial on the placement of R7
=================================================

To see what stands between the placement of R7 (commit efb804d) and a routed database, the committed clock tree
and spares stages ran again, and then the route stage with two changes made for this trial only, outside the
flow: every layer adjustment at zero and global routing allowed to finish with overflow. The flow's own route
stage still stops at the global route, as it must.

After the tree and repair on the global routes, timing was met in every scene::

    global route: func_slow   setup worst    0.103 tns     0.000 failing     0
    global route: func_slow   hold  worst    0.227 tns     0.000 failing     0
    global route: func_fast   hold  worst    0.082 tns     0.000 failing     0
    global route: 0 nets over the antenna rules after repair

Global routing left 1,588 overflow (Metal4 1,401). The detailed route then ran for 50 minutes at eight threads
and was stopped after its tenth optimization iteration, not converging::

    violations after each iteration: 39333 109941 92579 72956 78856 51311 39446 29379 25347 22550 15683 21156

    Viol/Layer      Metal2   Via2 Metal3   Via3 Metal4   Via4 Metal5 TopVia1
    Cut Short            0      6      0     38      0    151      0   4450
    Metal Spacing      331      0    263      0    715      0    158      0
    Short              852      0    315      0    838      0  12716      0

Of a sample of 19,723 markers from the seventh iteration, 9,969 lay in spine A, 3,606 at the pin edges of the
macros that face it, 4,986 in the vertical channel and 807 in spine B. Most of the markers left are signal wires
on Metal5 shorted to the grid: its Metal5 straps take 34% of the layer, and their TopVia1 stacks sit on every
strap crossing. Spine A, where five bank macros and the frame buffer bring their pins and the rows are 68% full,
sends its east-west traffic onto Metal5 and meets the straps there.

What this decides: the next floorplan attempt must give spine A room (lower row density or fewer pin edges) and
leave Metal5 more free for signals, for example narrower or fewer straps where the drop allows it, besides the
second north-south path of R3. The trial's database is not kept and nothing of it is committed.
