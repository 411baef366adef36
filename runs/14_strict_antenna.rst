Antennas at the lane boundaries, strict deck
============================================

The top's antenna check in sign-off reads the lanes through their LEF abstract, which
carries no antenna figures for the wires inside the lane, and the kit's antenna deck
credits a diode to a net even where only a higher metal joins it. A net that crosses
the lane boundary can therefore break the antenna rule in the GDS while both pass. To
see whether ours do, we ran the kit's antenna deck once on the flow's whole top GDS
(``build/pce_top/12_final.gds`` of commit ``fae19b6``, the four lanes drawn in full),
from a run-time copy in which no diode is credited at all::

    klayout -b -r strict.drc -rd input=build/pce_top/12_final.gds -rd topcell=pce_top -rd report=build/antenna/top.lyrdb

It took 17 minutes on one thread and wrote no marker: every rule of the antenna table
(``Ant.a`` to ``Ant.i``, cumulative ratios from Metal1 to TopMetal2 and on each via)
passed, for the top's own nets, the lanes' nets and the nets across the boundary.

This is a check of the layout of that commit only. It is not part of ``make signoff``,
since the sign-off command's own antenna check covers each level, and it has no bad
case of its own, so a result of zero is only as good as the deck's reading of our GDS.
