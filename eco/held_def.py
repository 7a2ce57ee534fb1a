#!/usr/bin/env python3
# ----------------------------------------------------------------------
# held_def.py         DEF with every held net turned into a special net
# ----------------------------------------------------------------------
"""Usage: held_def.py TECH_LEF IN_DEF NETS_FILE OUT_DEF [CELL_BOXES COVERED_NETS]

Every net of IN_DEF that is not named in NETS_FILE is written to the
SPECIALNETS section, its regular wiring given as special wiring of the
same geometry. The named nets stay in NETS, without wiring. With
CELL_BOXES (one new cell a line: x1 y1 x2 y2 in DEF units and the metal
layers that the cell uses), a net with wiring or a via on one of those
layers over the cell is routed as well, and its name is written to
COVERED_NETS.
"""

import sys

VIA_ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------
# Layer widths and via layers
# ----------------------------------------------------------------------

def read_tech(lef_path):
    widths = {}
    via_layers = {}
    layer = None
    layer_type = None
    via = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer, layer_type = words[1], None
            elif words[0] == "TYPE" and layer is not None:
                layer_type = words[1]
            elif words[0] == "WIDTH" and layer is not None and layer_type == "ROUTING":
                widths.setdefault(layer, round(float(words[1]) * 1000))
            elif words[0] == "VIA" and len(words) >= 2:
                via, layer = words[1], None
                via_layers[via] = []
            elif words[0] == "LAYER" and via is not None:
                via_layers[via].append(words[1])
            elif words[0] == "END" and len(words) == 2:
                if words[1] == via:
                    via = None
                elif words[1] == layer:
                    layer = None
    return widths, via_layers


def read_block_vias(lines, via_layers):
    for line in lines:
        words = line.split()
        if len(words) < 2 or words[0] != "-":
            continue
        if "LAYERS" in words:
            start = words.index("LAYERS")
            via_layers[words[1]] = words[start + 1:start + 4]
        else:
            via_layers[words[1]] = [words[i + 1] for i, word in enumerate(words) if word == "RECT"]


def read_rules(lines):
    rules = {}
    name = None
    for line in lines:
        words = line.split()
        if len(words) >= 2 and words[0] == "-":
            name = words[1]
            rules[name] = {}
        elif name and len(words) >= 4 and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


# ----------------------------------------------------------------------
# Regular wiring to special wiring
# ----------------------------------------------------------------------

def rect_paths(layer, x1, y1, x2, y2):
    """Special paths that cover a rectangle exactly. A path's half width
    is an integer, so a rectangle with two odd sides is covered by two
    overlapping paths one unit narrower."""
    width, height = x2 - x1, y2 - y1
    if height % 2 == 0 and (height <= width or width % 2):
        y = y1 + height // 2
        return [f"{layer} {height} ( {x1} {y} 0 ) ( {x2} {y} 0 )"]
    if width % 2 == 0:
        x = x1 + width // 2
        return [f"{layer} {width} ( {x} {y1} 0 ) ( {x} {y2} 0 )"]
    if height < 3:
        raise DefError(f"rectangle {layer} ({x1} {y1}) ({x2} {y2}) too thin")
    return rect_paths(layer, x1, y1, x2, y2 - 1) + rect_paths(layer, x1, y1 + 1, x2, y2)


