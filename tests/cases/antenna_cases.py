# ============================================================================
# antenna_cases.py : two small layouts for the antenna check by process step
# ============================================================================
# Run as: klayout -b -r antenna_cases.py -rd cells=CELL_GDS -rd out=FOLDER
#
# Writes FOLDER/antenna_bad.gds and FOLDER/antenna_good.gds, each with a top
# cell of the same name, from the kit's standard cells (read where they lie).
#
# antenna_bad: the input A of an sg13g2_inv_1 (gate area 0.2418 um2) is
# joined on Metal1 and Via1 to a Metal2 strip of 100 x 1 um, about 400
# times its gate area. Its driver, a second sg13g2_inv_1, joins the net
# only through Via2 and a Metal3 bridge. Judged on the whole net, the gate
# has the driver's diffusion as protection; when Metal2 is etched, it has
# none. This is the net that a partition's edge makes when the driver lies
# in one database and the gate in another.
#
# antenna_good: the same, with an sg13g2_antennanp whose pin joins the
# Metal2 strip by Via1, so that a diode protects the gate from Metal2 on.

import pya

# layers of the kit (layer, datatype)
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(x1, y1, x2, y2))


def case(name, with_diode):
    layout = pya.Layout()
    layout.read(cells)
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        raise RuntimeError(f"{cells} lacks sg13g2_inv_1 or sg13g2_antennanp")
    top = layout.create_cell(name)

    # the gate: inv_1 at the origin, pin A on Metal1 at (0.31 1.52 0.625 1.85)
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(0.0, 0.0)))
    box(top, layout, VIA1, 0.37, 1.59, 0.56, 1.78)
    box(top, layout, METAL2, 0.30, 1.50, 100.30, 2.50)

    # the driver: inv_1 at x = 110, pin Y on Metal1 at (0.855 0.61 1.085 3.175)
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans(110.0, 0.0)))
    box(top, layout, VIA1, 110.875, 1.60, 111.065, 1.79)
    box(top, layout, METAL2, 110.80, 1.50, 111.14, 1.90)
    box(top, layout, VIA2, 110.875, 1.60, 111.065, 1.79)
    box(top, layout, VIA2, 100.00, 1.60, 100.19, 1.79)
    box(top, layout, METAL3, 99.90, 1.50, 111.14, 1.90)

    if with_diode:
        # antennanp at x = 20, pin A on Metal1 at (0.38 1.13 0.63 2.68)
        top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(20.0, 0.0)))
        box(top, layout, VIA1, 20.41, 1.60, 20.60, 1.79)

    # only the top and the cells that it uses
    keep = set(top.called_cells()) | {top.cell_index()}
    for index in [c.cell_index() for c in layout.each_cell() if c.cell_index() not in keep]:
        layout.delete_cell(index)
    layout.write(f"{out}/{name}.gds")


case("antenna_bad", False)
case("antenna_good", True)
