#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# TARGETS
UTILIZATION_PCT = 56.0
UTILIZATION_SLACK_PCT = 2.0
MOST_ASPECT = 1.3
MACRO_EDGE_GAP_UM = 14.0
FLUSH_UM = 0.5
PIN_EDGE_UM = 1.0
TOP_LAYER = "M7"
CHAIN_CLOCKS = {0: "clk_core", 1: "clk_core", 2: "clk_core", 3: "clk_core", 4: "clk_core", 5: "clk_core",
                6: "clk_tx", 7: "clk_rx"}
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
UPRIGHT = ("R0", "MY")

# Port prefixes and the die edge they must sit on.
PIN_SIDES = [
    (r"msg_", "north"), (r"clk_core$", "north"), (r"rst_core_n$", "north"),
    (r"tx_", "west"), (r"clk_tx$", "west"), (r"rst_tx_n$", "west"),
    (r"rx_", "east"), (r"clk_rx$", "east"), (r"rst_rx_n$", "east"),
    (r"scan_", "south"),
]

# Macros that the plan puts on a die edge, with the side that their pins must face.
EDGE_MACROS = [
    (r"u_ingress\.u_tx_fifo\.", "west"),
    (r"u_ingress\.u_delay\.", "west"),
    (r"u_ingress\.u_rx_fifo\.", "east"),
    (r"u_egress\.u_rx_fifo\.", "east"),
]
OPPOSITE = {"west": "east", "east": "west", "north": "south", "south": "north"}

# Settings that the flow must carry.
SETTINGS = ["FLOORPLAN_UTILIZATION", "FLOORPLAN_ASPECT", "MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X",
            "MACRO_ROWS_HALO_Y", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "ADDITIONAL_LEFS"]


