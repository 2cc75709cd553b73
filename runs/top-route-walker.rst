Top: routing with the walker's bank
===================================

The top routed with 0 violations at ``a6bb7e9``, whose route stage left 2
for the repair stages. With the bank rebuilt from the walker's RTL and its
new clock flow, the same top flow no longer closed: global routing passed,
but detailed routing left hundreds of violations at the spine's mouths, and
repeated calls did not bring the count down. Every run below starts from
the same synthesized top netlist; the thread counts differ, which the flow
was seen not to depend on (the same inputs at 4 and 8 threads gave the same
counts).

Cause
-----

The spine's mouths take the head's buses to the lower bank rows, the rows'
pins out to the channels, and the repeaters and hold buffers of those
buses. The routed top of ``a6bb7e9`` held there with little margin, and
three changes of the bank's timing views each added cells on the way:

* The bank's outputs leave later. Averaged over the pins at SS, the lane
  words' clock-to-output went from 357.8 to 377.7 ps and the responses'
  from 305.8 to 318.1 ps, with the view's clock tree path from 191 to
  206 ps; the request inputs ask 10 ps more setup. The top's setup repair
  put about 840 more repeaters into the channels and the head strip.
* The top's scan chains, stitched by location before its tree, joined flops
  of different clock leaves, and the scan input's hold check, which holds
  in both modes, asked for some 1,600 hold buffers in the head strip
  (608 at ``a6bb7e9``).
* Any change of the top's grid, even the V6 cut pitch alone, gave another
  placement, and the closure at the mouths moved with it.

Runs
----

Counts are the route stage's violations after its last detailed routing
call (the stage passes at most 10 on to the repair stages).

================================================ ========== ===============
Change against the flow of ``a6bb7e9``           Violations Limited by
================================================ ========== ===============
grid with the spine pair (first grid fix)        GR failed  spine M7
V6 cut pitch, M8/M9 at 12 um, no pair            381        mouth under row 0
same, lane registers kept on their bank's side   679        mouth under row 0
same, router's off-track wires and new starts    85         head and row 1-2 mouths
(the router options of ``tools/route_options``)
every mouth counted for less in global routing   242        M7 over the banks
mouths at both ends of row 0 counted for less    133        head mouth
top's chains threaded by clock net after the     195        head mouth
tree (hold buffers 4,166 to 3,220)
M7 pattern moved 0.7 um west (IR) with the above 110        head mouth
================================================ ========== ===============

Not checked
-----------

The router's new starts run within a time cap, so under a loaded machine
one call's count may not repeat; the counts above were each seen once.
