# Minimum metal area at the lanes' edges, on the whole top GDS with every lane drawn in full.
#
# The sign-off command's DRC of the top reads each lane as a black box of which it keeps only some shapes
# near the top's wiring, and its area rule then judges pieces of lane shapes. This check stands in for that
# rule at the lanes' edges: it reads the flow's merged top GDS, where each lane is the whole lane layout,
# merges each metal's drawn shapes near every lane edge and fails on any merged shape under the kit's
# minimum area (rules M1.d to M5.d of the kit's DRC deck).
#
# usage: python lane_edge_area.py TOP.gds REPORT [LANE_CELL]
# Prints "PASS/FAIL item: text" lines and "lane_edge_area GDS (...): N failed"; exits 1 on any failure or when it
# can't run (no file, no lane instance, nothing to judge).
import sys

import klayout.db as db

# layer, datatype and least area in um2, from the kit's DRC deck (rules M1.d to M5.d)
METALS = {
    "Metal1": (8, 0, 0.09),
    "Metal2": (10, 0, 0.144),
    "Metal3": (30, 0, 0.144),
    "Metal4": (50, 0, 0.144),
    "Metal5": (67, 0, 0.144),
}
# The band on each side of a lane's outline in which merged shapes are judged, and the extra margin read
# around it so that a shape that crosses the band comes in whole
BAND_UM = 5.0
MARGIN_UM = 20.0


def could_not_run(text):
    print(f"lane_edge_area could not run: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) < 3:
        could_not_run("usage: lane_edge_area.py TOP.gds REPORT [LANE_CELL]")
    gds, report = sys.argv[1:3]
    lane_cell = sys.argv[3] if len(sys.argv) > 3 else "pce_lane"
    layout = db.Layout()
    try:
        layout.read(gds)
    except Exception as error:  # noqa: BLE001 - any read failure means the check can't run
        could_not_run(f"{gds}: {error}")
    top = layout.top_cell()
    lane = layout.cell(lane_cell)
    if top is None or lane is None:
        could_not_run(f"{gds} has no cell {lane_cell}")
    dbu = layout.dbu
    lanes = [inst for inst in top.each_inst() if inst.cell_index == lane.cell_index()]
    if not lanes:
        could_not_run(f"{gds}: no instance of {lane_cell} in {top.name}")

    lines = []
    failures = 0
    judged = 0
    for name, (layer, datatype, least) in METALS.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            could_not_run(f"{gds} has no {name} ({layer}/{datatype})")
        small = []
        for number, inst in enumerate(lanes):
            outline = inst.bbox()
            band = db.Region(outline.enlarged(int(BAND_UM / dbu), int(BAND_UM / dbu)))
            band -= db.Region(outline.enlarged(-int(BAND_UM / dbu), -int(BAND_UM / dbu)))
            window = outline.enlarged(int((BAND_UM + MARGIN_UM) / dbu), int((BAND_UM + MARGIN_UM) / dbu))
            # Every drawn shape that touches the window, whole; shapes are merged across the hierarchy
            shapes = db.Region(top.begin_shapes_rec_touching(index, window)).merged()
            near = shapes.interacting(band)
            judged += near.count()
            for polygon in near.each():
                area = polygon.area() * dbu * dbu
                if area < least:
                    box = polygon.bbox().to_dtype(dbu)
                    small.append(f"{area:.4f} um2 at ({box.left:.3f}, {box.bottom:.3f}) to "
                                 f"({box.right:.3f}, {box.top:.3f}), lane instance {number}")
        if small:
            failures += 1
            lines.append(f"FAIL {name}.d: {len(small)} shapes under {least} um2: " + "; ".join(small[:10]))
        else:
            lines.append(f"PASS {name}.d: no merged shape under {least} um2 within {BAND_UM} um of "
                         f"{len(lanes)} lane outlines")
    if judged == 0:
        could_not_run("no metal shape near any lane edge")
    lines.append(f"lane_edge_area {gds} ({judged} merged shapes judged at {len(lanes)} lanes): {failures} failed")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
