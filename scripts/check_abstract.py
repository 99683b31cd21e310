#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py  Abstract LEF against the routed DEF
# ----------------------------------------------------------------------------

import re
import sys
from decimal import Decimal, InvalidOperation

SIGNAL_LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
GRID_LAYER = "M8"
SUPPLY_PIN_LAYER = "M9"
GENERATOR = "flow/abstract.tcl"


class ParseError(Exception):
    pass


def fail_run(text):
    print(f"FAIL  {text}")
    print("FAIL")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path, encoding="ascii") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail_run(f"cannot read {path}: {error}")


# ----------------------------------------------------------------------------
# Rectangles
# ----------------------------------------------------------------------------

def covered(target, rects):
    """True when the union of rects covers the target rectangle."""
    lx, ly, ux, uy = target
    clipped = [(max(a, lx), max(b, ly), min(c, ux), min(d, uy)) for a, b, c, d in rects]
    clipped = [r for r in clipped if r[0] < r[2] and r[1] < r[3]]
    xs = sorted({lx, ux} | {r[0] for r in clipped} | {r[2] for r in clipped})
    ys = sorted({ly, uy} | {r[1] for r in clipped} | {r[3] for r in clipped})
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if not any(a <= cx <= c and b <= cy <= d for a, b, c, d in clipped):
                return False
    return True


def transform(rect, origin, orientation):
    x, y = origin
    corners = [(rect[0], rect[1]), (rect[2], rect[3])]
    turns = {
        "N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v),
        "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
        "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v),
        "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u),
    }
    if orientation not in turns:
        raise ParseError(f"unknown orientation {orientation}")
    points = [turns[orientation](u, v) for u, v in corners]
    return (min(p[0] for p in points) + x, min(p[1] for p in points) + y,
            max(p[0] for p in points) + x, max(p[1] for p in points) + y)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    lines = read_lines(path)
    lef = {"header": lines[0] if lines else "", "units": None, "macro": None,
           "class": None, "origin": None, "size": None, "pins": {}, "obstructions": {}}
    state = ["top"]
    pin = None
    layer = None
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        where = state[-1]
        try:
            if where == "top" and words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and words[-1] == ";":
                pass
            elif where == "top" and words == ["UNITS"]:
                state.append("units")
            elif where == "units" and words[:2] == ["DATABASE", "MICRONS"] and len(words) == 4:
                lef["units"] = int(words[2])
            elif where == "units" and words == ["END", "UNITS"]:
                state.pop()
            elif where == "top" and words[0] == "MACRO" and len(words) == 2 and lef["macro"] is None:
                lef["macro"] = words[1]
                state.append("macro")
            elif where == "top" and words == ["END", "LIBRARY"]:
                state.append("done")
            elif where == "macro" and words[0] == "CLASS" and len(words) == 3:
                lef["class"] = words[1]
            elif where == "macro" and words[0] in ("FOREIGN", "SYMMETRY", "SITE"):
                pass
            elif where == "macro" and words[0] == "ORIGIN" and len(words) == 4:
                lef["origin"] = (Decimal(words[1]), Decimal(words[2]))
            elif where == "macro" and words[0] == "SIZE" and len(words) == 5 and words[2] == "BY":
                lef["size"] = (Decimal(words[1]), Decimal(words[3]))
            elif where == "macro" and words[0] == "PIN" and len(words) == 2:
                if words[1] in lef["pins"]:
                    raise ParseError(f"pin {words[1]} given twice")
                pin = {"direction": None, "use": None, "shapes": []}
                lef["pins"][words[1]] = pin
                state.append("pin")
            elif where == "pin" and words[0] in ("DIRECTION", "USE") and len(words) == 3:
                pin[words[0].lower()] = words[1]
            elif where == "pin" and words[0] == "SHAPE":
                pass
            elif where == "pin" and words == ["PORT"]:
                layer = None
                state.append("port")
            elif where == "pin" and words[0] == "END" and len(words) == 2 and words[1] in lef["pins"]:
                state.pop()
            elif where == "macro" and words == ["OBS"]:
                layer = None
                state.append("obs")
            elif where in ("port", "obs") and words[0] == "LAYER" and len(words) == 3:
                layer = words[1]
            elif where in ("port", "obs") and words[0] == "RECT" and len(words) == 6 and layer:
                rect = tuple(Decimal(word) for word in words[1:5])
                if where == "port":
                    pin["shapes"].append((layer, rect))
                else:
                    lef["obstructions"].setdefault(layer, []).append(rect)
            elif where in ("port", "obs") and words == ["END"]:
                state.pop()
            elif where == "macro" and words == ["END", lef["macro"]]:
                state.pop()
            else:
                raise ParseError("unexpected statement")
        except (ParseError, InvalidOperation, ValueError) as error:
            fail_run(f"{path} line {number}: cannot parse '{text}' ({error})")
    if state != ["top", "done"]:
        fail_run(f"{path}: ends inside {state[-1]}, without END LIBRARY")
    return lef


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
ROUTE = re.compile(r"^\s*(?:\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(.*)$")


