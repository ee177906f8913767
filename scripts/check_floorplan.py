#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

from design_files import CheckError, def_graph, kit_lef_files, plain_name, read_def, read_lef, read_verilog, top_module

PIN_SIDES = [
    ("s_axis_*", "north"),
    ("m_axis_*", "south"),
    ("apb_*", "west"),
    ("irq", "west"),
    ("clk", "west"),
    ("rst_n", "west"),
    ("pclk", "west"),
    ("presetn", "west"),
    ("test_mode", "west"),
    ("scan_*", "west"),
]

# west to east, with the side that each macro's pins face
MACRO_COLUMNS = [
    ("u_secret", "west"),
    ("u_ivseq", "east"),
    ("u_key0", "west"),
    ("u_key1", "east"),
    ("u_hkey0", "west"),
    ("u_hkey1", "east"),
]


def placed_point(orient, x, y, width, height):
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (height - y, width - x),
        "FE": (y, x),
    }[orient]


def placed_box(macro, place, units):
    x, y, orient = place
    x /= units
    y /= units
    if orient in ("N", "S", "FN", "FS"):
        return (x, y, x + macro.width, y + macro.height)
    return (x, y, x + macro.height, y + macro.width)


def pin_face(macro, orient):
    points = []
    for pin, rects in macro.pin_rects.items():
        if macro.pins[pin][1] in ("POWER", "GROUND"):
            continue
        for left, bottom, right, top in rects:
            points.append(placed_point(orient, (left + right) / 2, (bottom + top) / 2,
                                       macro.width, macro.height))
    if not points:
        raise CheckError(f"{macro.name} has no signal pin shapes in its LEF")
    if orient in ("N", "S", "FN", "FS"):
        span_x, span_y = macro.width, macro.height
    else:
        span_x, span_y = macro.height, macro.width
    offset_x = sum(px for px, _ in points) / len(points) / span_x - 0.5
    offset_y = sum(py for _, py in points) / len(points) / span_y - 0.5
    if abs(offset_x) > abs(offset_y):
        return "east" if offset_x > 0 else "west"
    return "north" if offset_y > 0 else "south"


def nearest_side(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    return side, distances[side]


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for line in text.splitlines():
            line = line.split("#")[0].strip()
            match = re.match(r"(?:export\s+)?(\w+)\s*\??[:+]?=\s*(.*)$", line) or \
                re.match(r"set\s+(?:::env\((\w+)\)|env\((\w+)\)|(\w+))\s+(.*)$", line)
            if match:
                groups = [group for group in match.groups() if group is not None]
                settings[groups[0]] = groups[-1].strip().strip('"{}')
            layers = re.search(r"set_routing_layers\b.*-signal\s+\{?(\w+)-(\w+)", line)
            if layers:
                settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"] = layers.groups()
            halo = re.search(r"-halo_width_x\s+([\d.]+)(?:.*-halo_width_y\s+([\d.]+))?", line)
            if halo:
                settings["MACRO_PLACE_HALO"] = " ".join(value for value in halo.groups() if value)
    return settings


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name or "")
    if not match:
        raise CheckError(f"routing layer '{name}' is not a metal layer name")
    return int(match.group(1))


