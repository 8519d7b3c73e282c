#!/usr/bin/env python3
# Layout read-back

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

TOLERANCE_UM = 0.0005


class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, ok, detail):
        print(f"views_check: {'PASS' if ok else 'FAIL'} gds {name}: {detail}")
        if not ok:
            self.failures += 1


def stop(message):
    print(f"views_check: FAIL gds: {message}")
    sys.exit(1)


def layer_map(path):
    """Layer names to (layer, datatype) from the KLayout technology's layer map."""
    text = Path(path).read_text()
    found = {name: (int(layer), int(datatype))
             for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}
    if not found:
        stop(f"{path} has no layer map")
    return found


def read_lef_facts(path):
    outline, pins = None, {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "outline":
            outline = (float(fields[1]), float(fields[2]))
        elif fields[0] == "pin":
            pins.setdefault(fields[1], []).append((fields[2], *map(float, fields[3:7])))
    if outline is None or not pins:
        stop(f"{path} holds no outline or no pins; the LEF check must run first")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description="Read the macro's GDS back and hold it to its LEF.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef-facts", required=True, help="outline and pins as the LEF check read them")
    parser.add_argument("--technology", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--top", default="sac")
    args = parser.parse_args()

    for path in (args.gds, args.lef_facts, args.technology):
        if not Path(path).is_file():
            stop(f"missing file {path}")
    layers = layer_map(args.technology)
    outline, lef_pins = read_lef_facts(args.lef_facts)

    # Read the layout
    print(f"views_check: reading {args.gds}")
    start = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        stop(f"KLayout cannot read {args.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    print(f"views_check: gds read in {time.time() - start:.0f} s, {layout.cells()} cells, "
          f"database unit {layout.dbu} um, top cells {tops}")

    report = Report()
    report.result("top cell", tops == [args.top], f"{tops} ({args.top} alone expected)")
    top = layout.cell(args.top)
    if top is None:
        stop(f"no cell {args.top}")

    # Compare the bounding box with the LEF outline
    box = top.dbbox()
    width, height = outline
    report.result("bounding box",
                  all(abs(a - b) < TOLERANCE_UM for a, b in
                      ((box.left, 0.0), (box.bottom, 0.0), (box.right, width), (box.top, height))),
                  f"({box.left:.3f} {box.bottom:.3f}) ({box.right:.3f} {box.top:.3f}) um, "
                  f"LEF outline 0 0 {width:.3f} {height:.3f} um")

    # Collect the labels and pin shapes of each pin layer
    lef_layers = sorted({shape[0] for shapes in lef_pins.values() for shape in shapes})
    labels, pin_shapes = {}, {}
    for name in lef_layers:
        for kind, store in (("LABEL", labels), ("PIN", pin_shapes)):
            key = f"{name}.{kind}"
            if key not in layers:
                stop(f"the layer map has no {key}")
            index = layout.find_layer(*layers[key])
            if index is None:
                store[name] = []
                continue
            if kind == "LABEL":
                store[name] = [(text.string, text.x * layout.dbu, text.y * layout.dbu)
                               for text in (shape.text for shape in top.shapes(index).each(db.Shapes.STexts))]
            else:
                store[name] = [shape.dbbox() for shape in top.shapes(index).each(db.Shapes.SBoxes | db.Shapes.SPolygons)]
        print(f"views_check: gds {name}: {len(labels[name])} labels on {name}.LABEL {layers[name + '.LABEL']}, "
              f"{len(pin_shapes[name])} shapes on {name}.PIN {layers[name + '.PIN']}")

    # Check that every LEF pin has its label on a pin shape of its own
    missing, astray = [], []
    for pin, shapes in lef_pins.items():
        pin_layers = sorted({shape[0] for shape in shapes})
        found = [(layer, x, y) for layer in pin_layers for text, x, y in labels[layer] if text == pin]
        if not found:
            missing.append(pin)
            continue
        for layer, x, y in found:
            inside = any(x1 - TOLERANCE_UM <= x <= x2 + TOLERANCE_UM and y1 - TOLERANCE_UM <= y <= y2 + TOLERANCE_UM
                         for shape_layer, x1, y1, x2, y2 in shapes if shape_layer == layer)
            if not inside:
                astray.append(f"{pin} at ({x:.3f} {y:.3f}) on {layer}")
    stray = sorted({text for layer in lef_layers for text, _, _ in labels[layer]} - set(lef_pins))
    report.result("pin labels", not missing and not stray,
                  f"{len(lef_pins) - len(missing)} of {len(lef_pins)} LEF pins labelled"
                  + (f", missing {missing[:8]}" if missing else "")
                  + (f", labels without a LEF pin {stray[:8]}" if stray else ""))
    report.result("label places", not astray,
                  "every label lies on its LEF pin shape" if not astray
                  else f"{len(astray)} labels off their LEF pin: {astray[:5]}")

    # Check that the pin shapes match the LEF pins
    def rounded(layer, x1, y1, x2, y2):
        return (layer, round(x1, 3), round(y1, 3), round(x2, 3), round(y2, 3))
    in_lef = {rounded(*shape) for shapes in lef_pins.values() for shape in shapes}
    in_gds = {rounded(layer, box.left, box.bottom, box.right, box.top)
              for layer in lef_layers for box in pin_shapes[layer]}
    only_lef, only_gds = sorted(in_lef - in_gds), sorted(in_gds - in_lef)
    report.result("pin shapes", not only_lef and not only_gds,
                  ", ".join(f"{layer} {len(pin_shapes[layer])} in the GDS" for layer in lef_layers)
                  + f", {len(in_lef)} in the LEF"
                  + (f", only in the LEF {only_lef[:3]}" if only_lef else "")
                  + (f", only in the GDS {only_gds[:3]}" if only_gds else ""))

    if report.failures:
        print(f"views_check: gds FAILED, {report.failures} checks failed")
        sys.exit(1)
    print("views_check: gds PASSED")


if __name__ == "__main__":
    main()
