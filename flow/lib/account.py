#!/usr/bin/env python3
"""Tables of the build account from the files that flow/lib/account.tcl writes."""

import argparse
import collections
import json
import os
import re
import sys
import tomllib

REGISTER = re.compile(r"^(SDF|DFF|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|HB)")

STAGE_TITLES = {
    "2_floorplan": "synthesis and scan swap",
    "3_place": "placement",
    "4_cts": "clock stage",
    "5_grt": "route stage, global route",
    "5_trunks": "route stage, clock trunks",
    "5_route": "route stage, detailed route",
    "5_swap": "threshold stage",
    "5_eco": "ECO, kept round",
    "5_clear": "marker clearing",
    "6_final": "final stage",
}

# Cell kinds by the names that the resizer and the flow's scripts give
KIND_ORDER = [
    "netlist cell", "netlist buffer", "tie cell", "scan output buffer", "port buffer",
    "placement repair buffer", "slew repair buffer", "clock trunk buffer", "clock port buffer",
    "clock leaf buffer", "SRAM clock leaf buffer", "clock gate clone", "hold buffer",
    "setup buffer", "setup clone", "tap or endcap", "filler", "macro", "other",
]


def cell_kind(name, master, cell_type):
    if cell_type == "BLOCK":
        return "macro"
    if cell_type == "CORE_WELLTAP":
        return "tap or endcap"
    if cell_type == "CORE_SPACER":
        return "filler"
    if cell_type.startswith("CORE_TIE") or master.startswith("TIE"):
        return "tie cell"
    if re.fullmatch(r"hold\d+", name):
        return "hold buffer"
    # repair_design inside the timing-driven global placement
    if re.fullmatch(r"place\d+", name):
        return "placement repair buffer"
    if re.fullmatch(r"(wire|load_slew|max_cap|fanout)\d+", name):
        return "slew repair buffer"
    if re.fullmatch(r"(rebuffer|split)\d*", name):
        return "setup buffer"
    if re.fullmatch(r"clone\d+", name):
        return "setup clone"
    if re.fullmatch(r"(input|output)\d+", name):
        return "port buffer"
    if name.startswith("scan_out_buffer_"):
        return "scan output buffer"
    if name.startswith("clock_trunk_"):
        return "clock trunk buffer"
    if name.startswith("clock_port_"):
        return "clock port buffer"
    if name.startswith("clock_macro_leaf_"):
        return "SRAM clock leaf buffer"
    if name.startswith("clock_leaf_"):
        return "clock leaf buffer"
    if re.search(r"_clone\d+$", name) and master.startswith("ICG"):
        return "clock gate clone"
    if re.fullmatch(r"[a-z_]+\d+", name):
        return "other"
    if BUFFER.match(master):
        return "netlist buffer"
    return "netlist cell"


def is_standard(cell_type):
    return cell_type not in ("BLOCK", "CORE_WELLTAP", "CORE_SPACER")


def read_cells(path):
    cells = {}
    with open(path) as table:
        for line in table:
            name, master, cell_type, area = line.rstrip("\n").split("\t")
            cells[name.replace("\\", "")] = (master, cell_type, float(area))
    return cells


def stem(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "", master)


def rule(width):
    return "-" * width


def line(*fields, widths):
    text = ""
    for field, width in zip(fields, widths):
        if width < 0:
            text += f"{field:<{-width}}"
        else:
            text += f"{field:>{width}}"
    return text.rstrip()


def number(value):
    return f"{value:,}"


def area(value):
    return f"{value:,.1f}"


# Cells by stage

def stage_title(stage):
    match = re.fullmatch(r"5_eco_(\d+)", stage)
    if match:
        return f"ECO, round {match.group(1)}"
    return STAGE_TITLES.get(stage, stage)