def parse_def_pins(text):
    pins = {}
    tokens = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError("PINS ends inside a pin")
        position += 1
        return tokens[position - 1]

    def point():
        if take() != "(":
            raise ParseError("point expected")
        x, y = int(take()), int(take())
        if take() != ")":
            raise ParseError("point not closed")
        return x, y

    while position < len(tokens):
        if take() != "-":
            raise ParseError("pin expected")
        name = take()
        pin = {"net": name, "direction": None, "use": "SIGNAL", "ports": []}
        port = None
        while True:
            word = take()
            if word == ";":
                break
            if word != "+":
                raise ParseError(f"'{word}' in pin {name}")
            key = take()
            if key in ("NET", "DIRECTION", "USE"):
                pin[key.lower()] = take()
            elif key == "SPECIAL":
                pass
            elif key == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif key == "LAYER":
                layer = take()
                while tokens[position] != "(":
                    take()
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                first, second = point(), point()
                port["shapes"].append((layer, first + second))
            elif key in ("FIXED", "PLACED", "COVER"):
                if port is None:
                    raise ParseError(f"pin {name} is placed before any shape")
                port["place"] = (point(), take())
            else:
                raise ParseError(f"'+ {key}' in pin {name}")
        if name in pins:
            raise ParseError(f"pin {name} given twice")
        pins[name] = pin
    return pins


def read_def(path):
    design = {"name": None, "units": None, "die": None, "pins": {}, "grid": [],
              "net_use": {}, "signal_wires": []}
    section = None
    pin_text = []
    net = None
    try:
        handle = open(path, encoding="ascii", errors="strict")
    except OSError as error:
        fail_run(f"cannot read {path}: {error}")
    with handle:
        try:
            for number, line in enumerate(handle, 1):
                if section is None:
                    words = line.split()
                    if not words:
                        continue
                    if words[0] == "DESIGN":
                        design["name"] = words[1]
                    elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        design["units"] = int(words[3])
                    elif words[0] == "DIEAREA":
                        points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                        if len(points) != 2:
                            raise ParseError("the die is not a rectangle")
                        design["die"] = points[0] + points[1]
                    elif words[0] in ("PINS", "SPECIALNETS", "NETS"):
                        section = words[0]
                    continue
                if line.startswith("END " + section):
                    section = None
                elif section == "PINS":
                    pin_text.append(line)
                elif section == "SPECIALNETS" and f" {GRID_LAYER} " in line:
                    route = ROUTE.match(line)
                    if route and route.group(1) == GRID_LAYER:
                        width = int(route.group(2).split()[0])
                        points = POINT.findall(route.group(2))
                        design["grid"].extend(segments(points, width))
                    elif re.search(rf"\b(RECT|POLYGON)\s+{GRID_LAYER}\b", line):
                        raise ParseError(f"{GRID_LAYER} rectangle or polygon in a special net")
                elif section == "NETS":
                    if line.startswith("    - "):
                        net = line.split()[1]
                    use = re.search(r"\+\s*USE\s+(\S+)", line)
                    if use and net:
                        design["net_use"][net] = use.group(1)
                    route = ROUTE.match(line)
                    if route and route.group(1) in (GRID_LAYER, SUPPLY_PIN_LAYER):
                        design["signal_wires"].append((net, route.group(1)))
            design["pins"] = parse_def_pins("".join(pin_text))
        except (ParseError, ValueError, IndexError, UnicodeDecodeError) as error:
            fail_run(f"{path}: cannot parse ({error})")
    for key in ("name", "units", "die"):
        if design[key] is None:
            fail_run(f"{path}: no {key.upper() if key != 'die' else 'DIEAREA'} statement")
    if section is not None:
        fail_run(f"{path}: ends inside {section}")
    return design


