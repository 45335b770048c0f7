import argparse

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)

MARGIN = 20.0  # um clear of the outline
PLATE = 30.0  # Metal1 plate edge, um


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.top_cell()
    outline = top.dbbox()

    # Origin east of everything in the top cell, so the planted structure
    # touches no shape of the design.
    x0 = outline.right + MARGIN
    y0 = outline.bottom + MARGIN

    def shape(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x0 + x1, y0 + y1, x0 + x2, y0 + y2))

    # MOS GATE
    # A 0.13 um poly strip over 0.5 um of Activ gives a gate of 0.065 um2.
    shape(ACTIV, 0.0, 0.0, 1.0, 0.5)
    shape(GATPOLY, 0.435, -0.2, 0.565, 0.9)
    shape(GATPOLY, 0.32, 0.9, 0.68, 1.26)
    shape(CONT, 0.42, 1.0, 0.58, 1.16)
    shape(METAL1, 0.36, 0.94, 0.64, 1.22)

    # METAL1 PLATE
    # 900 um2 of Metal1 on that gate is a ratio near 14,000, far above Ant.b,
    # and no Activ outside the gate joins the net, so the net has no diode.
    shape(METAL1, 0.36, 1.22, 0.64, 3.0)
    shape(METAL1, 0.0, 3.0, PLATE, 3.0 + PLATE)

    layout.write(args.output)
    planted = db.DBox(x0 - 1.0, y0 - 1.0, x0 + PLATE + 1.0, y0 + 3.0 + PLATE + 1.0)
    print(f"planted {planted.left:.3f},{planted.bottom:.3f},{planted.right:.3f},{planted.top:.3f}")


if __name__ == "__main__":
    main()
