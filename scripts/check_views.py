#!/usr/bin/env python3
"""Read back the hand-off views of the routed block.

Exit 0 when every check passes, 1 when a check fails, 2 when a view is missing or cannot be read.
"""

import argparse
import bisect
import csv
import math
import mmap
import os
import re
import sys

TOP = "bellis_gmp"
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class Unreadable(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def line(self, text):
        print(text)

    def check(self, passed, text):
        print(("PASS " if passed else "FAIL ") + text)
        if not passed:
            self.failures += 1
        return passed


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Unreadable(f"missing or empty: {path}")
    return path


def bus_base(name):
    return re.sub(r"\[\d+\]$", "", name)


# lef

def read_lef(path):
    macro = None
    pins = {}
    obstructions = set()
    pin = None
    section = None
    layer = None
    with open(need(path)) as handle:
        for number, raw in enumerate(handle, 1):
            words = raw.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "MACRO":
                macro = {"name": words[1], "size": None}
            elif macro is None:
                continue
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN" and section is None:
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif key == "OBS" and section is None:
                section = "obs"
            elif key == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif key == "USE" and section == "pin":
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
                if section == "obs":
                    obstructions.add(layer)
            elif key == "RECT":
                box = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, box))
            elif key in ("PORT", "CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "ANTENNAGATEAREA",
                         "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAPARTIALMETALAREA", "POLYGON"):
                continue
            elif key == "END":
                if len(words) == 1:
                    if section == "obs":
                        section = None
                    continue
                if section == "pin" and words[1] in pins:
                    section = None
                elif words[1] == macro["name"]:
                    return macro, pins, obstructions
            else:
                raise Unreadable(f"{path}:{number}: unknown statement {key}")
    raise Unreadable(f"{path}: no complete MACRO")


def pin_side(shapes, width, height, slack=0.001):
    sides = set()
    for _, (x0, y0, x1, y1) in shapes:
        if x0 <= slack:
            sides.add("west")
        if x1 >= width - slack:
            sides.add("east")
        if y1 >= height - slack:
            sides.add("north")
        if y0 <= slack:
            sides.add("south")
    return sides