def stage_table(out, stages, cells, synth_count, logs):
    widths = (-30, -26, 8, 10)
    print("1. Cells by stage", file=out)
    print("", file=out)
    print("Each stage database against the one before it. A cell is added where its", file=out)
    print("name first appears and removed where it disappears; a resize is a changed", file=out)
    print("master under the same name. Standard cells exclude macros, taps, endcaps", file=out)
    print("and fillers, and include the registers.", file=out)
    print("", file=out)
    print(line("stage", "change", "cells", "area um2", widths=widths), file=out)
    print(rule(76), file=out)
    if synth_count is not None:
        print(line("synthesis (1_synth.v)", "standard cells", number(synth_count[0]), "", widths=widths), file=out)
        print(line("", "macros", number(synth_count[1]), "", widths=widths), file=out)
    if "scan_swap_area" in logs:
        before, after = logs["scan_swap_area"]
        print(line("scan swap (floorplan log)", "cell and macro area", "", area(after - before), widths=widths), file=out)
    previous = None
    for stage in stages:
        now = cells[stage]
        title = stage_title(stage)
        rows = []
        if previous is None:
            counts = collections.Counter()
            areas = collections.Counter()
            for name, (master, cell_type, cell_area) in now.items():
                kind = cell_kind(name, master, cell_type)
                counts[kind] += 1
                areas[kind] += cell_area
            for kind in KIND_ORDER:
                if counts[kind]:
                    rows.append((kind, number(counts[kind]), area(areas[kind])))
            swapped = [name for name, (master, _, _) in now.items() if master.startswith("SDF")]
            rows.append(("of them scan registers", number(len(swapped)), ""))
        else:
            before = cells[previous]
            added = collections.Counter()
            added_area = collections.Counter()
            removed = collections.Counter()
            removed_area = collections.Counter()
            for name, (master, cell_type, cell_area) in now.items():
                if name not in before:
                    kind = cell_kind(name, master, cell_type)
                    added[kind] += 1
                    added_area[kind] += cell_area
            for name, (master, cell_type, cell_area) in before.items():
                if name not in now:
                    kind = cell_kind(name, master, cell_type)
                    removed[kind] += 1
                    removed_area[kind] += cell_area
            flavour = 0
            flavour_area = 0.0
            sized = 0
            sized_area = 0.0
            for name, (master, cell_type, cell_area) in now.items():
                if name in before and before[name][0] != master:
                    if stem(before[name][0]) == stem(master):
                        flavour += 1
                        flavour_area += cell_area - before[name][2]
                    else:
                        sized += 1
                        sized_area += cell_area - before[name][2]
            for kind in KIND_ORDER:
                if added[kind]:
                    rows.append((f"+ {kind}", number(added[kind]), area(added_area[kind])))
            for kind in KIND_ORDER:
                if removed[kind]:
                    rows.append((f"- {kind}", number(-removed[kind]), area(-removed_area[kind])))
            if sized:
                rows.append(("resized", number(sized), area(sized_area)))
            if flavour:
                rows.append(("threshold swapped", number(flavour), area(flavour_area)))
            if not rows:
                rows.append(("no change", "", ""))
        standard = [value for value in now.values() if is_standard(value[1])]
        registers = sum(1 for value in standard if REGISTER.match(value[0]))
        rows.append(("standard cells after", number(len(standard)), area(sum(value[2] for value in standard))))
        rows.append(("of them registers", number(registers), ""))
        for index, (change, count, change_area) in enumerate(rows):
            print(line(title if index == 0 else "", change, count, change_area, widths=widths), file=out)
        print("", file=out)
        previous = stage

    final = cells[stages[-1]]
    kinds = collections.Counter(value[1] for value in final.values())
    standard = sum(1 for value in final.values() if is_standard(value[1]))
    registers = sum(1 for value in final.values() if is_standard(value[1]) and REGISTER.match(value[0]))
    print("Totals of the final database:", file=out)
    print(f"  standard cells {number(standard)}, of which registers {number(registers)} "
          f"and other cells {number(standard - registers)}", file=out)
    print(f"  taps and endcaps {number(kinds['CORE_WELLTAP'])}, fillers {number(kinds['CORE_SPACER'])}, "
          f"macros {number(kinds['BLOCK'])}", file=out)
    print(f"  with taps, endcaps and fillers {number(standard + kinds['CORE_WELLTAP'] + kinds['CORE_SPACER'])}", file=out)
    summary = logs.get("6_final_summary")
    if summary:
        print(f"  the final stage's log: {summary}", file=out)
    print("", file=out)


# Resizer counts in the stage logs

def resizer_counts(text):
    return {
        "resized": [int(value) for value in re.findall(r"RSZ-0039\] Resized (\d+) instances", text)],
        "inserted": [int(value) for value in re.findall(r"RSZ-0038\] Inserted (\d+) buffers", text)],
        "hold": [int(value) for value in re.findall(r"RSZ-0032\] Inserted (\d+) hold buffers", text)],
    }