class Miss(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LEF
def read_lefs(paths):
    masters = {}
    name = None
    pin = None
    for path in paths:
        text = re.sub(r"^PROPERTYDEFINITIONS.*?^END PROPERTYDEFINITIONS", "", Path(path).read_text(errors="replace"), flags=re.M | re.S)
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and name is None:
                name = words[1]
                masters[name] = {"class": "SITE" if words[0] == "SITE" else "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
            elif words[0] == "CLASS" and pin is None and masters[name]["class"] != "SITE":
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
    return masters


# DEF
def statements(text, section):
    match = re.search(rf"^\s*{section}\b[^;]*;(.*?)^\s*END {section}\b", text, re.M | re.S)
    if not match:
        raise Miss(f"the DEF has no {section} section")
    return [part.strip() for part in match[1].split(";") if part.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    rows = []
    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\S+)\s+(\S+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((site, float(x) / units, float(y) / units, int(count), float(step) / units))
    components = {}
    for part in statements(text, "COMPONENTS"):
        words = part.split()
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", part)
        components[unescape(words[1])] = {
            "master": words[2],
            "status": place[1] if place else "UNPLACED",
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
            "orient": place[4] if place else None,
        }
    pins = {}
    for part in statements(text, "PINS"):
        words = part.split()
        layer = re.search(r"\+\s*LAYER\s+(\S+)", part)
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", part)
        net = re.search(r"\+\s*NET\s+(\S+)", part)
        use = re.search(r"\+\s*USE\s+(\S+)", part)
        pins[unescape(words[1])] = {
            "use": use[1] if use else "SIGNAL",
            "net": unescape(net[1]) if net else unescape(words[1]),
            "layer": layer[1] if layer else None,
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
        }
    nets = {}
    for part in statements(text, "NETS"):
        name = unescape(part.split()[1])
        head = part.split("+")[0]
        nets[name] = [(unescape(owner), pin) for owner, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


# FLOW SETTINGS
def read_settings(config):
    with tempfile.NamedTemporaryFile("w", suffix=".mk", delete=False) as probe:
        probe.write(f"include {Path(config).resolve()}\n.PHONY: show_settings\nshow_settings:\n")
        for name in SETTINGS:
            probe.write(f"\t@echo '{name}=$({name})'\n")
    try:
        result = subprocess.run(["make", "--no-print-directory", "-s", "-f", probe.name, "show_settings"],
                                capture_output=True, text=True, check=False)
    finally:
        os.unlink(probe.name)
    if result.returncode:
        raise Miss(f"make could not read {config}: {result.stderr.strip()}")
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def netlist_instances(path):
    text = Path(path).read_text(errors="replace")
    return {unescape(name) for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


# CHECKS
class Report:
    def __init__(self):
        self.misses = []
        self.passes = []

    def expect(self, ok, what):
        (self.passes if ok else self.misses).append(what)


def check_settings(report, settings):
    utilization = float(settings["FLOORPLAN_UTILIZATION"] or "nan")
    report.expect(utilization == UTILIZATION_PCT, f"setting FLOORPLAN_UTILIZATION = {utilization:g} (wanted {UTILIZATION_PCT:g})")
    aspect = float(settings["FLOORPLAN_ASPECT"] or "nan")
    report.expect(1 / MOST_ASPECT <= aspect <= MOST_ASPECT, f"setting FLOORPLAN_ASPECT = {aspect:g} (at most {MOST_ASPECT:g})")
    halo = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]
    report.expect(len(halo) == 2 and min(halo) > 0, f"setting MACRO_PLACE_HALO = {halo} (two keep-outs above 0 um)")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"):
        value = float(settings[name] or "nan")
        report.expect(value > 0, f"setting {name} = {value:g} (above 0 um)")
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    report.expect(low in ("M1", "M2") and high == TOP_LAYER, f"routing layers {low} to {high} (within M1 to {TOP_LAYER}, up to {TOP_LAYER})")
    chains = int(settings["SCAN_CHAINS"] or "0")
    report.expect(chains == len(CHAIN_CLOCKS), f"setting SCAN_CHAINS = {chains} (wanted {len(CHAIN_CLOCKS)})")
    return halo


def core_box(design, masters):
    if not design["rows"]:
        raise Miss("the DEF has no rows")
    boxes = []
    for site, x, y, count, step in design["rows"]:
        if site not in masters:
            raise Miss(f"no LEF gives the site {site}")
        boxes.append((x, y, x + count * step, y + masters[site]["size"][1]))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def size_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def check_outline(report, design, masters, core, synthesized):
    x0, y0, x1, y1 = design["die"]
    aspect = max(x1 - x0, y1 - y0) / min(x1 - x0, y1 - y0)
    report.expect(aspect <= MOST_ASPECT, f"die {x1 - x0:.2f} x {y1 - y0:.2f} um, aspect {aspect:.3f} (at most {MOST_ASPECT:g})")
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = max(width, height) / min(width, height)
    report.expect(aspect <= MOST_ASPECT, f"core {width:.2f} x {height:.2f} um, aspect {aspect:.3f} (at most {MOST_ASPECT:g})")

    # Floorplan utilization: the synthesized cells as placed (scan flops at their swapped size) and the macros.
    area = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            raise Miss(f"no LEF gives the master {component['master']} of {name}")
        if master["class"].startswith("BLOCK") or name in synthesized:
            area += master["size"][0] * master["size"][1]
    utilization = 100 * area / (width * height)
    report.expect(abs(utilization - UTILIZATION_PCT) <= UTILIZATION_SLACK_PCT,
                  f"floorplan utilization {utilization:.1f}% of the core (wanted {UTILIZATION_PCT:g} +- {UTILIZATION_SLACK_PCT:g})")


def check_macros(report, design, masters, core, halo):
    macros = {name: one for name, one in design["components"].items() if masters[one["master"]]["class"].startswith("BLOCK")}
    report.expect(bool(macros), f"{len(macros)} macros placed")
    boxes = {}
    for name, one in macros.items():
        if one["x"] is None:
            report.expect(False, f"macro {name} is not placed")
            continue
        width, height = size_of(one, masters)
        box = (one["x"], one["y"], one["x"] + width, one["y"] + height)
        boxes[name] = box
        orientation = ORIENTATIONS.get(one["orient"], one["orient"])
        report.expect(orientation in UPRIGHT, f"macro {name} orientation {orientation} (R0 or MY)")

        # Flush with the core edge or at least 14 um from it, so that rows beside it keep their taps.
        gaps = {"west": box[0] - core[0], "south": box[1] - core[1], "east": core[2] - box[2], "north": core[3] - box[3]}
        for side, gap in gaps.items():
            report.expect(gap >= -FLUSH_UM and (gap <= FLUSH_UM or gap >= MACRO_EDGE_GAP_UM),
                          f"macro {name} lies {gap:.2f} um from the {side} core edge (flush or at least {MACRO_EDGE_GAP_UM:g})")

        # The M4 pins sit on the LEF's west edge, so R0 faces them west and MY east.
        facing = {"N": "west", "FN": "east"}.get(one["orient"])
        if facing:
            report.expect(gaps[facing] > FLUSH_UM, f"macro {name} pins face {facing}, not a core edge that it is flush with")
        for pattern, side in EDGE_MACROS:
            if re.match(pattern, name):
                report.expect(abs(gaps[side]) <= FLUSH_UM, f"macro {name} flush with the {side} core edge ({gaps[side]:.2f} um)")
                report.expect(facing == OPPOSITE[side], f"macro {name} pins face {facing or orientation} (wanted {OPPOSITE[side]}, away from its edge)")

    names = sorted(boxes)
    for first, name in enumerate(names):
        for other in names[first + 1:]:
            a, b = boxes[name], boxes[other]
            apart = a[2] <= b[0] or b[2] <= a[0] or a[3] <= b[1] or b[3] <= a[1]
            report.expect(apart, f"macros {name} and {other} do not overlap")

    # Keep-outs: no logic cell inside a macro's halo (taps and end caps may stand at its edge).
    keep = [(box[0] - halo[0], box[1] - halo[1], box[2] + halo[0], box[3] + halo[1]) for box in boxes.values()]
    intruders = []
    for name, one in design["components"].items():
        kind = masters[one["master"]]["class"]
        if kind.startswith("BLOCK") or "WELLTAP" in kind or "ENDCAP" in kind or one["x"] is None:
            continue
        width, height = size_of(one, masters)
        for box in keep:
            if one["x"] < box[2] - 1e-3 and one["x"] + width > box[0] + 1e-3 and one["y"] < box[3] - 1e-3 and one["y"] + height > box[1] + 1e-3:
                intruders.append(name)
                break
    report.expect(not intruders, f"{len(intruders)} cells inside a macro keep-out of {halo} um" + (f": {', '.join(intruders[:5])}" if intruders else ""))


def check_pins(report, design):
    x0, y0, x1, y1 = design["die"]
    wrong, unplaced, layers = [], [], []
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        wanted = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        if pin["x"] is None:
            unplaced.append(name)
            continue
        sides = [side for side, gap in (("west", pin["x"] - x0), ("east", x1 - pin["x"]), ("south", pin["y"] - y0), ("north", y1 - pin["y"]))
                 if abs(gap) <= PIN_EDGE_UM]
        if wanted and wanted not in sides:
            wrong.append(f"{name} on {'/'.join(sides) or 'no edge'} (wanted {wanted})")
        layer = int(re.sub(r"\D", "", pin["layer"] or "0") or 0)
        if not 1 <= layer <= int(TOP_LAYER[1:]):
            layers.append(f"{name} on {pin['layer']}")
    report.expect(bool(design["pins"]), f"{len(design['pins'])} pins")
    report.expect(not unplaced, f"{len(unplaced)} pins unplaced" + (f": {', '.join(unplaced[:5])}" if unplaced else ""))
    report.expect(not wrong, f"{len(wrong)} pins off their edge" + (f": {'; '.join(wrong[:6])}" if wrong else ""))
    report.expect(not layers, f"{len(layers)} pins above {TOP_LAYER}" + (f": {', '.join(layers[:5])}" if layers else ""))


def check_chains(report, design, masters):
    nets, components = design["nets"], design["components"]
    net_of, port_net = {}, {}
    for net, pins in nets.items():
        for owner, pin in pins:
            if owner == "PIN":
                port_net[pin] = net
            else:
                net_of[owner, pin] = net

    def direction(owner, pin):
        return masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction", "")

    def is_scan_flop(owner):
        return "SI" in masters[components[owner]["master"]]["pins"]

    def is_repeater(owner):
        pins = [p for p, info in masters[components[owner]["master"]]["pins"].items() if info["use"] == "SIGNAL"]
        return sorted(pins) == ["A", "Y"]

    def loads(net, pin_name):
        """The pins named pin_name on net, through buffers and inverters."""
        found, queue, seen = [], [net], set()
        while queue:
            here = queue.pop()
            if here in seen:
                continue
            seen.add(here)
            for owner, pin in nets.get(here, []):
                if owner == "PIN" or direction(owner, pin) == "OUTPUT":
                    continue
                if is_repeater(owner) and pin == "A":
                    if (owner, "Y") in net_of:
                        queue.append(net_of[owner, "Y"])
                elif pin == pin_name:
                    found.append(owner)
        return found, seen

    def source(net):
        """The port that drives a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            if any(owner == "PIN" for owner, _ in nets.get(net, [])):
                return next(pin for owner, pin in nets[net] if owner == "PIN")
            driver = next(((owner, pin) for owner, pin in nets.get(net, []) if owner != "PIN" and direction(owner, pin) == "OUTPUT"), None)
            if driver is None:
                return None
            owner, pin = driver
            master = masters[components[owner]["master"]]
            if "GCLK" in master["pins"]:
                net = net_of.get((owner, "CLK"))
            elif is_repeater(owner):
                net = net_of.get((owner, "A"))
            else:
                return None
        return None

    on_chain = {}
    for chain, clock in CHAIN_CLOCKS.items():
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if start not in port_net or end not in port_net:
            report.expect(False, f"chain {chain}: port {start} or {end} has no net")
            continue
        flops, net, broken = [], port_net[start], None
        while True:
            found, seen = loads(net, "SI")
            if port_net[end] in seen and not found:
                break
            if len(found) != 1:
                broken = f"{len(found)} scan inputs follow {flops[-1] if flops else start}"
                break
            flop = found[0]
            if flop in on_chain or flop in flops:
                broken = f"{flop} is met twice"
                break
            flops.append(flop)
            net = net_of.get((flop, "QN")) or net_of.get((flop, "Q"))
            if net is None:
                broken = f"{flop} drives nothing"
                break
        if broken:
            report.expect(False, f"chain {chain}: broken, {broken}")
            continue
        report.expect(bool(flops), f"chain {chain}: {len(flops)} flops from {start} to {end}")
        for flop in flops:
            on_chain[flop] = chain
        clocks = {}
        for flop in flops:
            clocks.setdefault(source(net_of.get((flop, "CLK"))), []).append(flop)
        report.expect(set(clocks) == {clock}, f"chain {chain}: on {', '.join(sorted(map(str, clocks)))} (wanted {clock})")
        enables = {source(net_of.get((flop, "SE"))) for flop in flops}
        report.expect(enables == {"scan_en"}, f"chain {chain}: scan enable from {', '.join(sorted(map(str, enables)))} (wanted scan_en)")
        firsts = [flop for flop in flops if "meta_q" in flop]
        report.expect(not firsts, f"chain {chain}: {len(firsts)} synchronizer first stages" + (f": {', '.join(firsts[:3])}" if firsts else ""))

    scan_flops = [name for name in components if is_scan_flop(name)]
    left = [name for name in scan_flops if name not in on_chain]
    report.expect(bool(scan_flops) and not left, f"{len(scan_flops) - len(left)} of {len(scan_flops)} scan flops on a chain"
                  + (f"; off: {', '.join(left[:5])}" if left else ""))


def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--config", required=True, help="the flow's make settings")
    parser.add_argument("-v", "--verbose", action="store_true")
    options = parser.parse_args()

    report = Report()
    try:
        for path in (options.placed, options.netlist, options.config):
            if not Path(path).is_file():
                raise Miss(f"{path} does not exist")
        settings = read_settings(options.config)
        missing = [name for name in SETTINGS if not settings.get(name, "").strip()]
        if missing:
            raise Miss(f"the flow's settings lack {', '.join(missing)}")
        kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"
        lefs = sorted(glob.glob(str(kit / "asap7sc7p5t_28_*_1x_*.lef"))) + settings["ADDITIONAL_LEFS"].split()
        masters = read_lefs(lefs)
        design = read_def(options.placed)
        core = core_box(design, masters)
        halo = check_settings(report, settings)
        check_outline(report, design, masters, core, netlist_instances(options.netlist))
        check_macros(report, design, masters, core, halo)
        check_pins(report, design)
        check_chains(report, design, masters)
    except (Miss, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"FLOORPLAN CHECK FAIL: cannot run: {type(error).__name__}: {error}")
        return 1

    for line in report.passes if options.verbose else []:
        print(f"  ok    {line}")
    for line in report.misses:
        print(f"  MISS  {line}")
    print(f"FLOORPLAN CHECK {'FAIL' if report.misses else 'PASS'}: {len(report.misses)} misses in {len(report.passes) + len(report.misses)} items")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())
