#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_area.py: drawing of an ECO's area from the final DEF
# ---------------------------------------------------------------
import argparse
import re

LAYER_COLOURS = {"M1": "#1f5fbf", "M2": "#c0392b", "M3": "#1e8449", "M4": "#7d3c98", "M5": "#b9770e",
                 "M6": "#117a65", "M7": "#515a5a"}


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, wanted):
    components = {}
    wiring = {name: [] for name in wanted}
    section = None
    net = None
    units = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[3])
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1 and words[1].isdigit():
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    name, cell, x, y, orient = match.groups()
                    components[name] = (cell, int(x) / units, int(y) / units)
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    net = match.group(1)
                if net not in wiring:
                    continue
                match = re.search(r"(?:ROUTED|NEW) (\w+) \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\w+))?", line)
                if match:
                    layer, x1, y1, x2, y2, via = match.groups()
                    x1, y1 = int(x1) / units, int(y1) / units
                    if x2 is not None:
                        x2 = x1 if x2 == "*" else int(x2) / units
                        y2 = y1 if y2 == "*" else int(y2) / units
                        wiring[net].append(("segment", layer, x1, y1, x2, y2))
                    elif via and via != "RECT":
                        wiring[net].append(("via", layer, x1, y1))
    return components, wiring


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--moves", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True)
    parser.add_argument("--scale", type=float, default=40.0)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    moved = set()
    with open(args.moves) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                moved.add(words[0])
    with open(args.nets) as handle:
        nets = [line.strip() for line in handle if line.strip()]

    sizes = macro_sizes(args.lef)
    components, wiring = read_def(args.def_path, nets)
    x0, y0, x1, y1 = args.area
    scale = args.scale
    width, height = (x1 - x0) * scale, (y1 - y0) * scale

    def px(x):
        return (x - x0) * scale

    def py(y):
        return (y1 - y) * scale

    shapes = ["viewbox 0 0 %.0f %.0f" % (width, height), "fill white stroke none",
              "rectangle 0,0 %.0f,%.0f" % (width, height), "font DejaVu-Sans"]
    labels = []
    for name, (cell, x, y) in components.items():
        if cell not in sizes:
            continue
        cell_width, cell_height = sizes[cell]
        if x > x1 or y > y1 or x + cell_width < x0 or y + cell_height < y0:
            continue
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        spare = name.startswith("spare_g")
        if name in moved:
            fill = "#f5b041" if spare else "#85c1e9"
            labels.append((px(x + cell_width / 2), py(y + cell_height / 2),
                           name.split("_")[-1] if spare else name.replace("\\", "")))
        else:
            fill = "#d5f5e3" if spare else "#eaeded"
        shapes.append("fill '%s' stroke '#aab7b8' stroke-width 0.5" % fill)
        shapes.append("rectangle %.1f,%.1f %.1f,%.1f" % (px(x), py(y + cell_height), px(x + cell_width), py(y)))
    for net in nets:
        for item in wiring[net]:
            colour = LAYER_COLOURS.get(item[1], "black")
            if item[0] == "segment":
                shapes.append("fill none stroke '%s' stroke-width 3" % colour)
                shapes.append("line %.1f,%.1f %.1f,%.1f" % (px(item[2]), py(item[3]), px(item[4]), py(item[5])))
            else:
                shapes.append("fill black stroke none")
                shapes.append("rectangle %.1f,%.1f %.1f,%.1f" % (px(item[2]) - 2, py(item[3]) - 2,
                                                                 px(item[2]) + 2, py(item[3]) + 2))
    # Spare names go below their row, one line each, with a leader
    shapes.append("font-size 12")
    spare_labels = sorted(label for label in labels if not label[2].startswith("_"))
    for index, (x, y, text) in enumerate(spare_labels):
        label_y = y + 24 + 14 * index
        shapes.append("fill none stroke black stroke-width 0.7")
        shapes.append("line %.1f,%.1f %.1f,%.1f" % (x, y + 4, x - 40, label_y - 4))
        shapes.append("fill black stroke none")
        shapes.append("text %.1f,%.1f '%s'" % (x - 90, label_y, text))
    for x, y, text in labels:
        if text.startswith("_"):
            shapes.append("fill black stroke none")
            shapes.append("text %.1f,%.1f '%s'" % (x - 20, y - 8, text))

    legend = ["orange: used spare gate (labels without the spare_g26_ prefix), green: free spare gate,",
              "blue: cell whose pin the ECO moves",
              "changed nets: M1 blue, M2 red, M3 green, M4 purple, black squares vias"]
    shapes.append("font-size 14")
    for index, text in enumerate(legend):
        shapes.append("text 8,%.0f '%s'" % (20 + 18 * index, text))

    with open(args.output, "w") as handle:
        handle.write("\n".join(shapes) + "\n")


if __name__ == "__main__":
    main()