def log_counts(log_dir):
    found = {}
    names = {"3_place": "3_place.log", "4_cts": "4_cts.log", "5_grt": "5_global_route.log", "5_eco": "5_eco.log"}
    for stage, file_name in names.items():
        path = os.path.join(log_dir, file_name)
        if not os.path.exists(path):
            continue
        with open(path) as log:
            text = log.read()
        found[stage] = resizer_counts(text)
        if stage == "5_eco":
            # Each round's lines end with its figures
            begin = 0
            for match in re.finditer(r"^flow: repair round (\d+) in \d+ s", text, re.M):
                found[f"5_eco_{match.group(1)}"] = resizer_counts(text[begin:match.start()])
                begin = match.end()
    floorplan_log = os.path.join(log_dir, "2_floorplan.log")
    if os.path.exists(floorplan_log):
        with open(floorplan_log) as log:
            match = re.search(r"^floorplan: synthesis (\d+) um2 .*after scan swap (\d+) um2", log.read(), re.M)
        if match:
            found["scan_swap_area"] = (float(match.group(1)), float(match.group(2)))
    final_log = os.path.join(log_dir, "6_final.log")
    if os.path.exists(final_log):
        with open(final_log) as log:
            match = re.search(r"^flow: (cell \d+ flop \d+ macro \d+.*)$", log.read(), re.M)
        if match:
            found["6_final_summary"] = match.group(1)
    return found


def slew_table(out, stages, cells, logs):
    widths = (-44, 9, 10, 10, 10, 16)
    print("3. Slew repair from placement through the ECO", file=out)
    print("", file=out)
    print("Buffers of repair_design by the stage that added them, still present in the", file=out)
    print("final database, and the resizes that the stage logs count (RSZ-0039, each", file=out)
    print("repair_design call, the timing-driven placement's included).", file=out)
    print("", file=out)
    print(line("stage", "buffers", "area um2", "in final", "area um2", "resized (logs)", widths=widths), file=out)
    print(rule(99), file=out)
    final = cells[stages[-1]]
    previous = None
    total = [0, 0.0, 0, 0.0, 0]
    for stage in stages:
        if previous is not None and stage not in ("5_trunks", "5_route", "5_clear", "6_final"):
            for kind in ("placement repair buffer", "slew repair buffer"):
                names = [name for name, (master, cell_type, _) in cells[stage].items()
                         if name not in cells[previous] and cell_kind(name, master, cell_type) == kind]
                if not names:
                    continue
                added_area = sum(cells[stage][name][2] for name in names)
                kept = [name for name in names if name in final]
                kept_area = sum(final[name][2] for name in kept)
                resized = ""
                if stage in logs and kind != "placement repair buffer" and stage != "5_eco":
                    resized_counts = logs[stage]["resized"]
                    if stage == "3_place":
                        resized_counts = resized_counts[-1:]
                    resized = number(sum(resized_counts))
                    total[4] += sum(resized_counts)
                elif kind == "placement repair buffer" and stage in logs:
                    resized_counts = logs[stage]["resized"][:-1]
                    resized = number(sum(resized_counts))
                    total[4] += sum(resized_counts)
                title = f"{stage_title(stage)}, {'timing-driven placement' if kind.startswith('placement') else 'repair_design'}"
                print(line(title, number(len(names)), area(added_area), number(len(kept)), area(kept_area), resized,
                           widths=widths), file=out)
                total[0] += len(names)
                total[1] += added_area
                total[2] += len(kept)
                total[3] += kept_area
        previous = stage
    print(rule(99), file=out)
    print(line("total", number(total[0]), area(total[1]), number(total[2]), area(total[3]), number(total[4]),
               widths=widths), file=out)
    print("", file=out)


# Netlist and hold chains

class Netlist:
    def __init__(self, path, masters):
        self.pins = collections.defaultdict(dict)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.masters = masters
        with open(path) as table:
            for text in table:
                fields = text.rstrip("\n").split("\t")
                if fields[0] == "port":
                    _, name, direction, net = fields
                    net = net.replace("\\", "")
                    if direction == "INPUT":
                        self.drivers[net] = ("port", name)
                    else:
                        self.loads[net].append(("port", name))
                else:
                    _, inst, pin, direction, net = fields
                    inst = inst.replace("\\", "")
                    net = net.replace("\\", "")
                    self.pins[inst][pin] = net
                    if direction == "OUTPUT":
                        self.drivers[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))

    def master(self, inst):
        return self.masters.get(inst, ("", "", 0.0))[0]

    def leaf_cell(self, register):
        net = self.pins[register].get("CLK")
        driver = self.drivers.get(net)
        return driver[0] if driver else None

    def gated(self, register):
        """The clock gate above a register, or None when its clock reaches the port without one."""
        net = self.pins[register].get("CLK")
        for _ in range(20):
            driver = self.drivers.get(net)
            if driver is None or driver[0] == "port":
                return None
            inst = driver[0]
            if self.master(inst).startswith("ICG"):
                return inst
            net = self.pins[inst].get("A")
            if net is None:
                return None
        return None