class WireConverter:
    def __init__(self, widths, via_layers, rules):
        self.widths = widths
        self.via_layers = via_layers
        self.rules = rules

    def width(self, layer, rule):
        if rule is not None and layer in self.rules.get(rule, {}):
            return self.rules[rule][layer]
        if layer not in self.widths:
            raise DefError(f"no width for layer {layer}")
        return self.widths[layer]

    def statement(self, tokens, net_rule, paths):
        """One ROUTED or NEW statement of regular wiring."""
        layer = tokens[0]
        position = 1
        rule = net_rule
        if position < len(tokens) and tokens[position] == "TAPER":
            rule = None
            position += 1
        elif position < len(tokens) and tokens[position] == "TAPERRULE":
            rule = tokens[position + 1]
            position += 2
        if position < len(tokens) and tokens[position] == "STYLE":
            raise DefError("STYLE wiring is not handled")
        x = y = None
        ext = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                if len(values) not in (2, 3):
                    raise DefError(f"bad point {' '.join(values)}")
                new_x = x if values[0] == "*" else int(values[0])
                new_y = y if values[1] == "*" else int(values[1])
                new_ext = int(values[2]) if len(values) == 3 else None
                if x is not None and (new_x, new_y) != (x, y):
                    width = self.width(layer, rule)
                    half = width >> 1
                    start_ext = half if ext is None else ext
                    end_ext = half if new_ext is None else new_ext
                    paths.append(f"{layer} {width} ( {x} {y} {start_ext} ) ( {new_x} {new_y} {end_ext} )")
                x, y, ext = new_x, new_y, new_ext
                position = close + 1
            elif token == "RECT":
                if tokens[position + 1] != "(" or tokens[position + 6] != ")":
                    raise DefError("bad RECT")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 2:position + 6])
                paths.extend(rect_paths(layer, x + dx1, y + dy1, x + dx2, y + dy2))
                position += 7
            elif token == "VIRTUAL":
                x = y = ext = None
                position += 1
            elif token == "MASK":
                raise DefError("MASK wiring is not handled")
            else:
                via = token
                if via not in self.via_layers:
                    raise DefError(f"unknown via {via}")
                position += 1
                if position < len(tokens) and tokens[position] in VIA_ORIENTS:
                    if tokens[position] != "N":
                        raise DefError(f"rotated via {via}")
                    position += 1
                paths.append(f"{layer} 0 ( {x} {y} ) {via}")
                bottom, top = self.via_layers[via][0], self.via_layers[via][-1]
                layer = top if layer == bottom else bottom
                ext = None

    def net(self, tokens):
        """Connections, USE and special wiring of one held net."""
        end = tokens.index("+") if "+" in tokens else len(tokens)
        head = tokens[:end]
        use = None
        rule = None
        statements = []
        position = end
        while position < len(tokens):
            if tokens[position] != "+":
                raise DefError(f"unexpected {tokens[position]}")
            key = tokens[position + 1]
            position += 2
            if key == "USE":
                use = tokens[position]
                position += 1
            elif key == "NONDEFAULTRULE":
                rule = tokens[position]
                position += 1
            elif key in ("ROUTED", "FIXED", "COVER"):
                current = []
                while position < len(tokens) and tokens[position] != "+":
                    if tokens[position] == "NEW":
                        statements.append(current)
                        current = []
                    else:
                        current.append(tokens[position])
                    position += 1
                statements.append(current)
            elif key in ("SOURCE", "WEIGHT", "PATTERN", "ORIGINAL"):
                position += 1
            else:
                raise DefError(f"net option {key} is not handled")
        paths = []
        for statement in statements:
            self.statement(statement, rule, paths)
        return head, use, paths


# ----------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------

def split_entries(lines):
    """Entries of a NETS or SPECIALNETS section, each a list of lines."""
    entries = []
    for line in lines:
        if line.lstrip().startswith("- ") and (not entries or entries[-1][-1].rstrip().endswith(";")):
            entries.append([line])
        else:
            entries[-1].append(line)
    return entries