def check_lef(report, path, pin_order_path):
    macro, pins, obstructions = read_lef(path)
    report.line(f"lef: {path}")
    report.check(macro["name"] == TOP and macro["size"] is not None, f"lef macro {macro['name']} size {macro['size']}")
    width, height = macro["size"]

    planned = []
    with open(need(pin_order_path)) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            planned.append((row["port"], row["edge"], row["layer"], float(row["x_um"]), float(row["y_um"])))
    if not planned:
        raise Unreadable(f"{pin_order_path}: no pins")

    signal = {name: pin for name, pin in pins.items() if name not in SUPPLIES}
    missing = sorted({row[0] for row in planned} - set(signal))
    extra = sorted(set(signal) - {row[0] for row in planned})
    report.check(not missing and not extra,
                 f"lef signal pins {len(signal)}, pin order {len(planned)}, missing {missing[:5]}, extra {extra[:5]}")

    placed = {}
    for name, pin in signal.items():
        if not pin["shapes"]:
            report.check(False, f"lef pin {name} has no shape")
            continue
        sides = pin_side(pin["shapes"], width, height)
        layers = {layer for layer, _ in pin["shapes"]}
        x0, y0, x1, y1 = pin["shapes"][0][1]
        placed[name] = (sides, layers, (x0 + x1) / 2, (y0 + y1) / 2)

    wrong_side = [row[0] for row in planned if row[0] in placed and placed[row[0]][0] != {row[1]}]
    wrong_layer = [row[0] for row in planned if row[0] in placed and placed[row[0]][1] != {row[2]}]
    report.check(not wrong_side, f"lef pin sides as planned, {len(wrong_side)} off {wrong_side[:5]}")
    report.check(not wrong_layer, f"lef pin layers as planned, {len(wrong_layer)} off {wrong_layer[:5]}")

    counts = {}
    offset = 0.0
    for edge in sorted({row[1] for row in planned}):
        along = 3 if edge in ("north", "south") else 4
        plan = [row[0] for row in sorted((row for row in planned if row[1] == edge), key=lambda row: row[along])]
        index = 2 if edge in ("north", "south") else 3
        lef = [name for name, _ in sorted(((name, value) for name, value in placed.items() if value[0] == {edge}),
                                          key=lambda item: item[1][index])]
        counts[edge] = len(lef)
        first = next((i for i, (a, b) in enumerate(zip(plan, lef)) if a != b), None)
        report.check(plan == lef, f"lef pin order on the {edge} edge, {len(lef)} pins"
                     + ("" if first is None else f", first difference at {first}: plan {plan[first]}, lef {lef[first]}"))
        for row in planned:
            if row[1] == edge and row[0] in placed:
                offset = max(offset, abs(placed[row[0]][index] - row[along]))
    report.line("lef pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))
    report.line(f"lef largest offset from the pin order's coordinates along the edge: {offset:.3f} um")

    for name, use in SUPPLIES.items():
        pin = pins.get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        report.check(pin is not None and pin["use"] == use and layers == ["M8", "M9"],
                     f"lef supply {name} use {pin and pin['use']} on {layers}")
    metals = [f"M{index}" for index in range(1, 10)]
    blocked = [layer for layer in metals if layer in obstructions]
    report.check(blocked == metals[:7], f"lef obstructions on {blocked}, M8 and M9 open")
    return macro, pins


# liberty

TOKEN = re.compile(r'\s+|\\\r?\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


def liberty_tokens(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token[0].isspace() or token.startswith("/*") or token.startswith("\\"):
            continue
        tokens.append(token)
    if position != len(text):
        raise Unreadable(f"{path}: unreadable text at offset {position}")
    return tokens


def liberty_group(tokens, at, path):
    """Statements from tokens[at] to the closing brace: (list of statements, next index)."""
    statements = []
    while at < len(tokens):
        name = tokens[at]
        if name == "}":
            return statements, at + 1
        if at + 1 >= len(tokens):
            break
        mark = tokens[at + 1]
        if mark == ":":
            end = at + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            statements.append((name, " ".join(tokens[at + 2:end]).strip('"'), None))
            at = end + 1 if end < len(tokens) and tokens[end] == ";" else end
        elif mark == "(":
            end = at + 2
            while end < len(tokens) and tokens[end] != ")":
                end += 1
            if end >= len(tokens):
                break
            args = [token.strip('"') for token in tokens[at + 2:end] if token != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                body, at = liberty_group(tokens, end + 2, path)
                statements.append((name, args, body))
            else:
                statements.append((name, args, None))
                at = end + 2 if end + 1 < len(tokens) and tokens[end + 1] == ";" else end + 1
        else:
            raise Unreadable(f"{path}: unexpected token {mark!r} after {name!r}")
    raise Unreadable(f"{path}: file ends inside a group")


def groups(statements, name):
    return [(args, body) for key, args, body in statements if key == name and body is not None]


def attribute(statements, name):
    for key, value, body in statements:
        if key == name and body is None:
            return value
    return None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s]+", " ".join(text).strip()) if value]


def read_liberty(path):
    with open(need(path)) as handle:
        text = handle.read()
    tokens = liberty_tokens(text, path)
    if len(tokens) < 4 or tokens[0] != "library" or tokens[1] != "(":
        raise Unreadable(f"{path}: no library group")
    close = tokens.index(")")
    if tokens[close + 1] != "{":
        raise Unreadable(f"{path}: no library body")
    body, at = liberty_group(tokens, close + 2, path)
    if at != len(tokens):
        raise Unreadable(f"{path}: text after the library group")
    templates = {}
    for args, template in groups(body, "lu_table_template"):
        axes = []
        for index in (1, 2, 3):
            variable = attribute(template, f"variable_{index}")
            values = [value for key, value, inner in template if key == f"index_{index}" and inner is None]
            if variable:
                axes.append((variable, numbers(values[0]) if values else None))
        templates[args[0]] = axes
    cells = groups(body, "cell")
    if len(cells) != 1 or cells[0][0] != [TOP]:
        raise Unreadable(f"{path}: expected the one cell {TOP}")
    members = groups(cells[0][1], "pin")
    for _, bus in groups(cells[0][1], "bus"):
        members += groups(bus, "pin")
    pins = {}
    for args, pin in members:
        arcs = []
        for _, timing in groups(pin, "timing"):
            tables = {}
            for key, targs, table in timing:
                if table is None or key in ("sdf_cond",):
                    continue
                values = [value for name, value, inner in table if name == "values" and inner is None]
                if not values:
                    raise Unreadable(f"{path}: table {key} of pin {args[0]} has no values")
                axes = [list(axis) for axis in templates.get(targs[0], [])] if targs and targs[0] != "scalar" else []
                for index in (1, 2, 3):
                    own = [value for name, value, inner in table if name == f"index_{index}" and inner is None]
                    if own and index <= len(axes):
                        axes[index - 1][1] = numbers(own[0])
                tables[key] = (axes, numbers(values[0]))
            arcs.append({
                "related": attribute(timing, "related_pin"),
                "type": attribute(timing, "timing_type") or "combinational",
                "early": attribute(timing, "sdf_cond") is not None,
                "tables": tables,
            })
        pins[args[0]] = {"direction": attribute(pin, "direction"), "arcs": arcs}
    if not pins:
        raise Unreadable(f"{path}: cell {TOP} has no pins")
    return pins


def interpolate(axis, values, at):
    if at <= axis[0] or len(axis) == 1:
        low, high = 0, min(1, len(axis) - 1)
    elif at >= axis[-1]:
        low, high = len(axis) - 2, len(axis) - 1
    else:
        high = bisect.bisect_left(axis, at)
        low = high - 1
    if high == low:
        return values[low]
    share = (at - axis[low]) / (axis[high] - axis[low])
    return values[low] + share * (values[high] - values[low])


def table_value(table, load):
    """The table at zero transitions and, where it has a load axis, at the given load."""
    axes, values = table
    if not axes:
        return values[0]
    if any(axis[1] is None for axis in axes):
        raise Unreadable(f"table without an index: {axes}")
    sizes = [len(axis[1]) for axis in axes]
    if sizes and len(values) != math.prod(sizes):
        raise Unreadable(f"table of {sizes} holds {len(values)} values")
    stride = math.prod(sizes[1:]) if len(sizes) > 1 else 1
    if axes[0][0] == "total_output_net_capacitance":
        return interpolate(axes[0][1], values[:sizes[0]], load)
    if len(axes) > 1 and axes[1][0] == "total_output_net_capacitance":
        return interpolate(axes[1][1], values[:stride], load)
    return values[0]


# interface and constraints

def read_budgets(path):
    """Rows of the functional port budget table: (port pattern, clock pattern, input ps, output ps)."""
    with open(need(path)) as handle:
        text = handle.read()
    start = text.find("list-table:: Port budgets (``func``)")
    if start < 0:
        raise Unreadable(f"{path}: no functional port budget table")
    table = text[start:].split("\n\n", 2)
    rows = re.split(r"\n\s*\* - ", table[1] if len(table) > 1 else "")
    budgets = []
    for row in rows[1:]:
        cells = [cell.strip() for cell in re.split(r"\n\s*- ?", row)]
        if len(cells) != 5:
            raise Unreadable(f"{path}: budget row of {len(cells)} cells: {cells}")
        ports, _, clock, inputs, outputs = cells
        if "shift" in ports:
            continue
        for name in re.findall(r"``([^`]+)``", ports):
            pattern = re.escape(name).replace(r"\*", ".*").replace("N", "(?P<n>[0-9])")
            budgets.append((re.compile(pattern + r"$"), clock.strip("`"), delay_ps(inputs), delay_ps(outputs)))
    if not budgets:
        raise Unreadable(f"{path}: the functional port budget table has no rows")
    return budgets


def delay_ps(text):
    match = re.match(r"([\d.]+)\s*(ns|ps)", text)
    if not match:
        return None
    return float(match.group(1)) * (1000.0 if match.group(2) == "ns" else 1.0)


SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_transition", "set_clock_groups", "set_clock_sense", "set_max_delay",
    "set_min_delay", "set_false_path", "set_multicycle_path", "set_input_delay", "set_output_delay", "set_load",
    "set_driving_cell", "set_drive", "set_input_transition", "set_case_analysis", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units",
    "set_ideal_network", "set_data_check", "set_clock_gating_check", "group_path", "set_logic_zero",
    "set_logic_one", "set_sense", "set_max_area", "set_operating_conditions", "set_wire_load_model",
}


def read_sdc(path):
    commands = []
    pending = ""
    with open(need(path)) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if not pending and (not line.strip() or line.lstrip().startswith("#")):
                continue
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            command = pending + line
            pending = ""
            word = command.split()[0]
            if word not in SDC_COMMANDS:
                raise Unreadable(f"{path}:{number}: unknown command {word}")
            commands.append(command)
    if pending:
        raise Unreadable(f"{path}: file ends inside a command")
    clocks = {}
    uncertainty = {}
    inputs = {}
    outputs = {}
    load = None
    for command in commands:
        match = re.match(r"create_clock -name (\S+) -period (\S+)", command)
        if match:
            clocks[match.group(1)] = float(match.group(2))
        match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)$", command)
        if match:
            uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
        match = re.match(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) .*"
                         r"\[get_ports \{(\S+)\}\]$", command)
        if match:
            target = inputs if match.group(1) == "input" else outputs
            target[(match.group(5), match.group(4))] = (match.group(3), float(match.group(2)))
        match = re.match(r"set_load -pin_load (\S+) \[get_ports", command)
        if match:
            load = float(match.group(1))
    return {"clocks": clocks, "uncertainty": uncertainty, "inputs": inputs, "outputs": outputs, "load": load,
            "commands": len(commands)}


