#!/usr/bin/env python3
# ============================================================================
# correlate.py : correlation tables of estimates against the extraction
# ============================================================================
# Usage: correlate.py DIR
#
# Reads the sessions of correlate.tcl in DIR and prints, per routing layer
# and on the worst setup paths, the wire capacitance, resistance, delays and
# slack under the placement estimate, the global-route estimate and the
# extraction that sign-off times, with the layer values that the estimates
# used. Any line that cannot be read stops the script.
import re
import statistics
import sys

SESSIONS = ("placement", "global", "extracted")
LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")

# A pin line of a full path report: cap, slew, incr, time, edge, pin, cell
PIN_LINE = re.compile(r"^\s*((?:-?\d+\.\d+\s+){3,4})([\^v])\s+(\S+)\s+\(([^)]+)\)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}


def fail(message):
    sys.exit(f"correlate: {message}")


def read_layer_rc(path):
    """Layer values of the estimate at slow: layer, ohm/um, fF/um."""
    values = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 3 or fields[0] not in LAYERS:
                fail(f"{path}:{number}: unparsed line")
            values[fields[0]] = (float(fields[1]), float(fields[2]))
    for layer in LAYERS:
        if layer not in values:
            fail(f"{path}: no values for {layer}")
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
                arrival.append((pin, cell, numbers[-2], cap, numbers[-3]))
        if slack is None or not arrival:
            fail(f"{path}: path to {endpoint} has no slack or no arrival")
        # The data path begins at the launch register's clock pin or a port
        start = 0
        for index, (pin, cell, incr, cap, slew) in enumerate(arrival[:-1]):
            if pin.split("/")[-1] in CLOCK_PINS:
                start = index
        data = arrival[start:]
        first_is_output = data[0][1] != "in" and pin_name(data[0][0]) in CLOCK_PINS
        wire = cell_delay = 0.0
        caps = 0.0
        stages = 0
        for index, (pin, cell, incr, cap, slew) in enumerate(data[1:]):
            output = (index % 2 == 0) if first_is_output else (index % 2 == 1)
            if output:
                cell_delay += incr
                stages += 1
                if cap is not None:
                    caps += cap
            else:
                wire += incr
        paths[endpoint] = dict(slack=slack, wire=wire, cell=cell_delay, stages=stages, cap=caps,
                               slew=max(point[4] for point in data))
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
    """report_wire_length -file: a header, then one net a line with a length per layer."""
    lengths = {}
    header = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "tool":
                header = fields
                continue
            if header is None or len(fields) != len(header):
                fail(f"{path}:{number}: unparsed line")
            row = dict(zip(header, fields))
            try:
                lengths[row["net"]] = {layer: float(row[f"{layer}_wl"]) for layer in LAYERS}
            except (KeyError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    if not lengths:
        fail(f"{path}: no nets")
    return lengths


def read_spef_resistance(path):
    """Sum of the resistances of each net of a SPEF file, in ohms."""
    names = {}
    totals = {}
    section = None
    net = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            keyword = fields[0]
            if keyword == "*R_UNIT" and (len(fields) != 3 or fields[1:] != ["1", "OHM"]):
                fail(f"{path}:{number}: resistance unit {fields[1:]}")
            if keyword == "*NAME_MAP":
                section = "map"
                continue
            if keyword == "*D_NET":
                section = None
                net = names.get(fields[1], fields[1])
                totals[net] = 0.0
                continue
            if keyword in ("*CONN", "*CAP", "*RES", "*END", "*PORTS"):
                section = keyword
                continue
            if keyword.startswith("*") and section == "map" and len(fields) == 2:
                names[keyword] = fields[1].replace("\\", "")
                continue
            if section == "*RES":
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed resistance line")
                totals[net] += float(fields[3])
    if not totals:
        fail(f"{path}: no nets")
    return totals


def quartiles(values):
    ordered = sorted(values)
    return ordered[len(ordered) // 2], ordered[(3 * len(ordered)) // 4]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: correlate.py DIR")
    folder = sys.argv[1]
    layer_rc = read_layer_rc(f"{folder}/layer_rc.txt")
    paths = {session: read_paths(f"{folder}/paths_{session}.rpt") for session in SESSIONS}
    nets = {session: read_nets(f"{folder}/nets_{session}.txt") for session in SESSIONS}
    detailed = read_lengths(f"{folder}/lengths_detailed.txt")
    global_lengths = read_lengths(f"{folder}/lengths_global.txt")

    # Layers: nets with at least 90% of their routed length on one layer
    resistance = read_spef_resistance(f"{folder}/6_final_slow.spef")
    print("Table 1: signal nets with at least 90% of their routed length on one layer, slow corner,")
    print("extraction per routed micron (median and upper quartile) against the layer values of the estimate")
    print(f"{'Layer':8} {'Nets':>6} {'Routed mm':>10} {'GR mm':>8} {'C est':>8} {'C ext':>8} {'C ext q3':>9} "
          f"{'R est':>8} {'R ext':>8} {'R ext q3':>9} {'ext/GR C':>9} {'ext/pl C':>9}")
    print(f"{'':8} {'':>6} {'':>10} {'':>8} {'fF/um':>8} {'fF/um':>8} {'fF/um':>9} "
          f"{'ohm/um':>8} {'ohm/um':>8} {'ohm/um':>9} {'median':>9} {'median':>9}")
    for layer in LAYERS:
        routed = global_total = 0.0
        ratios_global = []
        ratios_place = []
        cap_per_um = []
        res_per_um = []
        for name, per_layer in detailed.items():
            total = sum(per_layer.values())
            if total < 50.0 or per_layer[layer] < 0.9 * total:
                continue
            if name not in nets["extracted"] or name not in nets["global"] or name not in global_lengths \
                    or name not in resistance:
                continue
            routed += total
            global_total += sum(global_lengths[name].values())
            cap_per_um.append(nets["extracted"][name] / total)
            res_per_um.append(resistance[name] / total)
            if nets["global"][name] > 0:
                ratios_global.append(nets["extracted"][name] / nets["global"][name])
            if nets["placement"].get(name, 0) > 0:
                ratios_place.append(nets["extracted"][name] / nets["placement"][name])
        if len(cap_per_um) < 20:
            fail(f"{layer}: {len(cap_per_um)} nets, too few to correlate")
        cap_median, cap_upper = quartiles(cap_per_um)
        res_median, res_upper = quartiles(res_per_um)
        print(f"{layer:8} {len(cap_per_um):6d} {routed / 1e3:10.1f} {global_total / 1e3:8.1f} "
              f"{layer_rc[layer][1]:8.4f} {cap_median:8.4f} {cap_upper:9.4f} "
              f"{layer_rc[layer][0]:8.3f} {res_median:8.3f} {res_upper:9.3f} "
              f"{statistics.median(ratios_global):9.3f} {statistics.median(ratios_place):9.3f}")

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
    # Paths that the repair leaves within slew: no stage slower than 1 ns
    # under either parasitics
    clean = [e for _, e in rows if max(paths[s][e]["slew"] for s in ("global", "extracted")) < 1.0]
    if clean:
        clean_differences = sorted(paths["global"][e]["slack"] - paths["extracted"][e]["slack"] for e in clean)
        print()
        print(f"{len(clean)} of them with every stage slew under 1 ns: global-route minus extracted slack, "
              f"median {statistics.median(clean_differences):+.3f} ns, largest {clean_differences[-1]:+.3f} ns")
    print()
    print(f"{len(rows)} endpoints: global-route slack minus extracted slack, median {statistics.median(differences):+.3f} ns, "
          f"largest {max(differences):+.3f} ns; placement minus extracted, median "
          f"{statistics.median(place_differences):+.3f} ns, largest {max(place_differences):+.3f} ns")


if __name__ == "__main__":
    main()
