# Writes the bad input of the lane edge area check: a top with two lanes of 200 x 60 um, one of them mirrored.
# Each lane has a Metal3 patch of 0.3 x 0.2 um at its pin edge (0.06 um2, under the 0.144 of M3.d), a
# Metal3 landing and patch that only together pass (0.145 um2), and a Metal2 piece that passes only when
# merged with the top's wire that overlaps it. The check must fail on Metal3.d alone.
# usage: python make_case.py OUT.gds
import sys

import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
metal = {name: layout.layer(number, 0) for name, number in
         (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67))}


def box(x1, y1, x2, y2):
    return db.DBox(x1, y1, x2, y2)


lane = layout.create_cell("pce_lane")
for name in metal:
    # a large shape of every metal inside the lane, near its south edge
    lane.shapes(metal[name]).insert(box(10, 1, 150, 3))
lane.shapes(metal["Metal3"]).insert(box(20.0, 0.74, 20.3, 0.94))       # alone: 0.06 um2
lane.shapes(metal["Metal3"]).insert(box(40.0, 0.735, 40.29, 0.945))    # landing, 0.061 um2
lane.shapes(metal["Metal3"]).insert(box(40.19, 0.74, 40.71, 0.94))     # patch, together 0.145 um2
lane.shapes(metal["Metal2"]).insert(box(60.0, 0.0, 60.2, 0.5))         # 0.1 um2 alone
lane.shapes(metal["Metal1"]).insert(box(0, 0, 200, 60))                # outline

top = layout.create_cell("pce_top")
top.insert(db.DCellInstArray(lane.cell_index(), db.DTrans(db.DTrans.R0, db.DVector(100, 200))))
top.insert(db.DCellInstArray(lane.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(100, 100))))
# the top's wire onto each lane's Metal2 piece, overlapping it
top.shapes(metal["Metal2"]).insert(box(160.0, 199.0, 160.2, 200.3))
top.shapes(metal["Metal2"]).insert(box(160.0, 99.7, 160.2, 101.0))
layout.write(sys.argv[1])