def check_sdc(report, func_path, shift_path):
    func = read_sdc(func_path)
    shift = read_sdc(shift_path)
    expected = {"clk_core", "clk_rx0", "clk_rx1", "clk_rx2", "clk_rx3"}
    report.check(set(func["clocks"]) == expected, f"sdc func: {func['commands']} commands, clocks {sorted(func['clocks'])}")
    report.check(set(shift["clocks"]) == {"clk_test"}, f"sdc shift: {shift['commands']} commands, clocks {sorted(shift['clocks'])}")
    report.check(func["load"] is not None, f"sdc func output load {func['load']} fF")
    return func


def check_liberty(report, corner, path, lef_pins, budgets, sdc, arrivals, tolerance):
    pins = read_liberty(path)
    report.line(f"liberty {corner}: {path}")
    signal = {name for name in lef_pins if name not in SUPPLIES}
    report.check(set(pins) == signal, f"liberty {corner} pins {len(pins)} as the lef's {len(signal)}")
    counts = {}
    for pin in pins.values():
        for arc in pin["arcs"]:
            counts[arc["type"]] = counts.get(arc["type"], 0) + 1
    report.line(f"liberty {corner} arcs: " + ", ".join(f"{key} {value}" for key, value in sorted(counts.items())))

    missing = []
    worst = {}
    unbudgeted = []
    for name in sorted(pins):
        pin = pins[name]
        base = bus_base(name)
        budget = None
        for pattern, clock, input_ps, output_ps in budgets:
            match = pattern.match(base)
            if match:
                number = match.groupdict().get("n")
                budget = (clock.replace("N", number) if number else clock, input_ps, output_ps)
                break
        if budget is None:
            unbudgeted.append(name)
            continue
        clock, input_ps, output_ps = budget
        period = sdc["clocks"][clock]
        setup_margin = sdc["uncertainty"].get((clock, "setup"), 0.0)
        hold_margin = sdc["uncertainty"].get((clock, "hold"), 0.0)
        arrival = arrivals[clock]
        arcs = [arc for arc in pin["arcs"] if arc["related"] == clock]
        if pin["direction"] == "input":
            delay = input_ps
            sdc_delay = sdc["inputs"].get((name, "max"))
            if sdc_delay is None or abs(sdc_delay[1] - delay) > 0.01 or sdc_delay[0] != clock:
                missing.append(f"{name} input delay {sdc_delay} against the budget {delay} on {clock}")
            setups = [arc for arc in arcs if arc["type"] == "setup_rising"]
            holds = [arc for arc in arcs if arc["type"] == "hold_rising"]
            if not setups or not holds:
                missing.append(f"{name} setup {len(setups)} hold {len(holds)} to {clock}")
                continue
            if corner == "ss":
                required = max(table_value(table, 0) for arc in setups for table in arc["tables"].values())
                slack = period - setup_margin - delay - required - arrival
                kind = "input setup"
            else:
                required = max(table_value(table, 0) for arc in holds for table in arc["tables"].values())
                slack = 0.0 + arrival - required - hold_margin
                kind = "input hold"
        else:
            delay = output_ps
            sdc_delay = sdc["outputs"].get((name, "max"))
            if sdc_delay is None or abs(sdc_delay[1] - delay) > 0.01 or sdc_delay[0] != clock:
                missing.append(f"{name} output delay {sdc_delay} against the budget {delay} on {clock}")
            edges = [arc for arc in arcs if arc["type"] == "rising_edge"]
            late = [arc for arc in edges if not arc["early"]]
            early = [arc for arc in edges if arc["early"]] or late
            if not late:
                missing.append(f"{name} clock to output from {clock}")
                continue
            cells = ("cell_rise", "cell_fall")
            if corner == "ss":
                value = max(table_value(arc["tables"][key], sdc["load"]) for arc in late for key in cells
                            if key in arc["tables"])
                slack = period - setup_margin - delay - (value - arrival)
                kind = "output setup"
            else:
                value = min(table_value(arc["tables"][key], sdc["load"]) for arc in early for key in cells
                            if key in arc["tables"])
                slack = value - arrival + 0.0 - hold_margin
                kind = "output hold"
        group = f"{kind} {re.sub(r'[0-9]', 'N', base) if base.startswith('pcs') else base} ({clock})"
        if group not in worst or slack < worst[group][0]:
            worst[group] = (slack, name)

    report.check(not missing, f"liberty {corner} arcs and budgets of every budgeted port, {len(missing)} off "
                 + "; ".join(missing[:5]))
    for group in sorted(worst):
        slack, name = worst[group]
        report.check(slack >= -tolerance, f"liberty {corner} {group}: slack from the model and budget "
                     f"{slack:.1f} ps at {name}")
    others = sorted({bus_base(name) for name in unbudgeted})
    report.line(f"liberty {corner} ports without a functional budget: " + ", ".join(
        f"{base} ({'/'.join(sorted({arc['type'] for name in unbudgeted if bus_base(name) == base for arc in pins[name]['arcs']})) or 'no arcs'})"
        for base in others))
    return worst


