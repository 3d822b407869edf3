#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : floorplan and scan targets on a placed DEF
# ==========================================================================
"""Holds a placed DEF and the flow settings to the floorplan and scan targets.

Exit 0 when every rule holds, 1 when one fails, 2 when the input can't be read.
With --expect-fail the sense is turned: the input must break a rule.
"""

import argparse
import os
import re
import subprocess
import sys

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
RESET_PORTS = {"rst_n", "tx_rst_n", "reg_rst_n"}

# Pin sides by port name; north ports but the transmit bus sit west of it
SIDES = [
    (re.compile(r"^(tone_|est_|clk$|rst_n$)"), "west"),
    (re.compile(r"^(alloc_|reg_|tx_out)"), "north"),
    (re.compile(r"^out_"), "east"),
    (re.compile(r"^(tx_in|tx_clk$|tx_rst_n$|scan_)"), "south"),
]


# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
def read_settings(setup):
    """Source the flow's setup in tclsh and return its variables."""
    names = [
        "platform_dir", "cell_lefs", "macro_lefs", "tech_lef", "macro_masters",
        "target_utilization", "utilization_margin", "east_strip_width",
        "macro_field_west", "macro_field_east", "tx_pin_span",
        "min_routing_layer", "max_routing_layer", "max_clock_layer", "tap_master",
    ]
    script = "source {%s}\n" % setup
    for name in names:
        script += "puts [list %s [set %s]]\n" % (name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("setup can't be read: " + result.stderr.strip())
    settings = {}
    for line in result.stdout.splitlines():
        values = tcl_list(line)
        settings[values[0]] = values[1]
    for name in names[5:11]:
        settings[name] = float(settings[name])
    for name in ("cell_lefs", "macro_lefs", "macro_masters"):
        settings[name] = tcl_list(settings[name])
    return settings


def tcl_list(text):
    """Split a Tcl list of words and braced words, one level deep."""
    words, word, depth = [], "", 0
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------
def read_lef(paths):
    """Size, class and pin directions of every macro in the files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------
def read_def(path):
    """Die, rows, components, pins and nets of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count_x) * float(step_x) / units, site))

    def section(name):
        found = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for statement in section("COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        entry = {"master": words[2], "placed": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                entry["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                entry["orient"] = words[index + 5]
        components[words[1]] = entry

    pins = {}
    for statement in section("PINS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        entry = {"direction": None, "layer": None, "placed": None, "use": "SIGNAL"}
        for index, word in enumerate(words):
            if word == "USE":
                entry["use"] = words[index + 1]
            elif word == "DIRECTION":
                entry["direction"] = words[index + 1]
            elif word == "LAYER" and entry["layer"] is None:
                entry["layer"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and entry["placed"] is None:
                entry["placed"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[unescape(words[1])] = entry

    nets = {}
    for statement in section("NETS").split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        nets[words[1]] = [(unescape(a) if a == "PIN" else a, unescape(b) if a == "PIN" else b) for a, b in members]
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def unescape(name):
    return name.replace("\\", "")


# --------------------------------------------------------------------------
# Netlist tracing
# --------------------------------------------------------------------------
class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.port_net = {}
        for net, members in design["nets"].items():
            for owner, pin in members:
                if owner == "PIN":
                    self.port_net[pin] = net
                else:
                    self.net_of[(owner, pin)] = net

    def master(self, component):
        return self.design["components"][component]["master"]

    def direction(self, component, pin):
        master = self.masters.get(self.master(component), {})
        return master.get("pins", {}).get(pin)

    def driver(self, net):
        """('port', name) or ('cell', component, pin) driving a net."""
        if net is None:
            return None
        for owner, pin in self.design["nets"].get(net, []):
            if owner == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("port", pin)
            elif self.direction(owner, pin) == "OUTPUT":
                return ("cell", owner, pin)
        return None

    def clock_of(self, component):
        net = self.net_of.get((component, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            if driver[0] == "port":
                return driver[1]
            master = self.master(driver[1])
            if master.startswith("ICG"):
                net = self.net_of.get((driver[1], "CLK"))
            elif re.match(r"^(BUF|INV|HB|CKINV)", master):
                net = self.net_of.get((driver[1], "A"))
            else:
                return None
        return None

    def cone_sources(self, component, pin, depth):
        """Flops and input ports in the fan-in cone of a pin, a few cells deep."""
        driver = self.driver(self.net_of.get((component, pin)))
        if driver is None:
            return []
        if driver[0] == "port":
            return [driver]
        cell = driver[1]
        if re.match(r"^(DFF|SDF)", self.master(cell)):
            return [("flop", cell)]
        if depth == 0:
            return []
        sources = []
        for name, direction in self.masters.get(self.master(cell), {}).get("pins", {}).items():
            if direction == "INPUT" and (cell, name) in self.net_of:
                sources += self.cone_sources(cell, name, depth - 1)
        return sources

    def reach(self, net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        flops, ports, pending, seen = [], [], [net], set()
        while pending:
            net = pending.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for owner, pin in self.design["nets"].get(net, []):
                if owner == "PIN":
                    ports.append(pin)
                elif pin == "SI":
                    flops.append(owner)
                elif pin == "A" and re.match(r"^(BUF|INV|HB|CKINV)", self.master(owner)):
                    pending.append(self.net_of.get((owner, "Y")))
        return flops, ports


# --------------------------------------------------------------------------
# Rules
# --------------------------------------------------------------------------
def check(design, masters, settings):
    failures = []
    components = design["components"]

    # Core from the rows
    if not design["rows"]:
        return ["the DEF has no rows"]
    row_height = 0.27
    core_x0 = min(row[0] for row in design["rows"])
    core_y0 = min(row[1] for row in design["rows"])
    core_x1 = max(row[0] + row[2] for row in design["rows"])
    core_y1 = max(row[1] for row in design["rows"]) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    core_width = core_x1 - core_x0

    # Utilization: cells, taps and macros over the core
    used = 0.0
    for name, entry in components.items():
        master = masters.get(entry["master"])
        if master is None:
            failures.append("component %s has unknown master %s" % (name, entry["master"]))
            continue
        if entry["placed"] is None:
            failures.append("component %s is not placed" % name)
        if master["class"].startswith("CORE SPACER") or entry["master"].startswith(("FILLER", "DECAP")):
            continue
        used += master["size"][0] * master["size"][1]
    utilization = used / core_area
    target = settings["target_utilization"]
    margin = settings["utilization_margin"]
    print("utilization %.1f%% (cells, taps and macros %.0f um2 over core %.2f x %.2f um)"
          % (100 * utilization, used, core_width, core_y1 - core_y0))
    if abs(utilization - target) > margin + 1e-9:
        failures.append("utilization %.1f%% is outside %.0f%% +- %.0f%%" % (100 * utilization, 100 * target, 100 * margin))

    # Macros
    strip_west = core_x1 - settings["east_strip_width"]
    field_east = core_x0 + settings["macro_field_east"]
    macros = 0
    for name, entry in components.items():
        master = masters.get(entry["master"], {})
        if not master.get("class", "").startswith("BLOCK") or entry["placed"] is None:
            continue
        macros += 1
        x, y = entry["placed"]
        width, height = master["size"]
        if entry["orient"] not in ("N", "FN"):
            failures.append("macro %s is oriented %s, not N or MY" % (name, entry["orient"]))
        if x + width > strip_west + 1e-6:
            failures.append("macro %s reaches x %.2f, inside the east strip from %.2f" % (name, x + width, strip_west))
        if x < core_x0 - 1e-6 or x + width > field_east + 1e-6 or y < core_y0 - 1e-6 or y + height > core_y1 + 1e-6:
            failures.append("macro %s lies outside the input column and macro field" % name)
    print("macros %d" % macros)

    # Pins
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    tx_x = {}
    north_west_x = {}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["placed"] is None:
            failures.append("pin %s is not placed" % name)
            continue
        x, y = pin["placed"]
        gaps = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(gaps, key=gaps.get)
        wanted = next((want for pattern, want in SIDES if pattern.match(name)), None)
        if wanted is None:
            failures.append("pin %s has no side in the plan" % name)
        elif side != wanted:
            failures.append("pin %s is on the %s side, not %s" % (name, side, wanted))
        if re.match(r"^(alloc_|reg_)", name):
            north_west_x[name] = x
        if pin["layer"] in LAYER_ORDER and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index("M7"):
            failures.append("pin %s is on %s, above M7" % (name, pin["layer"]))
        bus = re.match(r"^(tx_in|tx_out)\[(\d+)\]$", name)
        if bus:
            tx_x[(bus.group(1), int(bus.group(2)))] = x
    # The transmit range must lie in the middle third of this outline and of
    # the revision's, which loses the east strip.
    if not tx_x:
        failures.append("no transmit bus pins")
    else:
        tx_west = min(tx_x.values())
        tx_east = max(tx_x.values())
        width = die_x1 - die_x0
        for label, edge in (("base", width), ("revision", width - settings["east_strip_width"])):
            low = die_x0 + edge / 3.0
            high = die_x0 + 2.0 * edge / 3.0
            if tx_west < low or tx_east > high:
                failures.append("transmit pins x %.1f to %.1f are not inside the %s middle third (%.1f to %.1f)"
                                % (tx_west, tx_east, label, low, high))
        if tx_east - tx_west > settings["tx_pin_span"] + 0.001:
            failures.append("transmit pins span %.1f um, more than %.1f" % (tx_east - tx_west, settings["tx_pin_span"]))
        for name, x in sorted(north_west_x.items()):
            if x > tx_west:
                failures.append("pin %s is east of the transmit bus on the north side" % name)
    for (bus, bit), x in sorted(tx_x.items()):
        if bus != "tx_out":
            continue
        below = tx_x.get(("tx_in", bit))
        if below is None or abs(below - x) > 0.001:
            failures.append("tx_out[%d] at x %.3f is not above tx_in[%d]" % (bit, x, bit))

    # Routing layers
    for name in ("max_routing_layer", "max_clock_layer"):
        if LAYER_ORDER.index(settings[name]) > LAYER_ORDER.index("M7"):
            failures.append("setting %s is %s, above M7" % (name, settings[name]))

    # Scan chains
    failures += check_chains(Netlist(design, masters))
    return failures


def check_chains(netlist):
    failures = []
    chains = sorted((int(m.group(1)), name) for name in netlist.port_net
                    for m in [re.match(r"^scan_in\[(\d+)\]$", name)] if m)
    if not chains:
        return ["no scan chain starts at a scan_in port"]
    for chain, port in chains:
        net = netlist.port_net[port]
        flops = []
        seen = set()
        while True:
            loads, ports = netlist.reach(net)
            if not loads:
                break
            if len(loads) > 1:
                failures.append("chain %d forks after %s" % (chain, flops[-1] if flops else port))
                break
            flop = loads[0]
            if flop in seen:
                failures.append("chain %d loops at %s" % (chain, flop))
                break
            seen.add(flop)
            flops.append(flop)
            net = netlist.net_of.get((flop, "QN"))
            if net is None:
                ports = []
                break
        if "scan_out[%d]" % chain not in ports:
            failures.append("chain %d does not end at scan_out[%d]" % (chain, chain))
        clocks = {netlist.clock_of(flop) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            failures.append("chain %d mixes clock domains: %s" % (chain, ", ".join(sorted(str(c) for c in clocks))))
        if flops and is_first_stage(netlist, flops[-1]):
            failures.append("chain %d ends on the synchronizer first stage %s" % (chain, flops[-1]))
        print("chain %d: %d flops on %s" % (chain, len(flops), ", ".join(sorted(str(c) for c in clocks))))
    return failures


def is_first_stage(netlist, flop):
    """A flop that captures another clock's flop or a reset pin."""
    clock = netlist.clock_of(flop)
    for source in netlist.cone_sources(flop, "D", 3):
        if source[0] == "port" and source[1] in RESET_PORTS:
            return True
        if source[0] == "flop" and netlist.clock_of(source[1]) != clock:
            return True
    return False


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--setup", required=True)
    parser.add_argument("--expect-fail", action="store_true")
    arguments = parser.parse_args()
    try:
        settings = read_settings(os.path.abspath(arguments.setup))
        masters = read_lef([settings["tech_lef"]] + settings["cell_lefs"] + settings["macro_lefs"])
        design = read_def(arguments.def_file)
    except (OSError, RuntimeError, AttributeError, ValueError) as error:
        print("check_floorplan: can't read the input: %s" % error)
        return 2
    failures = check(design, masters, settings)
    for failure in failures:
        print("FAIL " + failure)
    if arguments.expect_fail:
        if failures:
            print("PASS %s breaks %d rule(s), as it should" % (arguments.def_file, len(failures)))
            return 0
        print("FAIL %s breaks no rule, but it should" % arguments.def_file)
        return 1
    print("%s %s" % ("FAIL" if failures else "PASS", arguments.def_file))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
