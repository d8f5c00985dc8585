#!/usr/bin/env python3
# ---------------------------------------------------------------
# compare_wiring.py: nets whose wiring differs between two DEFs
# ---------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

WIRING_TYPES = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
TOKEN = re.compile(r'"[^"]*"|\S+')


def statements(lines):
    """Yields each statement of a section, as tokens, up to its ';'."""
    tokens = []
    for line in lines:
        tokens.extend(TOKEN.findall(line))
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
        elif tokens and tokens[-1].endswith(";") and not tokens[-1].startswith('"'):
            tokens[-1] = tokens[-1][:-1]
            yield tokens
            tokens = []


def read_def(path):
    """Returns the nets' statements of both net sections and the vias."""
    sections = {"NETS": {}, "SPECIALNETS": {}}
    vias = {}
    section = None
    body = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("NETS", "SPECIALNETS", "VIAS") and len(words) > 1 and words[1].isdigit():
                    section = words[0]
                    body = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                for tokens in statements(body):
                    if tokens[0] != "-":
                        continue
                    if section == "VIAS":
                        vias[tokens[1]] = tokens[2:]
                    else:
                        sections[section][tokens[1]] = tokens[2:]
                section = None
                continue
            body.append(line)
    return sections, vias


def via_layers(vias, lef_paths):
    """Returns the layers of each via, from the DEF and the LEFs."""
    layers = {}
    for name, tokens in vias.items():
        found = set()
        for index, token in enumerate(tokens):
            if token == "LAYERS":
                found.update(tokens[index + 1:index + 4])
            elif token in ("RECT", "POLYGON"):
                found.add(tokens[index + 1])
        layers[name] = found
    for path in lef_paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "VIA":
                    via = words[1]
                    layers[via] = set()
                elif via and words[:2] == ["END", via]:
                    via = None
                elif via and words[:1] == ["LAYER"]:
                    layers[via].add(words[1])
    return layers


def routing_layers(designs, lef_paths):
    """Layers that carry wires: those of the LEFs' routing layers, and
    any that a path of either DEF starts on."""
    routing = set()
    for path in lef_paths:
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"] and len(words) == 2:
                    layer = words[1]
                elif layer and words == ["TYPE", "ROUTING"]:
                    routing.add(layer)
                elif words[:1] == ["END"]:
                    layer = None
    for sections in designs:
        for nets in sections.values():
            for tokens in nets.values():
                for index, token in enumerate(tokens[:-1]):
                    if token == "NEW" or token in WIRING_TYPES and tokens[index - 1] == "+":
                        routing.add(tokens[index + 1])
    return routing


def point(tokens, index, last):
    """Reads '( x y [ext] )' at index; returns the point and next index."""
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    extension = values[2] if len(values) > 2 else None
    return (x, y, extension), end + 1


def other_layer(layers, routing, via, layer):
    """The layer that a path goes on with after a via."""
    metal = sorted(name for name in layers.get(via, ()) if name in routing and name != layer)
    return metal[0] if len(metal) == 1 else layer + " after " + via


# A net's wiring is taken apart into wire segments, vias and patches in
# absolute coordinates. The order and grouping of its paths then do not
# count, but every coordinate, width, extension, layer, via, mask, taper
# and rule does.
def wiring(tokens, special, layers, routing):
    """Returns a net's wiring as a multiset of shapes, and its rule."""
    shapes = Counter()
    rule = None
    kind = None
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "+" and index + 1 < count and tokens[index + 1] == "NONDEFAULTRULE":
            rule = tokens[index + 2]
            index += 3
            continue
        if token == "+" and index + 1 < count and tokens[index + 1] in ("RECT", "POLYGON") and special:
            outline = tokens[index + 1]
            index += 2
            layer = tokens[index]
            index += 1
            mask = None
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                mask = tokens[index + 2]
                index += 3
            corners = []
            while index < count and tokens[index] == "(":
                corner, index = point(tokens, index, (0, 0))
                corners.append(corner[:2])
            shapes[(outline, layer, mask, tuple(corners))] += 1
            continue
        if token == "+" and index + 1 < count and tokens[index + 1] == "VIA" and special:
            index += 2
            name = tokens[index]
            index += 1
            mask = orient = None
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                mask = tokens[index + 2]
                index += 3
            if tokens[index] != "(":
                orient = tokens[index]
                index += 1
            last = (0, 0)
            while index < count and tokens[index] == "(":
                last, index = point(tokens, index, last)
                shapes[("VIA", None, name, orient, mask, last[:2])] += 1
            continue
        if token == "+" and index + 1 < count and tokens[index + 1] == "SHIELD":
            kind = "SHIELD " + tokens[index + 2]
            index = path(tokens, index + 3, kind, special, layers, routing, shapes)
            continue
        if token == "+" and index + 1 < count and tokens[index + 1] in WIRING_TYPES:
            kind = tokens[index + 1]
            index += 2
            index = path(tokens, index, kind, special, layers, routing, shapes)
            continue
        if token == "NEW":
            index = path(tokens, index + 1, kind, special, layers, routing, shapes)
            continue
        index += 1
    return shapes, rule