# netlists, wires, layout

def check_netlist(report, path, physical):
    need(path)
    instances = 0
    filler = 0
    supplies = 0
    module = None
    ports = set()
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("module "):
                module = stripped.split()[1].split("(")[0]
            match = re.match(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?);", stripped)
            if match:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for index in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{match.group(5)}[{index}]")
                else:
                    ports.add(match.group(5))
                continue
            match = re.match(r"([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\(", stripped)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                instances += 1
                if PHYSICAL.match(match.group(1)):
                    filler += 1
            if ".VDD(" in stripped or ".VSS(" in stripped:
                supplies += 1
    if module != TOP or instances == 0:
        raise Unreadable(f"{path}: no module {TOP} with instances")
    if physical:
        report.check(filler > 0 and supplies > 0,
                     f"netlist with physical cells: {instances} instances, {filler} fill, tap or decap, {supplies} supply pins")
    else:
        report.check(filler == 0, f"netlist without physical cells: {instances} instances, {filler} fill, tap or decap")
    return ports


def check_spef(report, path):
    need(path)
    header = {}
    nets = 0
    with open(path, "rb") as handle:
        for raw in handle:
            if raw.startswith(b"*D_NET"):
                nets += 1
            elif nets == 0 and raw.startswith(b"*") and not raw.startswith(b"*NAME_MAP"):
                words = raw.decode(errors="replace").split(None, 1)
                header[words[0]] = words[1].strip() if len(words) > 1 else ""
    if header.get("*DESIGN", "").strip('"') != TOP or "*SPEF" not in header or "*T_UNIT" not in header:
        raise Unreadable(f"{path}: no SPEF header of {TOP}")
    report.check(nets > 0, f"spef {os.path.basename(path)}: {nets} nets, units {header.get('*T_UNIT')} "
                 f"{header.get('*C_UNIT')} {header.get('*R_UNIT')}")
    return nets