def is_plain_buffer(netlist, inst, hold):
    return inst not in hold and BUFFER.match(netlist.master(inst)) and "A" in netlist.pins[inst]


def trace_start(netlist, net, hold):
    """The startpoint behind a net, through hold and plain buffers: (kind, inst, pin)."""
    for _ in range(100):
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("undriven", None, None)
        inst, pin = driver
        if inst == "port":
            return ("input port", pin, None)
        master = netlist.master(inst)
        if REGISTER.match(master):
            return ("register", inst, pin)
        if master.startswith("fakeram"):
            return ("macro pin", inst, pin)
        if inst in hold or is_plain_buffer(netlist, inst, hold):
            net = netlist.pins[inst]["A"]
            continue
        return ("logic", inst, pin)
    return ("logic", None, None)


def hold_above(netlist, net, hold):
    """Whether a hold buffer drives the net, directly or through plain buffers."""
    for _ in range(100):
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return False
        if driver[0] in hold:
            return True
        if not is_plain_buffer(netlist, driver[0], hold):
            return False
        net = netlist.pins[driver[0]]["A"]
    return False


def hold_chains(netlist, hold):
    """Chains of hold buffers, each a root (no hold buffer above it) with
    every hold buffer below it, the endpoints that they reach through hold and
    plain buffers, and the startpoint."""
    chains = []
    for root in sorted(hold):
        if hold_above(netlist, netlist.pins[root].get("A"), hold):
            continue
        members = []
        endpoints = []
        stack = [root]
        seen = set()
        while stack:
            inst = stack.pop()
            if inst in seen:
                continue
            seen.add(inst)
            if inst in hold:
                members.append(inst)
            for load in netlist.loads.get(netlist.pins[inst].get("Y"), []):
                load_inst, load_pin = load
                if load_inst != "port" and (load_inst in hold or is_plain_buffer(netlist, load_inst, hold)):
                    stack.append(load_inst)
                else:
                    endpoints.append(load)
        start = trace_start(netlist, netlist.pins[root].get("A"), hold)
        chains.append((root, members, endpoints, start))
    return chains


def endpoint_kind(netlist, endpoint):
    inst, pin = endpoint
    if inst == "port":
        return "output port"
    master = netlist.master(inst)
    if REGISTER.match(master):
        if pin == "SI":
            return "scan in"
        if pin == "D":
            return "data"
        return f"register {pin}"
    if master.startswith("fakeram"):
        return "macro pin"
    return "logic"


CLASS_TITLES = {
    "a": "(a) scan shift, same leaf cell",
    "b": "(b) scan shift, different leaf cells",
    "c": "(c) functional, register to register",
    "d": "(d) from ports, macros and the rest",
}


def path_class(netlist, start, endpoint):
    start_kind, start_inst, _ = start
    end_kind = endpoint_kind(netlist, endpoint)
    if end_kind == "scan in":
        if start_kind == "register":
            same = netlist.leaf_cell(start_inst) == netlist.leaf_cell(endpoint[0])
            return "a" if same else "b"
        return "d"
    if start_kind in ("register", "logic") and end_kind in ("data", "logic") or \
            start_kind == "register" and end_kind.startswith("register"):
        return "c"
    return "d"


