# ============================================================================
# plant_drc_marker.py   A small layout with one real DRC marker
# ============================================================================

import argparse
import json
import os

import klayout.db as db


# An M2 square of 18 x 18 nm breaks the minimum M2 area (504 nm2). The
# sign-off folder lists it and a second marker on empty ground, so the
# check must find the first again and not the second.
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(os.path.join(arguments.out, "drc"), exist_ok=True)

    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("planted")
    metal2 = layout.layer(20, 0)
    top.shapes(metal2).insert(db.DBox(5.0, 5.0, 5.018, 5.018))
    layout.write(os.path.join(arguments.out, "planted.gds"))

    with open(os.path.join(arguments.out, "drc", "violations.txt"), "w") as text:
        text.write("M2.A.1 5.0 5.0 5.018 5.018\n")
        text.write("M2.A.1 8.0 8.0 8.018 8.018\n")
    report = {"checks": {"drc": {"items": [{"name": "rule/M2.A.1", "status": "fail", "text": "planted"}]}}}
    with open(os.path.join(arguments.out, "report.json"), "w") as text:
        json.dump(report, text)


if __name__ == "__main__":
    main()