def spef_totals(path):
    totals = {}
    with open(path, "rb") as handle:
        for raw in handle:
            if raw.startswith(b"*D_NET"):
                words = raw.split()
                totals[words[1]] = float(words[2])
    return totals


def compare_spef(report, first, second):
    """The two corners' extractions, net by net: total capacitance and the file's bytes."""
    one = spef_totals(first)
    two = spef_totals(second)
    report.check(set(one) == set(two), f"spef ss and ff hold the same {len(one)} nets")
    largest = max((abs(one[net] - two[net]) / max(one[net], 1e-12) for net in set(one) & set(two)), default=0.0)
    differing = sum(1 for net in set(one) & set(two) if one[net] != two[net])
    same = os.path.getsize(first) == os.path.getsize(second) and open(first, "rb").read() == open(second, "rb").read()
    report.line(f"spef ss and ff: files {'identical' if same else 'not identical'}, {differing} net totals differ, "
                f"largest by {100 * largest:.4f}%")


def check_def(report, path, lef_pins):
    need(path)
    found = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("DESIGN", "DIEAREA") and words[0] not in found:
                found[words[0]] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS") and len(words) > 1 and words[1].isdigit():
                found[words[0]] = int(words[1])
            elif words[:2] == ["END", "DESIGN"]:
                found["END"] = True
    if found.get("DESIGN") != TOP or "END" not in found:
        raise Unreadable(f"{path}: no complete DEF of {TOP}")
    report.check(found.get("PINS") == len(lef_pins),
                 f"def: {found.get('COMPONENTS')} components, {found.get('PINS')} pins (lef {len(lef_pins)}), "
                 f"die {found.get('DIEAREA')}")


