#!/usr/bin/env python3
"""Hold a placed layout and the flow's settings to the floorplan and scan targets of the specification."""

import argparse
import os
import re
import subprocess
import sys

UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.02
TOP_LAYER = "M7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
MACRO_COUNTS = {"fakeram_256x64": 16, "fakeram7_256x34": 4}
MACRO_ORIENTS = {"N", "FN"}
CHAINS = 16
CORE_CHAINS = 15
WEST_CHAINS = range(0, 8)
CENTRE_PINS = {"clk", "rst_n"}
SCHEDULER_REACH = 20.0
CENTRE_REACH = 10.0
SYNC_FIRST_STAGE = re.compile(r"(reset|sync)\.stage\[0\]")

# The compact derivative's die is fixed at its slot, so its utilization follows from the netlist and is held
# under a ceiling. 55.5% admits S up to 8,596 um2, the largest S that synthesis has given (8,441 um2) and
# about twice its spread above it (73 um2), so that an ordinary run passes and a netlist grown past that fails.
COMPACT_DIE_AREA = 40200.0
COMPACT_UTILIZATION_CEILING = 0.555
SOUTH_PIN_PITCH = 0.288
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)")

PIN_SIDES = [
    (re.compile(r"sch[01]_"), "north"),
    (re.compile(r"cmu[01]_"), "south"),
    (re.compile(r"cnp[01]_"), "west"),
    (re.compile(r"cfg_"), "east"),
    (re.compile(r"(tb_clk|tb_rst_n)$"), "east"),
    (re.compile(r"(clk|rst_n)$"), "north"),
    (re.compile(r"(scan_en|scan_mode)$"), "west"),
]

failures = []


def fail(rule, text):
    failures.append(f"FAIL {rule}: {text}")