def path(tokens, index, kind, special, layers, routing, shapes):
    """Adds the shapes of one path to shapes; returns the next index."""
    count = len(tokens)
    layer = tokens[index]
    index += 1
    width = None
    modifiers = []
    if special:
        width = tokens[index]
        index += 1
    while index < count:
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
            modifiers.append(tokens[index + 1] + " " + tokens[index + 2])
            index += 3
        elif token == "TAPER":
            modifiers.append(token)
            index += 1
        elif token in ("TAPERRULE", "STYLE"):
            modifiers.append(token + " " + tokens[index + 1])
            index += 2
        else:
            break
    modifiers = tuple(modifiers)
    last = None
    mask = None
    while index < count:
        token = tokens[index]
        if token == "(":
            current, index = point(tokens, index, last or (0, 0))
            if last is not None:
                shapes[("WIRE", kind, layer, width, modifiers, mask, last, current)] += 1
                mask = None
            last = current
        elif token == "MASK":
            mask = tokens[index + 1]
            index += 2
        elif token == "RECT":
            end = tokens.index(")", index)
            offsets = [int(value) for value in tokens[index + 2:end]]
            shapes[("PATCH", kind, layer, mask, last[0] + offsets[0], last[1] + offsets[1],
                    last[0] + offsets[2], last[1] + offsets[3])] += 1
            mask = None
            index = end + 1
        elif token == "VIRTUAL":
            current, index = point(tokens, index + 1, last)
            shapes[("VIRTUAL", kind, layer, last, current)] += 1
            last = current
        elif token in ("NEW", "+", ";"):
            break
        else:
            via = token
            index += 1
            orient = None
            if index < count and re.fullmatch(r"F?[NSEW]", tokens[index]):
                orient = tokens[index]
                index += 1
            shapes[("VIA", kind, via, orient, mask, last[:2])] += 1
            mask = None
            layer = other_layer(layers, routing, via, layer)
    return index


def main():
    parser = argparse.ArgumentParser(
        description="Lists the nets whose wiring differs between two DEFs, changed nets left out; "
                    "exits with 1 if any differs.")
    parser.add_argument("reference", help="DEF whose wiring is expected")
    parser.add_argument("candidate", help="DEF to compare with it")
    parser.add_argument("--changed", help="file with one changed net name per line")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF, for the layers of its vias")
    parser.add_argument("--grows", help="file of changed nets that may only gain wiring")
    parser.add_argument("--shrinks", help="file of changed nets that may only lose wiring")
    parser.add_argument("--layers-of", help="file of nets whose layers in the reference are listed")
    parser.add_argument("--list", type=int, default=50, help="differing nets to print")
    arguments = parser.parse_args()

    def read_names(path):
        if not path:
            return set()
        with open(path) as handle:
            return {line.strip() for line in handle if line.strip() and not line.startswith("#")}

    changed = read_names(arguments.changed)
    grows = read_names(arguments.grows)
    shrinks = read_names(arguments.shrinks)

    reference, reference_vias = read_def(arguments.reference)
    candidate, candidate_vias = read_def(arguments.candidate)
    layers = via_layers({**reference_vias, **candidate_vias}, arguments.lef)
    routing = routing_layers([reference, candidate], arguments.lef)

    # Wiring of both
    differing = []
    compared = 0
    for section in ("NETS", "SPECIALNETS"):
        special = section == "SPECIALNETS"
        names = set(reference[section]) | set(candidate[section])
        for name in sorted(names - changed):
            compared += 1
            if name not in reference[section] or name not in candidate[section]:
                differing.append((section, name, "in one DEF only"))
                continue
            old_shapes, old_rule = wiring(reference[section][name], special, layers, routing)
            new_shapes, new_rule = wiring(candidate[section][name], special, layers, routing)
            if old_rule != new_rule:
                differing.append((section, name, f"rule {old_rule} against {new_rule}"))
            elif old_shapes != new_shapes:
                lost = sum((old_shapes - new_shapes).values())
                gained = sum((new_shapes - old_shapes).values())
                differing.append((section, name, f"{lost} shapes lost, {gained} gained"))
            else:
                used = {shape[2] for shape in old_shapes if shape[0] == "VIA"}
                redefined = [via for via in used if reference_vias.get(via) != candidate_vias.get(via)]
                if redefined:
                    differing.append((section, name, "via definition differs: " + " ".join(sorted(redefined))))

    # Layers of the changed nets before the change
    for name in sorted(read_names(arguments.layers_of)):
        if name not in reference["NETS"]:
            print(f"compare_wiring: layers of {name}: not in {arguments.reference}")
            continue
        shapes, _ = wiring(reference["NETS"][name], False, layers, routing)
        found = set()
        for shape in shapes:
            if shape[0] == "VIA":
                found.update(layers.get(shape[2], {shape[2]}))
            else:
                found.add(shape[2])
        print(f"compare_wiring: layers of {name}: {' '.join(sorted(found))}")

    # A net that only gains a pin keeps every shape, and one that only
    # loses a pin gains none.
    for name in sorted(grows | shrinks):
        if name not in reference["NETS"] or name not in candidate["NETS"]:
            differing.append(("NETS", name, "changed net in one DEF only"))
            continue
        old_shapes, _ = wiring(reference["NETS"][name], False, layers, routing)
        new_shapes, _ = wiring(candidate["NETS"][name], False, layers, routing)
        lost = sum((old_shapes - new_shapes).values())
        gained = sum((new_shapes - old_shapes).values())
        print(f"compare_wiring: changed net {name}: {lost} shapes removed, {gained} added")
        if name in grows and lost:
            differing.append(("NETS", name, f"gains a pin but lost {lost} shapes"))
        if name in shrinks and gained:
            differing.append(("NETS", name, f"loses a pin but gained {gained} shapes"))

    missing = sorted(name for name in changed
                     if not any(name in candidate[section] for section in candidate))
    print(f"compare_wiring: {compared} nets compared, {len(changed)} changed nets left out, "
          f"{len(differing)} differ")
    for name in missing:
        print(f"compare_wiring: changed net {name} is not in {arguments.candidate}")
    for section, name, reason in differing[:arguments.list]:
        print(f"  {section:<11} {name}: {reason}")
    if len(differing) > arguments.list:
        print(f"  and {len(differing) - arguments.list} more")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