def check_gds(report, path):
    need(path)
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        header = data[:4] == b"\x00\x06\x00\x02"
        end = data[-4:] == b"\x00\x04\x04\x00" or data.rstrip(b"\x00")[-4:] == b"\x00\x04\x04\x00"
        name = TOP.encode()
        top = data.find(b"\x06\x06" + name) >= 0
    if not header or not end:
        raise Unreadable(f"{path}: no GDSII header or end of library")
    report.check(top, f"gds {os.path.getsize(path)} bytes with the structure {TOP}")


def read_sta(path):
    values = {}
    arrivals = {}
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] in ("worst", "inputs", "outputs", "cfg_inputs"):
                values[words[1] if words[0] == "worst" else (words[0], words[1])] = float(words[2])
            elif len(words) == 3 and words[0] == "arrival":
                arrivals[words[1]] = float(words[2])
            elif words:
                raise Unreadable(f"{path}: unknown line {line.strip()}")
    if not {"max", "min"} <= set(values) or len(values) != 8 or not arrivals:
        raise Unreadable(f"{path}: no worst slacks or clock arrivals")
    return values, arrivals


def read_arrivals(path):
    arrivals = {}
    with open(need(path)) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 3 or words[0] != "arrival":
                raise Unreadable(f"{path}: unknown line {line.strip()}")
            arrivals[words[1]] = float(words[2])
    return arrivals