def segments(points, width):
    rects = []
    previous = None
    for x, y in points:
        if previous is not None:
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            if previous[1] == y:
                rects.append((min(previous[0], x), y - width / 2, max(previous[0], x), y + width / 2))
            elif previous[0] == x:
                rects.append((x - width / 2, min(previous[1], y), x + width / 2, max(previous[1], y)))
            else:
                raise ParseError("diagonal special wire")
        else:
            x, y = int(x), int(y)
        previous = (x, y)
    return rects


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 3:
        fail_run("usage: check_abstract.py ABSTRACT.lef BLOCK.def")
    lef_path, def_path = sys.argv[1:]
    lef = read_lef(lef_path)
    design = read_def(def_path)
    failures = []
    dbu = design["units"]
    die_lx, die_ly, die_ux, die_uy = design["die"]

    def to_def(rect):
        """LEF microns, from the LEF's origin, in DEF units from the DEF's origin."""
        values = [value * dbu for value in rect]
        if any(value != value.to_integral_value() for value in values):
            raise ValueError
        return (int(values[0]) + die_lx, int(values[1]) + die_ly,
                int(values[2]) + die_lx, int(values[3]) + die_ly)

    def microns(rect):
        return "(" + " ".join(f"{(value - offset) / dbu:.3f}" for value, offset
                              in zip(rect, (die_lx, die_ly, die_lx, die_ly))) + ")"

    # Header and outline
    header = lef["header"]
    if not (header.startswith("#") and GENERATOR in header and re.search(r"commit \S+", header)):
        failures.append(f"first line names no generator ({GENERATOR}) and commit: '{header}'")
    if lef["macro"] != design["name"]:
        failures.append(f"macro {lef['macro']}, the DEF's design is {design['name']}")
    if lef["class"] != "BLOCK":
        failures.append(f"class {lef['class']}, not BLOCK")
    if lef["units"] is not None and lef["units"] != dbu:
        failures.append(f"LEF database units {lef['units']}, the DEF's are {dbu}")
    if lef["origin"] != (0, 0):
        failures.append(f"origin {lef['origin']}, not 0 0")
    size = (Decimal(die_ux - die_lx) / dbu, Decimal(die_uy - die_ly) / dbu)
    if lef["size"] != size:
        given = " by ".join(str(value) for value in lef["size"]) if lef["size"] else "missing"
        failures.append(f"size {given}, the DEF's die is {size[0]} by {size[1]}")

    # Pin names
    for name in sorted(set(design["pins"]) - set(lef["pins"])):
        failures.append(f"pin {name}: in the DEF, missing from the LEF")
    for name in sorted(set(lef["pins"]) - set(design["pins"])):
        failures.append(f"pin {name}: in the LEF, not in the DEF")

    # Pin shapes, direction and use
    for name in sorted(set(lef["pins"]) & set(design["pins"])):
        lef_pin, def_pin = lef["pins"][name], design["pins"][name]
        try:
            lef_shapes = sorted((layer, to_def(rect)) for layer, rect in lef_pin["shapes"])
        except ValueError:
            failures.append(f"pin {name}: a rectangle is off the DEF's grid of 1/{dbu} um")
            continue
        def_shapes = []
        for port in def_pin["ports"]:
            if port["place"] is None:
                failures.append(f"pin {name}: a port of the DEF is not placed")
                continue
            origin, orientation = port["place"]
            def_shapes += [(layer, transform(rect, origin, orientation)) for layer, rect in port["shapes"]]
        def_shapes.sort()
        if lef_shapes != def_shapes:
            only_lef = [f"{layer} {microns(rect)}" for layer, rect in lef_shapes if (layer, rect) not in def_shapes]
            only_def = [f"{layer} {microns(rect)}" for layer, rect in def_shapes if (layer, rect) not in lef_shapes]
            failures.append(f"pin {name}: shape differs from the DEF, LEF {', '.join(only_lef[:3]) or 'none'}"
                            f" against DEF {', '.join(only_def[:3]) or 'none'}")
        if lef_pin["direction"] != def_pin["direction"]:
            failures.append(f"pin {name}: direction {lef_pin['direction']}, the DEF's is {def_pin['direction']}")
        if def_pin["use"] in ("POWER", "GROUND"):
            expected = def_pin["use"]
            layers = {layer for layer, _ in lef_shapes}
            if layers != {SUPPLY_PIN_LAYER}:
                failures.append(f"pin {name}: supply pin on {' '.join(sorted(layers)) or 'no layer'},"
                                f" not on {SUPPLY_PIN_LAYER} alone")
        elif design["net_use"].get(def_pin["net"]) == "CLOCK":
            expected = "CLOCK"
        else:
            expected = "SIGNAL"
        if lef_pin["use"] != expected:
            failures.append(f"pin {name}: use {lef_pin['use']}, expected {expected}")

    # Signal layers closed over the whole die
    die = (Decimal(0), Decimal(0)) + size
    for layer in SIGNAL_LAYERS:
        if not covered(die, lef["obstructions"].get(layer, [])):
            failures.append(f"obstruction on {layer} does not cover the whole die")

    # Grid straps as obstructions, supply layer open
    grid = lef["obstructions"].get(GRID_LAYER, [])
    try:
        grid_def = [to_def(rect) for rect in grid]
    except ValueError:
        grid_def = []
        failures.append(f"an obstruction on {GRID_LAYER} is off the DEF's grid")
    if not design["grid"]:
        failures.append(f"the DEF has no {GRID_LAYER} straps")
    for strap in design["grid"]:
        if not covered(strap, grid_def):
            failures.append(f"{GRID_LAYER} strap {microns(strap)} of the DEF is not obstructed")
    for rect in grid_def:
        if not covered(rect, design["grid"]):
            failures.append(f"{GRID_LAYER} obstruction {microns(rect)} lies outside the DEF's straps")
    if lef["obstructions"].get(SUPPLY_PIN_LAYER):
        failures.append(f"{SUPPLY_PIN_LAYER} is obstructed, over the supply pins")
    for net, layer in design["signal_wires"][:10]:
        failures.append(f"net {net} is routed on {layer}, which the abstract leaves open")

    for text in failures:
        print(f"FAIL  {text}")
    print(f"checked {len(lef['pins'])} pins, {len(SIGNAL_LAYERS)} closed layers and"
          f" {len(design['grid'])} {GRID_LAYER} straps of {lef_path} against {def_path}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