def read_settings(paths):
    """Evaluate the flow's settings in Tcl, later files on top, and return the variables that the targets concern."""
    names = ["platform_dir", "tech_lef", "cell_lefs", "macro_lefs", "core_utilization", "core_aspect",
             "min_routing_layer", "max_routing_layer", "min_clock_layer", "macro_halo_x", "macro_halo_y",
             "tapped_row_width", "scan_chain_count", "scan_core_chains", "scan_west_chains", "core_margin"]
    optional = ["core_size", "south_pin_pitch"]
    script = "".join(f"source {{{path}}}\n" for path in paths)
    script += "".join(f'puts "{name}\\t[set {name}]"\n' for name in names)
    script += "".join(f'puts "{name}\\t[if {{[info exists {name}]}} {{set {name}}}]"\n' for name in optional)
    env = dict(os.environ)
    env.setdefault("PD_BUILD", ".")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, env=env)
    if result.returncode != 0:
        raise SystemExit(f"settings {' '.join(paths)} cannot be read: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path):
    """Read the parts of a DEF that the checks need, in microns."""
    design = {"rows": [], "tracks": set(), "components": {}, "pins": {}, "nets": {}, "special_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, _, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((int(x) / units, int(y) / units, int(count_x), int(count_y), int(step_x) / units))
    for track in re.finditer(r"^TRACKS [XY] \S+ DO \d+ STEP \d+ LAYER (.+?) ;", text, re.M):
        design["tracks"].update(track.group(1).split())

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(placed.group(2)) / units, int(placed.group(3)) / units, placed.group(4)) if placed else None
        design["components"][name] = (words[2], location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layer = re.search(r"\+ LAYER (\S+)", entry)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        design["pins"][words[1]] = (layer.group(1) if layer else None,
                                    (int(placed.group(2)) / units, int(placed.group(3)) / units) if placed else None,
                                    special)

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", section.group(1)))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        terminals = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        design["nets"][words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terminals]
    return design


def core_box(design):
    if not design["rows"]:
        raise SystemExit("the DEF has no rows")
    x_low = min(row[0] for row in design["rows"])
    y_low = min(row[1] for row in design["rows"])
    x_high = max(row[0] + row[2] * row[4] for row in design["rows"])
    y_high = max(row[1] for row in design["rows"]) + ROW_HEIGHT
    return x_low, y_low, x_high, y_high


ROW_HEIGHT = 0.27


def macro_box(location, size):
    x, y, _ = location
    return x, y, x + size[0], y + size[1]


def check_settings(settings, targets):
    if targets == "compact":
        check_compact_settings(settings)
    else:
        if abs(float(settings["core_utilization"]) - UTILIZATION) > 1e-9:
            fail("settings", f"core_utilization is {settings['core_utilization']}, the target is {UTILIZATION}")
        if abs(float(settings["core_aspect"]) - ASPECT) > 1e-9:
            fail("settings", f"core_aspect is {settings['core_aspect']}, the target is {ASPECT}")
    for name in ("min_routing_layer", "max_routing_layer", "min_clock_layer"):
        layer = settings[name]
        if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            fail("layers", f"{name} is {layer}, outside M1 to {TOP_LAYER}")
    if settings["max_routing_layer"] != TOP_LAYER:
        fail("layers", f"max_routing_layer is {settings['max_routing_layer']}, not {TOP_LAYER}")
    if (int(settings["scan_chain_count"]), int(settings["scan_core_chains"]), int(settings["scan_west_chains"])) != \
            (CHAINS, CORE_CHAINS, len(WEST_CHAINS)):
        fail("settings", "scan chain counts differ from 16 chains, 15 on clk, 8 starting on the west edge")


def check_compact_settings(settings):
    """The derivative's core is given in sites and rows, and its die must fit the slot near 3:2."""
    if not settings["core_size"]:
        fail("settings", "core_size is not set, so the core would be sized from the netlist")
    else:
        core_width, core_height = (float(value) for value in settings["core_size"].split())
        margin = float(settings["core_margin"])
        die_width = core_width + 2 * margin
        die_height = core_height + 2 * margin
        if die_width * die_height > COMPACT_DIE_AREA:
            fail("settings", f"core_size gives a die of {die_width * die_height:.0f} um2, over {COMPACT_DIE_AREA:.0f} um2")
        if abs(die_width / die_height - ASPECT) > ASPECT_TOLERANCE:
            fail("settings", f"core_size gives a die aspect of {die_width / die_height:.3f}, not 3:2")
    if not settings["south_pin_pitch"] or float(settings["south_pin_pitch"]) < SOUTH_PIN_PITCH - 1e-6:
        fail("settings", f"south_pin_pitch is {settings['south_pin_pitch'] or 'not set'}, under {SOUTH_PIN_PITCH} um")


def check_utilization(design, sizes, targets):
    x_low, y_low, x_high, y_high = core_box(design)
    core_area = (x_high - x_low) * (y_high - y_low)
    area = 0.0
    macro_area = 0.0
    for name, (master, _) in design["components"].items():
        if master.startswith("TAPCELL"):
            continue
        if master not in sizes:
            fail("utilization", f"{name} has master {master} with no size")
            continue
        width, height = sizes[master]
        area += width * height
        if master in MACRO_COUNTS:
            macro_area += width * height
    utilization = area / core_area
    print(f"utilization at floorplan {100 * utilization:.2f}% (core {x_high - x_low:.3f} x {y_high - y_low:.3f} um)")
    if targets == "compact":
        print(f"cells at floorplan {area - macro_area:.1f} um2, macros {macro_area:.1f} um2")
        if utilization > COMPACT_UTILIZATION_CEILING:
            fail("utilization", f"{100 * utilization:.2f}% is over the ceiling of "
                                f"{100 * COMPACT_UTILIZATION_CEILING:.1f}%")
    elif abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        fail("utilization", f"{100 * utilization:.2f}% is outside {100 * UTILIZATION:.0f} +/- "
                            f"{100 * UTILIZATION_TOLERANCE:.1f}%")


def report_layout_utilization(design, sizes):
    """Utilization of the placed or routed layout by the same definition, without the physical-only cells."""
    x_low, y_low, x_high, y_high = core_box(design)
    area = 0.0
    macro_area = 0.0
    left_out = {}
    for name, (master, _) in design["components"].items():
        physical = PHYSICAL_ONLY.match(master)
        if physical:
            left_out[physical.group(1)] = left_out.get(physical.group(1), 0) + 1
            continue
        if master not in sizes:
            fail("utilization", f"{name} has master {master} with no size")
            continue
        width, height = sizes[master]
        if master in MACRO_COUNTS:
            macro_area += width * height
        else:
            area += width * height
    utilization = (area + macro_area) / ((x_high - x_low) * (y_high - y_low))
    counts = ", ".join(f"{count} {prefix}" for prefix, count in sorted(left_out.items())) or "none"
    print(f"utilization of the layout {100 * utilization:.2f}% (cells {area:.1f} um2, macros {macro_area:.1f} um2, "
          f"left out {counts})")


def check_outline(design, targets):
    x_low, y_low, x_high, y_high = design["die"]
    aspect = (x_high - x_low) / (y_high - y_low)
    core = core_box(design)
    core_aspect = (core[2] - core[0]) / (core[3] - core[1])
    print(f"die {x_high - x_low:.3f} x {y_high - y_low:.3f} um, aspect {aspect:.3f}, core aspect {core_aspect:.3f}")
    die_area = (x_high - x_low) * (y_high - y_low)
    if targets == "compact" and die_area > COMPACT_DIE_AREA:
        fail("outline", f"die area {die_area:.0f} um2 is over {COMPACT_DIE_AREA:.0f} um2")
    for label, value in (("die", aspect), ("core", core_aspect)):
        if abs(value - ASPECT) > ASPECT_TOLERANCE:
            fail("outline", f"{label} aspect {value:.3f} is not 3:2")


def check_macros(design, sizes, settings):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    tapped = float(settings["tapped_row_width"])
    core = core_box(design)
    centre = (design["die"][0] + design["die"][2]) / 2
    macros = {name: (master, location) for name, (master, location) in design["components"].items()
              if master in MACRO_COUNTS}
    for master, count in MACRO_COUNTS.items():
        found = sum(1 for value in macros.values() if value[0] == master)
        if found != count:
            fail("macros", f"{found} instances of {master}, expected {count}")
    boxes = {}
    for name, (master, location) in macros.items():
        if location is None:
            fail("macros", f"{name} is not placed")
            continue
        if location[2] not in MACRO_ORIENTS:
            fail("orientation", f"{name} is placed {location[2]}, only N (R0) and FN (MY) are allowed")
        boxes[name] = macro_box(location, sizes[master])
        lane = re.search(r"lane\D{0,2}([01])\D", name)
        middle = (boxes[name][0] + boxes[name][2]) / 2
        if lane is None or (int(lane.group(1)) == 0) != (middle < centre):
            fail("macros", f"{name} is not over its lane's half")

    # keep-outs: no cell inside a macro's box grown by its halo
    grown = [(box[0] - halo_x + 1e-3, box[1] - halo_y + 1e-3, box[2] + halo_x - 1e-3, box[3] + halo_y - 1e-3)
             for box in boxes.values()]
    for name, (master, location) in design["components"].items():
        if master in MACRO_COUNTS or location is None or master not in sizes:
            continue
        x, y = location[0], location[1]
        width, height = sizes[master]
        for box in grown:
            if x < box[2] and x + width > box[0] and y < box[3] and y + height > box[1]:
                fail("keep-out", f"{name} lies inside a macro keep-out at ({x:.2f}, {y:.2f})")
                break

    # Along a row every gap next to a macro is covered by the keep-outs or holds a tapped row, and the pin edge faces a channel.
    for name, box in boxes.items():
        orient = macros[name][1][2]
        for side in ("west", "east"):
            edge = box[0] if side == "west" else box[2]
            neighbours = [core[0] if side == "west" else core[2]]
            keepouts = halo_x
            for other, other_box in boxes.items():
                if other == name or other_box[1] >= box[3] or other_box[3] <= box[1]:
                    continue
                if side == "west" and other_box[2] <= edge + 1e-6:
                    neighbours.append(other_box[2])
                if side == "east" and other_box[0] >= edge - 1e-6:
                    neighbours.append(other_box[0])
            nearest = max(neighbours) if side == "west" else min(neighbours)
            gap = abs(edge - nearest)
            to_macro = nearest not in (core[0], core[2])
            covered = (2 if to_macro else 1) * keepouts
            needed = tapped + covered
            # a gap that the keep-outs cover holds no row, so it needs no tap
            if covered + 1e-6 < gap < needed - 1e-6:
                fail("gaps", f"{name} leaves {gap:.2f} um to its {side}, under the {needed:.2f} um of a tapped row")
            pin_side = "west" if orient == "N" else "east"
            if side == pin_side and gap < needed - 1e-6:
                fail("orientation", f"{name} has its pins on the {side} edge, which faces no channel")


def pin_side(location, die):
    x, y = location
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(design, targets):
    die = design["die"]
    centre = (die[0] + die[2]) / 2
    if targets == "compact":
        check_south_pitch(design)
    for name, (layer, location, special) in design["pins"].items():
        if special:
            if layer is not None and LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
                fail("layers", f"supply pin {name} is on {layer}")
            continue
        if location is None or layer is None:
            fail("pins", f"{name} has no placed pin")
            continue
        if LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            fail("layers", f"pin {name} is on {layer}")
        side = pin_side(location, die)
        expected = None
        scan = re.match(r"scan_(in|out)\[(\d+)\]$", name)
        if scan:
            expected = "west" if int(scan.group(2)) in WEST_CHAINS else "east"
        else:
            for pattern, edge in PIN_SIDES:
                if pattern.match(name):
                    expected = edge
                    break
        if expected is None:
            fail("pins", f"{name} belongs to no interface")
        elif side != expected:
            fail("pin side", f"{name} is on the {side} edge, expected {expected}")
        lane = re.match(r"(sch|cmu)([01])_", name)
        if lane and (int(lane.group(2)) == 0) != (location[0] < centre):
            fail("pin side", f"{name} is not over lane {lane.group(2)}'s half")
        if name in CENTRE_PINS and abs(location[0] - centre) > CENTRE_REACH:
            fail("pin side", f"{name} is {location[0] - centre:.1f} um from the north centre")


def check_south_pitch(design):
    south = sorted((location[0], name) for name, (layer, location, special) in design["pins"].items()
                   if not special and location is not None and pin_side(location, design["die"]) == "south")
    closest = None
    for (x_left, left), (x_right, right) in zip(south, south[1:]):
        if closest is None or x_right - x_left < closest[0]:
            closest = (x_right - x_left, left, right)
    if closest is None:
        fail("south pitch", "no signal pins on the south edge")
        return
    print(f"south pins {len(south)}, closest {closest[0]:.3f} um apart")
    if closest[0] < SOUTH_PIN_PITCH - 1e-6:
        fail("south pitch", f"{closest[1]} and {closest[2]} are {closest[0]:.3f} um apart, under {SOUTH_PIN_PITCH} um")


OUTPUT_PINS = {"Y", "QN", "CON", "SN", "GCLK"}


def check_scheduler_registers(design):
    """The scheduler's port registers lie within reach of the north edge, so that its budget holds.

    An output comes from its register through buffers alone. An input reaches its nearest register through
    at most four gates (the queue's skid select, or the handshake and count logic for the valid).
    """
    pins_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst != "PIN":
                pins_of.setdefault(inst, {})[pin] = net
    top = design["die"][3]
    worst = 0.0
    for net, terminals in design["nets"].items():
        ports = [pin for inst, pin in terminals if inst == "PIN" and re.match(r"sch[01]_", pin)]
        if not ports:
            continue
        output = ports[0].endswith("_ready") or "_rsp_" in ports[0]
        pending = [(net, 0)]
        seen = set()
        registers = []
        while pending:
            current, gates = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                if inst == "PIN" or (pin in OUTPUT_PINS) != output:
                    continue
                master = design["components"].get(inst, ("", None))[0]
                if master.startswith("SDF"):
                    registers.append(inst)
                    continue
                buffer = re.match(r"(BUF|INV|HB)", master) is not None
                if output and buffer:
                    pending.append((pins_of[inst].get("A"), gates))
                elif not output and (buffer or gates < 4):
                    for other_pin, other in pins_of.get(inst, {}).items():
                        if other_pin in OUTPUT_PINS:
                            pending.append((other, gates + (0 if buffer else 1)))
        if not registers:
            fail("scheduler", f"{ports[0]} reaches no register within the allowed logic")
            continue
        distance, inst = min((top - design["components"][inst][1][1], inst) for inst in registers)
        worst = max(worst, distance)
        if distance > SCHEDULER_REACH:
            fail("scheduler", f"{inst} at port {ports[0]} is {distance:.1f} um from the north edge")
    print(f"scheduler port registers within {worst:.1f} um of the north edge")


def check_layers(design):
    for layer in design["tracks"] | design["special_layers"]:
        if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(TOP_LAYER):
            fail("layers", f"the layout uses {layer}, above {TOP_LAYER}")


def check_chains(design, path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "position", "clock", "instance", "master"]:
            fail("chains", f"{path} has an unknown header")
            return
        for line in handle:
            chain, position, clock, instance, master = line.split("\t")
            chains.setdefault(int(chain), []).append((int(position), clock, instance, master.strip()))
    if sorted(chains) != list(range(CHAINS)):
        fail("chains", f"chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
        return
    lengths = []
    listed = set()
    for index, flops in sorted(chains.items()):
        flops.sort()
        clocks = {flop[1] for flop in flops}
        expected = "clk" if index < CORE_CHAINS else "tb_clk"
        if clocks != {expected}:
            fail("chains", f"chain {index} is clocked by {sorted(clocks)}, expected {expected} alone")
        if SYNC_FIRST_STAGE.search(flops[-1][2]):
            fail("chains", f"chain {index} ends on synchronizer stage {flops[-1][2]}")
        if index < CORE_CHAINS:
            lengths.append(len(flops))
        listed.update(flop[2] for flop in flops)
        stitched = stitched_order(design, index)
        if stitched != [flop[2] for flop in flops] + ["(end at a port)"]:
            fail("chains", f"chain {index} in the layout does not follow the chain list")
    if lengths and max(lengths) - min(lengths) > 1:
        fail("chains", f"chains 0 to {CORE_CHAINS - 1} hold {min(lengths)} to {max(lengths)} flops, not balanced")
    flops = {name for name, (master, _) in design["components"].items() if re.match(r"(SDF|DFF|DHL|DLL)", master)}
    plain = sorted(name for name in flops if not design["components"][name][0].startswith("SDF"))
    if plain:
        fail("chains", f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    missing = flops - listed
    if missing:
        fail("chains", f"{len(missing)} flops are in no chain, such as {sorted(missing)[0]}")
    print("chains: " + " ".join(str(len(chains[index])) for index in sorted(chains)))


def stitched_order(design, index):
    """Follow a chain in the layout from its scan_in pin through SI and QN to its scan_out pin, across buffers."""
    pins_of = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst != "PIN":
                pins_of.setdefault(inst, {})[pin] = net

    def reach(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in design["nets"].get(current, []):
                master = design["components"].get(inst, ("", None))[0]
                if inst == "PIN" or pin == "SI":
                    found.append((inst, pin))
                elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and "Y" in pins_of.get(inst, {}):
                    pending.append(pins_of[inst]["Y"])
        return found

    net = next((name for name, terminals in design["nets"].items() if ("PIN", f"scan_in[{index}]") in terminals), None)
    order = []
    while net is not None and len(order) <= len(design["components"]):
        reached = reach(net)
        following = [inst for inst, pin in reached if pin == "SI"]
        if len(following) != 1:
            return order + ["(end at a port)"] if ("PIN", f"scan_out[{index}]") in reached and not following \
                else order + ["(broken)"]
        order.append(following[0])
        net = pins_of.get(following[0], {}).get("QN")
    return order + ["(broken)"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, action="append", help="settings file, later ones on top")
    parser.add_argument("--targets", choices=["base", "compact"], default="base",
                        help="the released levels' targets, or the compact derivative's")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan and the scan swap")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--chains", required=True, help="chain list written by the stitching")
    options = parser.parse_args()

    settings = read_settings(options.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    sizes = read_lef_sizes(lef for lef in lefs if lef.endswith(".lef"))
    floorplan = read_def(options.floorplan)
    placed = read_def(options.placed)

    check_settings(settings, options.targets)
    check_utilization(floorplan, sizes, options.targets)
    if options.targets == "compact":
        report_layout_utilization(placed, sizes)
    check_outline(placed, options.targets)
    check_macros(placed, sizes, settings)
    check_pins(placed, options.targets)
    check_scheduler_registers(placed)
    check_layers(placed)
    check_chains(placed, options.chains)

    for line in failures:
        print(line)
    print(f"floorplan check: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