def hold_table(out, stages, cells, netlist, logs):
    final = cells[stages[-1]]
    hold = {name for name, (master, cell_type, _) in final.items() if cell_kind(name, master, cell_type) == "hold buffer"}
    first_stage = {}
    for stage in stages:
        for name in cells[stage]:
            if name in hold and name not in first_stage:
                first_stage[name] = stage
    added = collections.Counter()
    ever = {}
    for stage in stages:
        for name, (master, cell_type, _) in cells[stage].items():
            if cell_kind(name, master, cell_type) == "hold buffer" and name not in ever:
                ever[name] = stage
    for name, stage in ever.items():
        added[stage] += 1

    print("2. Hold buffers through the ECO", file=out)
    print("", file=out)
    print("Cells named hold<N> (the resizer's hold repair) by the stage database in", file=out)
    print("which each first appears, against the count that the stage log prints", file=out)
    print("(RSZ-0032, summed over the stage's calls).", file=out)
    print("", file=out)
    widths = (-30, 12, 12, 12, 12)
    print(line("stage", "added", "in final", "area um2", "log count", widths=widths), file=out)
    print(rule(78), file=out)
    total = [0, 0, 0.0]
    for stage in stages:
        if not added[stage]:
            continue
        kept = [name for name in hold if first_stage[name] == stage]
        kept_area = sum(final[name][2] for name in kept)
        log_count = ""
        if stage in logs:
            counts = logs[stage]["hold"]
            log_count = number(sum(counts)) if counts else "none"
        print(line(stage_title(stage), number(added[stage]), number(len(kept)), area(kept_area), log_count,
                   widths=widths), file=out)
        total[0] += added[stage]
        total[1] += len(kept)
        total[2] += kept_area
    print(rule(78), file=out)
    print(line("total", number(total[0]), number(total[1]), area(total[2]), "", widths=widths), file=out)
    print("", file=out)

    chains = hold_chains(netlist, hold)
    chained = sum(len(members) for _, members, _, _ in chains)
    by_class = collections.Counter()
    by_class_buffers = collections.Counter()
    by_class_endpoints = collections.Counter()
    by_stage_class = collections.Counter()
    mixed = 0
    mixed_buffers = 0
    shared = 0
    shared_buffers = 0
    starts = collections.Counter()
    ends = collections.Counter()
    pairs = collections.Counter()
    scan_pins = set()
    for root, members, endpoints, start in chains:
        starts[start[0]] += 1
        classes = collections.Counter()
        for endpoint in endpoints:
            kind = path_class(netlist, start, endpoint)
            classes[kind] += 1
            by_class_endpoints[kind] += 1
            ends[endpoint_kind(netlist, endpoint)] += 1
            pairs[(start[0], endpoint_kind(netlist, endpoint))] += 1
            if endpoint_kind(netlist, endpoint) == "scan in":
                scan_pins.add(endpoint)
        if not classes:
            classes["d"] += 1
        if len(classes) > 1:
            mixed += 1
            mixed_buffers += len(members)
        end_kinds = {endpoint_kind(netlist, endpoint) for endpoint in endpoints}
        if "scan in" in end_kinds and end_kinds - {"scan in"}:
            shared += 1
            shared_buffers += len(members)
        # A chain counts once, under the class of most of its endpoints
        chain_class = sorted(classes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        by_class[chain_class] += 1
        by_class_buffers[chain_class] += len(members)
        for member in members:
            by_stage_class[(first_stage[member], chain_class)] += 1

    print("Hold buffer chains in the final netlist, by the kind of path they serve.", file=out)
    print("A chain is a hold buffer whose input no hold buffer drives, with every hold", file=out)
    print("buffer below it. It is traced forward through hold buffers and plain buffers", file=out)
    print("to its endpoint pins, and back through plain buffers to its startpoint. The", file=out)
    print("leaf cell of a register is the driver of its clock pin. A chain, with all its", file=out)
    print("buffers, counts once under the class of most of its endpoints; each endpoint", file=out)
    print("counts under its own class.", file=out)
    print("", file=out)
    widths = (-40, 10, 10, 12)
    print(line("class", "chains", "buffers", "endpoints", widths=widths), file=out)
    print(rule(72), file=out)
    for key, title in CLASS_TITLES.items():
        print(line(title, number(by_class[key]), number(by_class_buffers[key]), number(by_class_endpoints[key]),
                   widths=widths), file=out)
    print(rule(72), file=out)
    print(line("total", number(len(chains)), number(chained), number(sum(by_class_endpoints.values())),
               widths=widths), file=out)
    print("", file=out)
    stage_keys = [stage for stage in stages if any(by_stage_class[(stage, key)] for key in CLASS_TITLES)]
    widths = (-30,) + (8,) * len(CLASS_TITLES)
    print(line("buffers by stage and class", *[f"({key})" for key in CLASS_TITLES], widths=widths), file=out)
    for stage in stage_keys:
        print(line(stage_title(stage), *[number(by_stage_class[(stage, key)]) for key in CLASS_TITLES],
                   widths=widths), file=out)
    print("", file=out)
    print(f"Chains whose endpoints fall in more than one class: {number(mixed)} ({number(mixed_buffers)} buffers).", file=out)
    print(f"Chains that delay a scan input and some other pin together: {number(shared)} ({number(shared_buffers)} buffers).", file=out)
    print("", file=out)
    end_kinds = [kind for kind, _ in ends.most_common()]
    widths = (-30,) + (12,) * len(end_kinds)
    print("Endpoints by the chain's startpoint (rows) and the endpoint pin (columns)", file=out)
    print(line("startpoint (chains)", *end_kinds, widths=widths), file=out)
    print(rule(30 + 12 * len(end_kinds)), file=out)
    for start_kind, count in starts.most_common():
        print(line(f"{start_kind} ({number(count)})", *[number(pairs[(start_kind, kind)]) for kind in end_kinds],
                   widths=widths), file=out)
    print("", file=out)
    scan_total = sum(1 for inst, pins in netlist.pins.items()
                     if REGISTER.match(netlist.master(inst)) and "SI" in pins)
    print(f"Scan inputs (SI) with at least one hold buffer in front: {number(len(scan_pins))} "
          f"of {number(scan_total)} connected.", file=out)
    print("", file=out)
    return len(hold), chained


# Power

def read_power(path):
    power = {}
    with open(path) as table:
        for text in table:
            name, cell, internal, switching, leakage = text.rstrip("\n").split("\t")
            power[name.replace("\\", "")] = (cell, float(internal), float(switching), float(leakage))
    return power


def read_registers(path):
    registers = {}
    with open(path) as table:
        for text in table:
            name, data, scan_in, enable, clock_internal = text.rstrip("\n").split("\t")
            registers[name.replace("\\", "")] = (None if data == "-" else float(data), float(clock_internal))
    return registers


def power_group(name, cell, kind):
    if cell.startswith("fakeram"):
        return "macros"
    if kind == "clock trunk buffer":
        match = re.match(r"clock_trunk_(\w+?)_(\d+)_\d+$", name)
        return f"clock trunk, {match.group(1)} level {match.group(2)}" if match else "clock trunk"
    if cell.startswith("ICG"):
        return "clock gates"
    if kind == "clock leaf buffer":
        return "clock leaf buffers"
    if kind == "SRAM clock leaf buffer":
        return "SRAM clock leaf buffers"
    if kind == "clock port buffer":
        return "clock port buffer"
    if REGISTER.match(cell):
        return "registers"
    if kind == "hold buffer":
        return "hold buffers"
    if kind in ("placement repair buffer", "slew repair buffer", "setup buffer", "setup clone", "port buffer",
                "scan output buffer"):
        return "other repair and port buffers"
    return "logic"


def group_order(group):
    order = ["macros", "clock port buffer", "clock trunk", "clock gates", "clock leaf buffers",
             "SRAM clock leaf buffers", "register clock pins", "registers", "hold buffers",
             "other repair and port buffers", "logic"]
    for index, prefix in enumerate(order):
        if group.startswith(prefix):
            level = re.search(r"(\w+) level (\d+)$", group)
            return (index, level.group(1) != "clk" if level else 0, -int(level.group(2)) if level else 0)
    return (len(order), 0, 0)


def power_table(out, cells, power, registers, limits, signoff_report):
    final = cells
    groups = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0])
    for name, (cell, internal, switching, leakage) in power.items():
        master, cell_type, _ = final.get(name, (cell, "CORE", 0.0))
        group = power_group(name, cell, cell_kind(name, master, cell_type))
        if group == "registers" and name in registers:
            clock_internal = registers[name][1]
            groups["register clock pins"][0] += clock_internal
            groups["register clock pins"][3] += 1
            internal -= clock_internal
        values = groups[group]
        values[0] += internal
        values[1] += switching
        values[2] += leakage
        values[3] += 1

    print("4. Power at TT on the workload", file=out)
    print("", file=out)
    print("OpenSTA's per-instance power on the final database and its extracted", file=out)
    print("parasitics, with every pin annotated from the sign-off's workload", file=out)
    print("simulation. Register clock pins are each register's internal power with its", file=out)
    print("data, scan and output pins held still, which leaves what its clock pin draws.", file=out)
    print("A cell's switching power is that of the net it drives.", file=out)
    print("", file=out)
    widths = (-34, 8, 10, 10, 10, 10)
    print(line("group", "cells", "internal", "switching", "leakage", "total mW", widths=widths), file=out)
    print(rule(82), file=out)
    totals = [0.0, 0.0, 0.0]
    clock_total = 0.0
    for group in sorted(groups, key=group_order):
        internal, switching, leakage, count = groups[group]
        totals[0] += internal
        totals[1] += switching
        totals[2] += leakage
        if group.startswith("clock") or group.startswith("SRAM clock"):
            clock_total += internal + switching + leakage
        print(line(group, number(count), f"{internal * 1e3:.3f}", f"{switching * 1e3:.3f}", f"{leakage * 1e3:.3f}",
                   f"{(internal + switching + leakage) * 1e3:.3f}", widths=widths), file=out)
    print(rule(82), file=out)
    total = sum(totals)
    print(line("total", number(len(power)), f"{totals[0] * 1e3:.3f}", f"{totals[1] * 1e3:.3f}",
               f"{totals[2] * 1e3:.3f}", f"{total * 1e3:.3f}", widths=widths), file=out)
    stated = 0.0
    macro_counts = collections.Counter(cell for cell, _, _, _ in power.values() if cell.startswith("fakeram"))
    for cell, milliwatts in limits.items():
        stated += macro_counts[cell] * milliwatts / 1e3
    if stated:
        print(line("stated macro power (limits file)", "", "", "", "", f"{stated * 1e3:.3f}", widths=widths), file=out)
        print(line("total with it", "", "", "", "", f"{(total + stated) * 1e3:.3f}", widths=widths), file=out)
    print("", file=out)
    print(f"Clock network (port buffer, trunk, gates, leaf buffers): {clock_total * 1e3:.3f} mW; with the register "
          f"clock pins {(clock_total + groups['register clock pins'][0]) * 1e3:.3f} mW.", file=out)
    registers_total = groups["register clock pins"][0] + sum(groups["registers"][:3])
    if signoff_report:
        figures = signoff_report
        own = figures.get("power_mw")
        if own:
            print(f"The sign-off's power check: {own:.3f} mW in all, of it clock {figures.get('clock_power_mw', 0):.3f}, "
                  f"macros {figures.get('macro_power_mw', 0):.3f}, registers {figures.get('sequential_power_mw', 0):.3f}, "
                  f"logic {figures.get('combinational_power_mw', 0):.3f} mW.", file=out)
            print(f"Here {(total + stated) * 1e3:.3f} mW ({100 * ((total + stated) * 1e3 / own - 1):+.2f}%), clock "
                  f"{clock_total * 1e3:.3f}, macros {(groups['macros'][0] + groups['macros'][1] + groups['macros'][2] + stated) * 1e3:.3f}, "
                  f"registers {registers_total * 1e3:.3f} mW.", file=out)
    else:
        print("No sign-off report beside the build, so the total is not compared.", file=out)
    print("", file=out)
    return (total + stated) * 1e3


