#!/usr/bin/env python3
# ============================================================================
# correlate.py : correlation tables of estimates against the extraction
# ============================================================================
# Usage: correlate.py DIR LAYER_RC.tcl
#
# Reads the sessions of correlate.tcl in DIR and prints, per routing layer
# and on the worst setup paths, the wire capacitance, resistance, delays and
# slack under the placement estimate, the global-route estimate and the
# extraction that sign-off times. LAYER_RC.tcl holds the layer values that
# the estimates used. Any line that cannot be read stops the script.
import re
import statistics
import sys

SESSIONS = ("placement", "global", "extracted")
LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")

# A pin line of a full path report: cap, slew, incr, time, edge, pin, cell
PIN_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+){3,4})([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK", "GATE"}


def fail(message):
    sys.exit(f"correlate: {message}")


def read_layer_rc(path):
    values = {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)(?:\s+-corner\s+(\S+))?")
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                layer, resistance, capacitance, corner = match.groups()
                if corner in (None, "slow"):
                    values[layer] = (float(resistance), float(capacitance))
    for layer in LAYERS:
        if layer not in values:
            fail(f"{path}: no slow values for {layer}")
    return values


def read_paths(path):
    """Per endpoint: slack, wire delay, cell delay, stages, total net cap."""
    paths = {}
    with open(path) as lines:
        text = lines.read()
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        endpoint = None
        for line in lines:
            if line.startswith("Endpoint: "):
                endpoint = line.split()[1]
                break
        if endpoint is None:
            fail(f"{path}: a path without an endpoint")
        arrival = []
        slack = None
        section = "launch"
        for line in lines:
            if "data arrival time" in line:
                section = "required"
                continue
            match = SLACK_LINE.match(line)
            if match:
                slack = float(match.group(1))
                continue
            match = PIN_LINE.match(line)
            if match and section == "launch":
                numbers, edge, pin, cell = match.groups()
                numbers = [float(number) for number in numbers.split()]
                cap = numbers[0] if len(numbers) == 4 else None
                arrival.append((pin, cell, numbers[-2], cap))
        if slack is None or not arrival:
            fail(f"{path}: path to {endpoint} has no slack or no arrival")
        # The data path begins at the launch register's clock pin or a port
        start = 0
        for index, (pin, cell, incr, cap) in enumerate(arrival):
            if pin.split("/")[-1] in CLOCK_PINS:
                start = index
        data = arrival[start:]
        first_is_output = data[0][1] != "in" and pin_name(data[0][0]) in CLOCK_PINS
        wire = cell_delay = 0.0
        caps = 0.0
        stages = 0
        for index, (pin, cell, incr, cap) in enumerate(data[1:]):
            output = (index % 2 == 0) if first_is_output else (index % 2 == 1)
            if output:
                cell_delay += incr
                stages += 1
                if cap is not None:
                    caps += cap
            else:
                wire += incr
        paths[endpoint] = dict(slack=slack, wire=wire, cell=cell_delay, stages=stages, cap=caps)
    if not paths:
        fail(f"{path}: no paths")
    return paths


def pin_name(pin):
    return pin.split("/")[-1]


def read_nets(path):
    nets = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 2:
                fail(f"{path}:{number}: unparsed line")
            nets[fields[0]] = float(fields[1])
    return nets


def read_lengths(path):
    """report_wire_length -verbose: a net line, then a length per layer."""
    lengths = {}
    net_line = re.compile(r"Net (\S+) (?:global|detailed) route wire length: ([\d.]+)um")
    layer_line = re.compile(r"^\s+Layer (\S+): ([\d.]+)um\s*$")
    name = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            match = net_line.search(line)
            if match:
                name = match.group(1)
                lengths[name] = {layer: 0.0 for layer in LAYERS}
                continue
            match = layer_line.match(line)
            if match:
                if name is None:
                    fail(f"{path}:{number}: a layer before the first net")
                layer, length = match.groups()
                if layer not in lengths[name]:
                    fail(f"{path}:{number}: net {name} on {layer}")
                lengths[name][layer] += float(length)
                continue
            if line.strip():
                fail(f"{path}:{number}: unparsed line")
    if not lengths:
        fail(f"{path}: no nets")
    return lengths


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: correlate.py DIR LAYER_RC.tcl")
    folder, rc_file = sys.argv[1], sys.argv[2]
    layer_rc = read_layer_rc(rc_file)
    paths = {session: read_paths(f"{folder}/paths_{session}.rpt") for session in SESSIONS}
    nets = {session: read_nets(f"{folder}/nets_{session}.txt") for session in SESSIONS}
    detailed = read_lengths(f"{folder}/lengths_detailed.txt")
    global_lengths = read_lengths(f"{folder}/lengths_global.txt")

    # Layers: nets with at least 90% of their routed length on one layer
    print("Table 1: signal nets by their main layer, slow corner")
    print(f"{'Layer':8} {'Nets':>6} {'Routed um':>11} {'GR um':>11} {'C est fF/um':>11} "
          f"{'C ext fF/um':>11} {'ext/GR est':>10} {'ext/place':>10}")
    for layer in LAYERS:
        routed = global_total = 0.0
        ratios_global = []
        ratios_place = []
        per_um = []
        for name, per_layer in detailed.items():
            total = sum(per_layer.values())
            if total < 50.0 or per_layer[layer] < 0.9 * total:
                continue
            if name not in nets["extracted"] or name not in nets["global"] or name not in global_lengths:
                continue
            routed += total
            global_total += sum(global_lengths[name].values())
            extracted = nets["extracted"][name]
            per_um.append(extracted / total)
            if nets["global"][name] > 0:
                ratios_global.append(extracted / nets["global"][name])
            if nets["placement"].get(name, 0) > 0:
                ratios_place.append(extracted / nets["placement"][name])
        if not per_um:
            print(f"{layer:8} {0:6d}")
            continue
        print(f"{layer:8} {len(per_um):6d} {routed:11.0f} {global_total:11.0f} "
              f"{layer_rc[layer][1] * 1e3:11.4f} {statistics.median(per_um):11.4f} "
              f"{statistics.median(ratios_global):10.3f} "
              f"{statistics.median(ratios_place) if ratios_place else float('nan'):10.3f}")

    # All nets
    common = [name for name in nets["extracted"] if name in nets["global"] and name in nets["placement"]]
    sums = {session: sum(nets[session][name] for name in common) for session in SESSIONS}
    routed = sum(sum(detailed[name].values()) for name in common if name in detailed)
    global_total = sum(sum(global_lengths[name].values()) for name in common if name in global_lengths)
    print()
    print(f"All {len(common)} signal nets: wire capacitance {sums['placement'] / 1e3:.1f} pF placement, "
          f"{sums['global'] / 1e3:.1f} pF global route, {sums['extracted'] / 1e3:.1f} pF extracted (slow); "
          f"length {global_total / 1e3:.1f} mm global route, {routed / 1e3:.1f} mm routed")

    # Paths
    print()
    print("Table 2: worst setup endpoints at slow, ns")
    print(f"{'Endpoint':60} {'Slack P':>8} {'Slack G':>8} {'Slack X':>8} {'Wire G':>7} {'Wire X':>7} "
          f"{'Cell G':>7} {'Cell X':>7}")
    rows = []
    for endpoint, extracted in paths["extracted"].items():
        if endpoint not in paths["global"] or endpoint not in paths["placement"]:
            fail(f"endpoint {endpoint} missing from an estimate session")
        rows.append((extracted["slack"], endpoint))
    for slack, endpoint in sorted(rows):
        place, grt, ext = (paths[session][endpoint] for session in SESSIONS)
        print(f"{endpoint[-60:]:60} {place['slack']:8.3f} {grt['slack']:8.3f} {ext['slack']:8.3f} "
              f"{grt['wire']:7.3f} {ext['wire']:7.3f} {grt['cell']:7.3f} {ext['cell']:7.3f}")
    differences = [paths["global"][e]["slack"] - paths["extracted"][e]["slack"] for _, e in rows]
    place_differences = [paths["placement"][e]["slack"] - paths["extracted"][e]["slack"] for _, e in rows]
    print()
    print(f"{len(rows)} endpoints: global-route slack minus extracted slack, median {statistics.median(differences):+.3f} ns, "
          f"largest {max(differences):+.3f} ns; placement minus extracted, median "
          f"{statistics.median(place_differences):+.3f} ns, largest {max(place_differences):+.3f} ns")


if __name__ == "__main__":
    main()