def unrouted_entry(tokens):
    """A NETS entry with its connections and options but no wiring."""
    text = []
    position = 0
    while position < len(tokens) - 1:
        if tokens[position] == "+" and tokens[position + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            position += 2
            while position < len(tokens) - 1 and tokens[position] != "+":
                position += 1
            continue
        text.append(tokens[position])
        position += 1
    return "    " + " ".join(text) + " ;\n"


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = lines.index(f"END {name}\n", start)
    return start, end


# ----------------------------------------------------------------------
# Held wires over new cells
# ----------------------------------------------------------------------

# A held wire on a layer that a new cell uses, where the cell now stands,
# would short the cell's shapes or block their access, and the router
# cannot move it. Boxes are taken with this margin, in DEF units, for via
# enclosure and spacing. A clock net is taken only where it crosses the
# cell itself: the new registers stand beside the register whose leaf they
# share, and routing that leaf again would move its clock arrival.
MARGIN = 60


def over_cells(paths, via_layers, boxes, margin):
    """True where a path on a layer that a cell uses, or a via that lands
    on such a layer, lies over the cell's box widened by the margin."""
    boxes = [(x1 - margin, y1 - margin, x2 + margin, y2 + margin, layers) for x1, y1, x2, y2, layers in boxes]
    for path in paths:
        words = path.split()
        layer = words[0]
        if words[1] == "0" and words[-1] not in (")",):
            layers = set(via_layers.get(words[-1], []))
            x, y = int(words[3]), int(words[4])
            for x1, y1, x2, y2, cell_layers in boxes:
                if layers & cell_layers and x1 <= x <= x2 and y1 <= y <= y2:
                    return True
            continue
        if not any(layer in box[4] for box in boxes):
            continue
        width = int(words[1])
        points = [int(word) for word in words[2:] if word not in ("(", ")")]
        ax, ay, a_ext, bx, by, b_ext = points
        half = width // 2
        if ay == by:
            low, high = min(ax, bx) - max(a_ext, b_ext), max(ax, bx) + max(a_ext, b_ext)
            box = (low, ay - half, high, ay + half)
        else:
            low, high = min(ay, by) - max(a_ext, b_ext), max(ay, by) + max(a_ext, b_ext)
            box = (ax - half, low, ax + half, high)
        for x1, y1, x2, y2, cell_layers in boxes:
            if layer in cell_layers and box[0] <= x2 and x1 <= box[2] and box[1] <= y2 and y1 <= box[3]:
                return True
    return False


def main():
    if len(sys.argv) not in (5, 7):
        sys.exit(__doc__)
    lef_path, in_path, nets_path, out_path = sys.argv[1:5]
    boxes = []
    if len(sys.argv) == 7:
        with open(sys.argv[5]) as boxes_file:
            for line in boxes_file:
                words = line.split()
                if not words:
                    continue
                x1, y1, x2, y2 = (int(value) for value in words[:4])
                boxes.append((x1, y1, x2, y2, set(words[4:])))
    covered = []

    with open(nets_path) as nets_file:
        routed = {name.strip() for name in nets_file if name.strip()}
    with open(in_path) as def_file:
        lines = def_file.readlines()

    widths, via_layers = read_tech(lef_path)
    vias_start, vias_end = section(lines, "VIAS")
    read_block_vias(lines[vias_start + 1:vias_end], via_layers)
    rules = {}
    if any(line.startswith("NONDEFAULTRULES ") for line in lines):
        rules_start, rules_end = section(lines, "NONDEFAULTRULES")
        rules = read_rules(lines[rules_start + 1:rules_end])
    converter = WireConverter(widths, via_layers, rules)

    snets_start, snets_end = section(lines, "SPECIALNETS")
    nets_start, nets_end = section(lines, "NETS")
    special_entries = split_entries(lines[snets_start + 1:snets_end])
    special_names = {entry[0].split()[1] for entry in special_entries}

    # Held nets
    held = []
    kept = []
    found = set()
    for entry in split_entries(lines[nets_start + 1:nets_end]):
        tokens = " ".join(entry).split()
        name = tokens[1]
        if name in routed:
            found.add(name)
            kept.append(unrouted_entry(tokens))
            continue
        if name in special_names:
            kept.append("".join(entry))
            continue
        try:
            head, use, paths = converter.net(tokens[:-1])
        except DefError as error:
            sys.exit(f"held_def: net {name}: {error}")
        margin = 0 if use == "CLOCK" else MARGIN
        if boxes and use not in ("POWER", "GROUND") and over_cells(paths, via_layers, boxes, margin):
            covered.append(name)
            kept.append(unrouted_entry(tokens))
            continue
        text = "    " + " ".join(head)
        if use:
            text += f" + USE {use}"
        for index, path in enumerate(paths):
            text += ("\n      + ROUTED " if index == 0 else "\n      NEW ") + path
        held.append(text + " ;\n")

    missing = routed - found
    if missing:
        sys.exit(f"held_def: {len(missing)} listed nets not in the DEF, first {sorted(missing)[0]}")

    out = lines[:snets_start]
    out.append(f"SPECIALNETS {len(special_entries) + len(held)} ;\n")
    out += lines[snets_start + 1:snets_end] + held + [lines[snets_end]]
    out += lines[snets_end + 1:nets_start]
    out.append(f"NETS {len(kept)} ;\n")
    out += kept + lines[nets_end:]
    with open(out_path, "w") as out_file:
        out_file.writelines(out)
    if len(sys.argv) == 7:
        with open(sys.argv[6], "w") as covered_file:
            covered_file.write("".join(name + "\n" for name in covered))
    print(f"held_def: {len(held)} nets held as special, {len(found)} left to route, "
          f"{len(covered)} more over new cells")


if __name__ == "__main__":
    main()
