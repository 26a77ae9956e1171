"""Writes the antenna cases of the strict antenna check as GDS (generated, not drawn by hand).

Each case is one NMOS gate, 10 um by 0.13 um (1.3 um2), whose poly leaves the active area to a
contact and a Metal1 pad, and then runs as a 1.2 um wide Metal2 wire of 280 um (336 um2 with
its end pads): a cumulative Metal2 ratio of about 260, against the rule's 200 and over the 220
that may stand. An n+ diffusion
with a contact of 0.5 um2 stands at the far end of the wire.

  bad   the diffusion joins the wire only through Metal3, as an SRAM's driver joins a load that
        the router reached over a higher layer: the kit's deck counts it as a protection diode,
        the strict copy does not, so the gate breaks Ant.b on Metal2
  good  the same, with a second diffusion joined by Metal1 right beside the gate, as the flow's
        diode beside each gate: both decks pass

usage: make_case.py OUT_DIR
"""
import os
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, METAL2, VIA1, VIA2, METAL3 = (1, 0), (5, 0), (6, 0), (8, 0), (10, 0), (19, 0), (29, 0), (30, 0)


def build(with_diode):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    # gate: 10 um wide active, poly 0.13 um long across it and out to a contact on field
    box(ACTIV, 0.0, 0.0, 1.0, 10.0)
    box(GATPOLY, 0.435, -0.5, 0.565, 11.2)
    box(GATPOLY, 0.3, 10.6, 0.7, 11.2)
    box(CONT, 0.42, 10.82, 0.58, 10.98)
    box(METAL1, 0.3, 10.7, 0.7, 11.1)
    # Metal1 pad up to Metal2, and the wire
    box(METAL1, 0.3, 10.7, 2.0, 12.0)
    box(VIA1, 1.2, 11.2, 1.4, 11.4)
    box(METAL2, 1.0, 11.0, 281.0, 12.2)
    # far end: up to Metal3 and down again, to an n+ diffusion with a contact
    box(VIA2, 280.2, 11.2, 280.4, 11.4)
    box(METAL3, 279.8, 10.8, 290.0, 11.8)
    box(VIA2, 289.2, 11.2, 289.4, 11.4)
    box(METAL2, 288.8, 10.8, 289.8, 11.8)
    box(VIA1, 289.2, 11.2, 289.4, 11.4)
    box(METAL1, 288.8, 8.0, 289.8, 11.8)
    box(ACTIV, 288.9, 8.0, 289.7, 8.7)
    box(CONT, 289.22, 8.27, 289.38, 8.43)
    if with_diode:
        # a diffusion joined by Metal1 beside the gate
        box(ACTIV, 1.4, 12.6, 2.1, 13.3)
        box(CONT, 1.67, 12.87, 1.83, 13.03)
        box(METAL1, 1.4, 11.5, 2.1, 13.3)
    return layout


out = sys.argv[1]
os.makedirs(out, exist_ok=True)
for name, with_diode in (("bad", False), ("good", True)):
    build(with_diode).write(os.path.join(out, f"{name}.gds"))
    print(f"{name}: {os.path.join(out, name + '.gds')}")