def read_chain_file(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if len(words) < 2:
                raise CheckError(f"{path}:{number}: expected 'chain instance'")
            chains.setdefault(words[0], []).append(plain_name(words[1]))
    return chains


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan rules on a placed DEF")
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--settings", nargs="+", default=[], help="flow settings files (make or Tcl)")
    parser.add_argument("--lef-dir", help="LEF folder of the kit")
    parser.add_argument("--halo", type=float, nargs="+", help="macro halo in um, x and optional y")
    parser.add_argument("--min-layer", help="lowest signal routing layer")
    parser.add_argument("--max-layer", help="highest signal routing layer")
    parser.add_argument("--utilization", type=float, default=53.0, help="target in percent")
    parser.add_argument("--synthesized", help="synthesized netlist whose cell area fixes the outline")
    parser.add_argument("--utilization-tolerance", type=float, default=1.0, help="in percentage points")
    parser.add_argument("--edge-tolerance", type=float, default=5.0, help="pin to die edge in um")
    parser.add_argument("--min-core", type=float, default=40.0, help="core in front of a macro's pins in um")
    parser.add_argument("--centre-tolerance", type=float, default=2.0, help="macro off the core's middle in um")
    parser.add_argument("--chains", help="chain list, one 'chain instance' line per flop in shift order")
    parser.add_argument("--require-chains", action="store_true", help="fail when no chains are given")
    parser.add_argument("--pins", help="pin table that the die and every signal pin must match, as --write-pins gives")
    parser.add_argument("--write-pins", help="write the die and the signal pins of the DEF as a table, and check nothing")
    args = parser.parse_args()

    if args.write_pins:
        write_pins(args.def_file, args.write_pins)
        return
    try:
        failures, summary = check(args)
    except (CheckError, OSError, ValueError, IndexError, KeyError) as error:
        sys.exit(f"check_floorplan: FAIL cannot check {args.def_file}: {error}")
    for failure in failures[1:]:
        print(f"check_floorplan: {failure}", file=sys.stderr)
    if failures:
        more = f" (and {len(failures) - 1} more above)" if len(failures) > 1 else ""
        sys.exit(f"check_floorplan: FAIL {failures[0]}{more}")
    print(f"check_floorplan: PASS {summary}")


def check(args):
    settings = read_settings(args.settings)
    macros = read_lef(kit_lef_files(args.lef_dir))
    layout = read_def(args.def_file)
    units = layout.units
    die = layout.die
    failures = []

    # outline
    if not layout.rows:
        raise CheckError("no ROW statements")
    row_ys = sorted({float(row[4]) / units for row in layout.rows})
    steps = [upper - lower for lower, upper in zip(row_ys, row_ys[1:]) if upper > lower]
    if not steps:
        raise CheckError("a single row gives no row height")
    row_height = min(steps)
    width = die[2] - die[0]
    height = die[3] - die[1]
    if abs(width - 4 * height) > row_height + 1e-6:
        failures.append(f"die {width:.3f} x {height:.3f} um is not four times as long as tall "
                        f"(off by {width - 4 * height:.3f} um, row height {row_height:.3f})")

    # utilization
    core = [min(float(row[3]) for row in layout.rows) / units, row_ys[0],
            max((float(row[3]) + float(row[7]) * float(row[11])) / units for row in layout.rows),
            row_ys[-1] + row_height]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = macro_area = 0.0
    blocks = {}
    unplaced = []
    for name, (cell, place) in layout.components.items():
        macro = macros.get(cell)
        if macro is None:
            raise CheckError(f"cell {cell} of {name} is in no LEF")
        if place is None:
            unplaced.append(name)
        if macro.is_block():
            macro_area += macro.width * macro.height
            blocks[name] = macro
        elif not macro.is_physical():
            cell_area += macro.width * macro.height
    if unplaced:
        failures.append(f"{len(unplaced)} instances are not placed, first {unplaced[0]}")
    placed_utilization = 100.0 * (cell_area + macro_area) / core_area
    utilization = placed_utilization

    # the outline is fixed from the synthesized cells, before scan and repair add area
    if args.synthesized:
        cell_area = 0.0
        for cell, name, _ in top_module(read_verilog(args.synthesized)).instances:
            macro = macros.get(cell)
            if macro is None:
                raise CheckError(f"cell {cell} of {name} in {args.synthesized} is in no LEF")
            if not macro.is_block() and not macro.is_physical():
                cell_area += macro.width * macro.height
        utilization = 100.0 * (cell_area + macro_area) / core_area
    if abs(utilization - args.utilization) > args.utilization_tolerance:
        failures.append(f"utilization {utilization:.2f}% ({cell_area:.0f} + {macro_area:.0f} um2 over "
                        f"{core_area:.0f} um2) is not {args.utilization} +- {args.utilization_tolerance}%")

    # pin sides
    pin_sides = {}
    for name, pin in layout.pins.items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((side for pattern, side in PIN_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if rule is None:
            failures.append(f"pin {name} has no side rule")
            continue
        if pin["place"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        side, distance = nearest_side(pin["place"], die)
        if side != rule or distance > args.edge_tolerance:
            failures.append(f"pin {name} is on the {side} edge, expected {rule}")
        pin_sides.setdefault(rule, []).append(name)
    for pattern, side in PIN_SIDES:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in layout.pins):
            failures.append(f"no pin matches {pattern}")

    # macro columns
    boxes = {}
    for role, face_wanted in MACRO_COLUMNS:
        found = [name for name in blocks if re.search(rf"(^|/){role}(/|$)", name)]
        if len(found) != 1:
            failures.append(f"{len(found)} macros match {role}, expected one")
            continue
        name = found[0]
        macro = blocks[name]
        place = layout.components[name][1]
        if place is None:
            continue
        box = placed_box(macro, place, units)
        boxes[role] = box
        if box[0] < die[0] or box[2] > die[2] or box[1] < die[1] or box[3] > die[3]:
            failures.append(f"{role} ({name}) reaches outside the die")
        off_centre = (box[1] - die[1]) - (die[3] - box[3])
        if abs(off_centre) > 2 * args.centre_tolerance:
            failures.append(f"{role} ({name}) is {off_centre / 2:.2f} um off the middle of the core")
        face = pin_face(macro, place[2])
        if face != face_wanted:
            failures.append(f"{role} ({name}) placed {place[2]} has its pins on its {face} side, "
                            f"expected {face_wanted}")
    extra = set(blocks) - {name for name in blocks for role, _ in MACRO_COLUMNS
                           if re.search(rf"(^|/){role}(/|$)", name)}
    for name in sorted(extra):
        failures.append(f"macro {name} has no placement rule")

    # order and the core in front of each pin side
    placed = [(role, face) for role, face in MACRO_COLUMNS if role in boxes]
    for (west, _), (east, _) in zip(placed, placed[1:]):
        if boxes[west][2] > boxes[east][0] + 1e-6:
            failures.append(f"{west} ends at x {boxes[west][2]:.2f}, east of {east} from x {boxes[east][0]:.2f}")
    for index, (role, face) in enumerate(placed):
        box = boxes[role]
        if face == "west":
            neighbour = boxes[placed[index - 1][0]][2] if index > 0 else die[0]
            core = box[0] - neighbour
        else:
            neighbour = boxes[placed[index + 1][0]][0] if index + 1 < len(placed) else die[2]
            core = neighbour - box[2]
        if core < args.min_core:
            failures.append(f"{role} has {core:.2f} um of core in front of its pins, less than {args.min_core:g}")

    # stream pins east of the key pair and clear of every macro column's front
    def pin_xs(prefix):
        return [(name, layout.pins[name]["place"][0]) for name in sorted(layout.pins)
                if name.startswith(prefix) and layout.pins[name]["place"] is not None]

    if "u_key1" in boxes:
        for prefix in ("s_axis_", "m_axis_"):
            west = [(name, x) for name, x in pin_xs(prefix) if x < boxes["u_key1"][2]]
            if west:
                failures.append(f"{len(west)} {prefix} pins lie west of u_key1 at x {boxes['u_key1'][2]:.2f}, "
                                f"first {west[0][0]} at x {west[0][1]:.2f}")
            fronts = [(name, x, role) for name, x in pin_xs(prefix) for role, box in boxes.items()
                      if box[0] <= x <= box[2]]
            if fronts:
                failures.append(f"{len(fronts)} {prefix} pins stand in front of a macro column, "
                                f"first {fronts[0][0]} at x {fronts[0][1]:.2f} before {fronts[0][2]}")

    # keep-outs
    halo = args.halo
    if halo is None and "MACRO_PLACE_HALO" in settings:
        halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    if not halo:
        raise CheckError("no macro halo given (--halo or MACRO_PLACE_HALO in the settings)")
    halo_x, halo_y = halo[0], halo[-1]
    intrusions = []
    for name, (cell, place) in layout.components.items():
        if name in blocks or place is None:
            continue
        cell_box = placed_box(macros[cell], place, units)
        for block_name, box in boxes.items():
            if cell_box[0] < box[2] + halo_x - 1e-6 and cell_box[2] > box[0] - halo_x + 1e-6 and \
                    cell_box[1] < box[3] + halo_y - 1e-6 and cell_box[3] > box[1] - halo_y + 1e-6:
                intrusions.append(f"{name} in the halo of {block_name}")
    if intrusions:
        failures.append(f"{len(intrusions)} cells inside a macro halo of {halo_x:g} x {halo_y:g} um, "
                        f"first {intrusions[0]}")

    # routing layers
    lowest = args.min_layer or settings.get("MIN_ROUTING_LAYER")
    highest = args.max_layer or settings.get("MAX_ROUTING_LAYER")
    if not lowest or not highest:
        raise CheckError("no routing layer range given (--min-layer, --max-layer or the settings)")
    if layer_number(lowest) < 1 or layer_number(highest) > 7 or layer_number(lowest) > layer_number(highest):
        failures.append(f"routing layers {lowest} to {highest} are not within M1 to M7")
    for layer in layout.routed_layers:
        if re.fullmatch(r"M\d+", layer) and layer_number(layer) > 7:
            failures.append(f"signal wiring on {layer}")
    for name, pin in layout.pins.items():
        if not pin["special"] and pin["use"] not in ("POWER", "GROUND"):
            for layer in pin["layers"]:
                if re.fullmatch(r"M\d+", layer) and layer_number(layer) > layer_number(highest):
                    failures.append(f"pin {name} on {layer}, above {highest}")

    # scan chains
    chains = {chain["name"]: chain["instances"] for chain in layout.scan_chains}
    if args.chains:
        chains.update(read_chain_file(args.chains))
    if chains:
        failures.extend(check_chains(chains, def_graph(layout, macros), layout))
        chain_text = f"{len(chains)} chains"
    elif args.require_chains:
        failures.append("no scan chains in the DEF and no chain list given")
        chain_text = "no chains"
    else:
        chain_text = "chains not present, not checked"

    if args.pins:
        failures.extend(compare_pins(layout, args.pins))
        chain_text += f", pins as {args.pins}"

    summary = (f"die {width:.2f} x {height:.2f} um, utilization {utilization:.2f}% (placed {placed_utilization:.2f}%), {len(layout.pins)} pins, "
               f"{len(boxes)} macros, {len(layout.components) - len(blocks)} cells clear of halos, "
               f"layers {lowest} to {highest}, {chain_text}")
    return failures, summary


def pin_rows(layout):
    rows = {"die": " ".join(f"{value:.3f}" for value in layout.die)}
    for name, pin in sorted(layout.pins.items()):
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        place = "unplaced" if pin["place"] is None else f"{pin['place'][0]:.3f} {pin['place'][1]:.3f}"
        rows[name] = f"{pin['direction']} {','.join(pin['layers'])} {place}"
    return rows


def write_pins(def_file, output):
    with open(output, "w") as handle:
        handle.write(f"# die and signal pins of {def_file}, written by scripts/check_floorplan.py --write-pins\n")
        for name, row in pin_rows(read_def(def_file)).items():
            handle.write(f"{name} {row}\n")


def compare_pins(layout, table):
    expected = {}
    with open(table) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                name, row = line.rstrip("\n").split(" ", 1)
                expected[name] = row
    if "die" not in expected:
        raise CheckError(f"{table} has no die row")
    found = pin_rows(layout)
    failures = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            failures.append(f"pin {name} of {table} is missing")
        elif name not in expected:
            failures.append(f"pin {name} is not in {table}")
        elif found[name] != expected[name]:
            failures.append(f"{name} is {found[name]}, expected {expected[name]} as in {table}")
    return failures


def check_chains(chains, graph, layout):
    failures = []
    if len(chains) != 16:
        failures.append(f"{len(chains)} scan chains, expected 16")
    roots = {}
    for name, instances in chains.items():
        if not instances:
            failures.append(f"chain {name} is empty")
            continue
        clocks = set()
        for inst in instances:
            if inst not in layout.components:
                failures.append(f"chain {name}: {inst} is not in the DEF")
                continue
            clocks.add(graph.clock_root(inst))
        if None in clocks:
            failures.append(f"chain {name}: a flop clock does not trace back to a clock port")
        elif len(clocks) > 1:
            failures.append(f"chain {name} mixes clocks {' '.join(sorted(clocks))}")
        elif clocks:
            roots[name] = clocks.pop()
    on_clk = sum(1 for root in roots.values() if root == "clk")
    on_pclk = sum(1 for root in roots.values() if root == "pclk")
    if on_clk != 15 or on_pclk != 1:
        failures.append(f"{on_clk} chains on clk and {on_pclk} on pclk, expected 15 and 1")
    return failures


if __name__ == "__main__":
    main()