# Registers that no clock gate covers

def pattern(name):
    name = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
    name = re.sub(r"\\", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def ungated_table(out, netlist, registers, threshold):
    groups = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    total = [0, 0.0, 0, 0.0]
    gated = [0, 0.0]
    for name, (data_rate, clock_internal) in registers.items():
        if name not in netlist.pins:
            continue
        if netlist.gated(name):
            gated[0] += 1
            gated[1] += clock_internal
            continue
        quiet = data_rate is not None and data_rate < threshold
        for values in (groups[pattern(name)], total):
            values[0] += 1
            values[1] += clock_internal
            if quiet:
                values[2] += 1
                values[3] += clock_internal

    print("5. Registers that no clock gate covers", file=out)
    print("", file=out)
    print("A register is covered when the chain of drivers from its clock pin to the", file=out)
    print(f"port passes a clock gate. Quiet registers see their D input change in under", file=out)
    print(f"{threshold * 100:g}% of their clock cycles on the workload; they are the candidates", file=out)
    print("for gating in RTL. Names are grouped with every index replaced by [*].", file=out)
    print("", file=out)
    print(f"Covered registers: {number(gated[0])}, clock-pin power {gated[1] * 1e3:.3f} mW.", file=out)
    print(f"Registers without a gate: {number(total[0])} in {number(len(groups))} name groups, clock-pin power "
          f"{total[1] * 1e3:.3f} mW; quiet {number(total[2])}, {total[3] * 1e3:.3f} mW.", file=out)
    print("", file=out)
    widths = (-56, 8, 10, 8, 10)
    print("Top ten groups by clock-pin power", file=out)
    print(line("name group", "regs", "clock uW", "quiet", "quiet uW", widths=widths), file=out)
    print(rule(92), file=out)
    for group, (count, power, quiet, quiet_power) in sorted(groups.items(), key=lambda item: -item[1][1])[:10]:
        print(line(group[:55], number(count), f"{power * 1e6:.1f}", number(quiet), f"{quiet_power * 1e6:.1f}",
                   widths=widths), file=out)
    print("", file=out)
    modules = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for group, values in groups.items():
        module = ".".join(part for part in group.split(".")[:2])
        for index in range(4):
            modules[module][index] += values[index]
    print("By the first two levels of the name", file=out)
    print(line("module", "regs", "clock uW", "quiet", "quiet uW", widths=widths), file=out)
    print(rule(92), file=out)
    for module, (count, power, quiet, quiet_power) in sorted(modules.items(), key=lambda item: -item[1][1]):
        print(line(module[:55], number(count), f"{power * 1e6:.1f}", number(quiet), f"{quiet_power * 1e6:.1f}",
                   widths=widths), file=out)
    print("", file=out)


def synth_count(path):
    if not os.path.exists(path):
        return None
    cells = 0
    macros = 0
    with open(path) as netlist:
        for text in netlist:
            match = re.match(r"^\s+([A-Za-z]\w*)\s+\S+\s*\($", text)
            if match:
                if match.group(1).startswith("fakeram"):
                    macros += 1
                else:
                    cells += 1
    return (cells, macros)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder that account.tcl wrote")
    parser.add_argument("--build", required=True, help="the build's stage folder")
    parser.add_argument("--limits", default="signoff/rtt.limits.toml")
    parser.add_argument("--quiet-rate", type=float, default=0.01)
    parser.add_argument("--label", help="the build's name in the first line, the folder by default")
    parser.add_argument("--power-tolerance", type=float, default=0.02)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(os.path.join(args.tables, "stages.txt")) as listing:
        stages = listing.read().split()
    cells = {stage: read_cells(os.path.join(args.tables, f"cells_{stage}.tsv")) for stage in stages}
    logs = log_counts(os.path.join(args.build, "logs"))
    netlist = Netlist(os.path.join(args.tables, "netlist.tsv"), cells[stages[-1]])
    power = read_power(os.path.join(args.tables, "power.tsv"))
    registers = read_registers(os.path.join(args.tables, "registers.tsv"))
    with open(args.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file).get("power", {}).get("macro_mw", {})
    report_path = os.path.join(os.path.dirname(os.path.normpath(args.build)), "signoff", "rtt", "report.json")
    signoff_report = None
    if os.path.exists(report_path):
        with open(report_path) as report:
            signoff_report = json.load(report).get("figures", {})

    if not power or not registers:
        sys.exit("account: no power or register table, the OpenROAD session stopped early")

    synthesised = synth_count(os.path.join(args.build, "1_synth.v"))
    problems = []
    with open(args.out, "w") as out:
        print(f"Generated by flow/lib/account.tcl and flow/lib/account.py (make account) from {args.label or args.build}",
              file=out)
        print("", file=out)
        stage_table(out, stages, cells, synthesised, logs)
        hold_count, chained = hold_table(out, stages, cells, netlist, logs)
        slew_table(out, stages, cells, logs)
        total = power_table(out, cells[stages[-1]], power, registers, limits, signoff_report)
        ungated_table(out, netlist, registers, args.quiet_rate)

        # Figures that must agree
        first = sum(1 for value in cells[stages[0]].values() if is_standard(value[1]))
        if synthesised and synthesised[0] != first:
            problems.append(f"{synthesised[0]} standard cells in 1_synth.v against {first} in {stages[0]}.odb")
        if chained != hold_count:
            problems.append(f"hold chains hold {chained} buffers of {hold_count}")
        own = (signoff_report or {}).get("power_mw")
        if own and abs(total / own - 1) > args.power_tolerance:
            problems.append(f"power {total:.3f} mW is {100 * (total / own - 1):+.1f}% from the sign-off's {own:.3f} mW")
        print("Checks", file=out)
        print(f"  standard cells of 1_synth.v and {stages[0]}.odb agree: {'no' if synthesised and synthesised[0] != first else 'yes'}",
              file=out)
        print(f"  every hold buffer in exactly one chain: {'yes' if chained == hold_count else 'no'}", file=out)
        if own:
            print(f"  power within {100 * args.power_tolerance:g}% of the sign-off's: "
                  f"{'yes' if abs(total / own - 1) <= args.power_tolerance else 'no'}", file=out)
        else:
            print("  power against the sign-off's: not compared, no sign-off report", file=out)
    for problem in problems:
        print(f"account: FAIL {problem}", file=sys.stderr)
    if problems:
        sys.exit(1)
    print(f"account: {args.out}")


if __name__ == "__main__":
    main()
