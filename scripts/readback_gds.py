# ======================================================================
# scripts/readback_gds.py
# Outline and pin shapes of the block's GDS
# ======================================================================

import sys

import pya

# ----------------------------------------------------------------------
# Kit layer map
# ----------------------------------------------------------------------
# Metal numbers of the kit's stream layer map. The DEF reader puts pin
# shapes on datatype 251, named by property 1, and labels on datatype 2.
METALS = {19: "M1", 20: "M2", 30: "M3", 40: "M4", 50: "M5", 60: "M6", 70: "M7", 80: "M8", 90: "M9"}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2
DIE_LAYER = (235, 0)

layout = pya.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"the GDS has no cell {top_name}")


def um(value):
    return f"{value * layout.dbu:.4f}"


with open(out_file, "w") as out:
    box = top.bbox()
    out.write(f"bbox\t{um(box.left)}\t{um(box.bottom)}\t{um(box.right)}\t{um(box.top)}\n")

    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == DIE_LAYER:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                out.write(f"die\t{um(box.left)}\t{um(box.bottom)}\t{um(box.right)}\t{um(box.top)}\n")
        if info.layer not in METALS:
            continue
        metal = METALS[info.layer]
        if info.datatype == PIN_DATATYPE:
            for shape in top.shapes(index).each():
                box = shape.bbox()
                out.write(f"pin\t{shape.property(1)}\t{metal}\t"
                          f"{um(box.left)}\t{um(box.bottom)}\t{um(box.right)}\t{um(box.top)}\n")
        elif info.datatype == LABEL_DATATYPE:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    out.write(f"label\t{shape.text_string}\t{metal}\t{um(shape.text_pos.x)}\t{um(shape.text_pos.y)}\n")

print(f"read {gds_file}: top cell {top_name}")