def read_layout_report(path):
    worst = {}
    with open(need(path)) as handle:
        for line in handle:
            match = re.match(r"(clk_\w+)\s+(slow|fast)\s+(max|min)\s+worst\s+(-?[\d.]+) ps", line)
            if match:
                key = (match.group(2), match.group(3))
                worst[key] = min(worst.get(key, float("inf")), float(match.group(4)))
            if line.startswith("parasitics:") and "extracted" not in line:
                raise Unreadable(f"{path}: the layout's figures are not from extracted wires ({line.strip()})")
    if ("slow", "max") not in worst or ("fast", "min") not in worst:
        raise Unreadable(f"{path}: no slack lines")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--pin-order", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--layout-report", required=True)
    parser.add_argument("--source-odb")
    parser.add_argument("--lef")
    parser.add_argument("--lib-ss")
    parser.add_argument("--lib-ff")
    parser.add_argument("--slack-tolerance", type=float, default=3.0, help="ps between the views' and the layout's slack")
    parser.add_argument("--cfg-input-setup", type=float, default=15.0,
                        help="ps of setup at SS that the configuration inputs keep with the budget's port driver")
    parser.add_argument("--budget-tolerance", type=float, default=0.0, help="ps a model's port slack may fall below 0")
    args = parser.parse_args()
    views = args.views
    view = lambda name: os.path.join(views, name)
    report = Report()
    try:
        _, lef_pins = check_lef(report, args.lef or view(f"{TOP}.lef"), args.pin_order)
        check_gds(report, view(f"{TOP}.gds"))
        check_def(report, view(f"{TOP}.def"), lef_pins)
        odb = need(view(f"{TOP}.odb"))
        if args.source_odb:
            report.check(os.path.getsize(odb) == os.path.getsize(need(args.source_odb)),
                         f"odb copy of {args.source_odb}, {os.path.getsize(odb)} bytes")
        ports = check_netlist(report, view(f"{TOP}.v"), physical=False)
        check_netlist(report, view(f"{TOP}_physical.v"), physical=True)
        signal = {name for name in lef_pins if name not in SUPPLIES}
        report.check(ports == signal, f"netlist ports {len(ports)} as the lef's signal pins {len(signal)}")
        sdc = check_sdc(report, view(f"{TOP}_func.sdc"), view(f"{TOP}_shift.sdc"))
        for corner in ("ss", "ff"):
            check_spef(report, view(f"{TOP}_{corner}.spef"))
        compare_spef(report, view(f"{TOP}_ss.spef"), view(f"{TOP}_ff.spef"))

        budgets = read_budgets(args.interface)
        slow, slow_arrivals = read_sta(view("sta_ss.txt"))
        fast, fast_arrivals = read_sta(view("sta_ff.txt"))
        for corner, timing, delay in (("ss", slow, "max"), ("ff", fast, "min")):
            lib = getattr(args, f"lib_{corner}") or view(f"{TOP}_{corner}.lib")
            arrivals = read_arrivals(view(f"model_{corner}.txt"))
            worst = check_liberty(report, corner, lib, lef_pins, budgets, sdc, arrivals, args.budget_tolerance)
            for side in ("input", "output"):
                model = min(slack for group, (slack, _) in worst.items() if group.startswith(side))
                report.line(f"port {side}s at {corner}: worst slack {model:.1f} ps from the model, "
                            f"{timing[(side + 's', delay)]:.1f} ps from the netlist with the port drivers")

        report.check(slow[("cfg_inputs", "max")] >= args.cfg_input_setup,
                     f"configuration inputs at ss: setup slack {slow[('cfg_inputs', 'max')]:.1f} ps with the port "
                     f"drivers (at least {args.cfg_input_setup:.1f} ps), hold at ff {fast[('cfg_inputs', 'min')]:.1f} ps")

        layout = read_layout_report(args.layout_report)
        for label, views_slack, layout_slack in (("setup at ss", slow["max"], layout[("slow", "max")]),
                                                  ("hold at ff", fast["min"], layout[("fast", "min")])):
            report.check(abs(views_slack - layout_slack) <= args.slack_tolerance,
                         f"worst {label}: views {views_slack:.2f} ps, layout {layout_slack:.2f} ps, "
                         f"difference {views_slack - layout_slack:+.2f} ps")
        report.line(f"worst hold at ss from the views {slow['min']:.2f} ps, setup at ff {fast['max']:.2f} ps")
        report.line("mean clock arrival (ps) ss: " + ", ".join(f"{key} {value:.1f}" for key, value in sorted(slow_arrivals.items())))
        report.line("mean clock arrival (ps) ff: " + ", ".join(f"{key} {value:.1f}" for key, value in sorted(fast_arrivals.items())))
    except Exception as error:
        # a view that cannot be read is no pass and no ordinary miss either
        print(f"ERROR {type(error).__name__}: {error}")
        return 2
    print(f"{report.failures} checks failed" if report.failures else "all checks passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
