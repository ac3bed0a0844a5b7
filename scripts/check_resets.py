#!/usr/bin/env python3
"""Checks the synthesized netlist for kept state that a reset steps as it asserts: a flip-flop that a reset does not
clear, whose data, enable or synchronous reset depends through logic on that reset or on a flip-flop the reset
clears asynchronously."""
import argparse
import json
import pathlib
import re
import sys

import check_crossings

ROOT = pathlib.Path(__file__).resolve().parent.parent
TABLE_TITLE = "State kept through a reset"
COLUMNS = ["Unit", "Flip-flops", "Reason"]

# cells that pass a value on within the cycle
COMBINATIONAL = {"LUT4", "CCU2C", "PFUMX", "L6MUX21"}
# cells whose outputs start no path of their own that a reset could take: pins, delay lines, clocks, block RAM
# outputs (registered in the RAM), and the netlist's scope records
STOPS = {"TRELLIS_IO", "DELAYF", "DELAYG", "EHXPLLL", "CLKDIVF", "ECLKSYNCB", "ECLKBRIDGECS", "DCCA", "DP16KD",
         "$scopeinfo"}
# I/O gearboxes: registers cleared through the input named
GEARBOXES = {"IDDRX2F": "RST", "IDDRX1F": "RST", "ODDRX2F": "RST", "ODDRX1F": "RST"}
# LUT RAM reads through the read address within the cycle; memory writes are not checked, because an entry is
# only read where a pointer points, and the pointers are
LUT_RAM = {"TRELLIS_DPR16X4"}
UNKNOWN = None


def fail(message):
    sys.exit(f"check_resets: {message}")


def read_exceptions(path):
    """Rows of the exception table: cell name patterns, as in the crossing table, and a reason for each. A line with
    an empty first column continues the row above."""
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines):
        if line.strip() == TABLE_TITLE and number + 1 < len(lines) and len(set(lines[number + 1].strip())) == 1 and \
                lines[number + 1].strip()[0] in "-~":
            break
    else:
        fail(f"no '{TABLE_TITLE}' section in the clock plan")
    borders = [index for index in range(number + 2, len(lines)) if re.fullmatch(r"=+( +=+)*", lines[index].strip())]
    if len(borders) < 3 or lines[borders[0]] != lines[borders[2]]:
        fail(f"the '{TABLE_TITLE}' section has no simple table")
    border, header, body, first_number = lines[borders[0]], lines[borders[0] + 1], lines[borders[1] + 1:borders[2]], \
        borders[1] + 2
    spans = [match.span() for match in re.finditer(r"=+", border)]

    def cells(line):
        starts = [start for start, _ in spans] + [None]
        return [line[starts[index]:starts[index + 1]].strip() for index in range(len(spans))]

    if cells(header) != COLUMNS:
        fail(f"exception table columns are {cells(header)}, expected {COLUMNS}")
    rows = []
    for offset, line in enumerate(body):
        if not line.strip():
            continue
        for (_, end), (start, _) in zip(spans, spans[1:]):
            if line[end:start].strip():
                fail(f"line {first_number + offset} of the exception table crosses a column edge")
        values = cells(line)
        if not values[0]:
            if not rows:
                fail(f"line {first_number + offset} of the exception table continues nothing")
            rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], values)]
        else:
            rows.append(values)
    exceptions = []
    for unit, patterns, reason in rows:
        if patterns == "none":
            continue
        if not patterns.split() or not reason:
            fail(f"exception '{unit}' names no flip-flops or gives no reason")
        exceptions.append({"text": patterns, "reason": reason, "matched": 0,
                           "patterns": [check_crossings.pattern_regex(pattern) for pattern in patterns.split()]})
    return exceptions


def is_net(bit):
    return not isinstance(bit, str) or ":" in bit


def load(path):
    """Cells and net names of the top module, with the submodules that synthesis kept flattened into it."""
    try:
        design = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    modules = design.get("modules") if isinstance(design, dict) else None
    if not isinstance(modules, dict):
        fail(f"{path} is not a Yosys JSON netlist")
    tops = [module for module in modules.values() if str(module.get("attributes", {}).get("top", "0")).strip("0")]
    if len(tops) != 1 or not {"cells", "netnames"} <= set(tops[0]):
        fail(f"{path} has no single top module with cells and net names")
    names = {}
    for name, net in tops[0]["netnames"].items():
        for index, bit in enumerate(net.get("bits", [])):
            if is_net(bit):
                names.setdefault(bit, []).append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
    cells = {}

    def add(prefix, module, mapping):
        for name, cell in module["cells"].items():
            full = prefix + name
            if not isinstance(cell, dict) or not {"type", "connections"} <= set(cell):
                fail(f"cannot parse cell {full}")
            connections = {port: [mapping(bit) for bit in bits] for port, bits in cell["connections"].items()}
            inner = modules.get(cell["type"])
            if inner is not None and inner.get("cells"):
                outer = {}
                for port, definition in inner.get("ports", {}).items():
                    for bit, connected in zip(definition["bits"], connections.get(port, [])):
                        outer[bit] = connected
                add(full + ".", inner, lambda bit, outer=outer, full=full:
                    outer.get(bit, f"{full}:{bit}") if is_net(bit) else bit)
            else:
                cells[full] = {"type": cell["type"], "parameters": cell.get("parameters", {}),
                               "directions": cell.get("port_directions", {}), "connections": connections}

    add("", tops[0], lambda bit: bit)
    return cells, names


def binary(text, width, where):
    text = str(text).strip()
    if not re.fullmatch(r"[01]+", text):
        fail(f"cannot parse the value '{text}' of {where}")
    return [int(digit) for digit in reversed(text.zfill(width)[-width:])]


def lut(table, inputs):
    """A table's output for inputs that may be unknown: known when every value of the unknown ones agrees."""
    unknown = [index for index, value in enumerate(inputs) if value is UNKNOWN]
    results = set()
    for combination in range(1 << len(unknown)):
        values = list(inputs)
        for position, index in enumerate(unknown):
            values[index] = (combination >> position) & 1
        results.add(table[sum(value << index for index, value in enumerate(values))])
        if len(results) > 1:
            return UNKNOWN
    return results.pop()


def register_of(cell):
    """The register a flip-flop belongs to: synthesis names each bit after the register with a suffix."""
    return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)


class Netlist:

    def __init__(self, cells, names):
        self.cells = cells
        self.names = names
        self.drivers = {}
        self.flops = {}
        self.asynchronous = {}
        for name, cell in cells.items():
            kind = cell["type"]
            if kind not in COMBINATIONAL | STOPS | LUT_RAM | set(GEARBOXES) and kind != "TRELLIS_FF":
                fail(f"cannot parse cell {name} of type {kind}")
            for port, bits in cell["connections"].items():
                if cell["directions"].get(port) == "output":
                    for bit in bits:
                        if is_net(bit):
                            self.drivers[bit] = (name, port)
            if kind == "TRELLIS_FF":
                flop = self.flop(name, cell)
                self.flops[name] = flop
                if flop["asynchronous"]:
                    self.asynchronous[name] = {"reset": flop["reset"], "active": flop["active"],
                                               "value": flop["value"], "outputs": [flop["q"]]}
            elif kind in GEARBOXES:
                reset = cell["connections"].get(GEARBOXES[kind], ["0"])
                if len(reset) != 1:
                    fail(f"cannot parse the reset of {name}")
                if is_net(reset[0]):
                    outputs = [bit for port, bits in cell["connections"].items()
                               if cell["directions"].get(port) == "output" for bit in bits if is_net(bit)]
                    self.asynchronous[name] = {"reset": reset[0], "active": 1, "value": 0, "outputs": outputs}
        self.clock_names = {}
        for bit, nets in names.items():
            for net in nets:
                if net.startswith("clock_") and "." not in net and "[" not in net:
                    self.clock_names.setdefault(bit, set()).add(net)
        self.cone_memo = {}

    @staticmethod
    def flop(name, cell):
        parameters = cell["parameters"]
        connections = cell["connections"]
        for port in ("CLK", "DI", "Q"):
            if len(connections.get(port, [])) != 1:
                fail(f"cannot parse the {port} connection of {name}")
        enable_mode = str(parameters.get("CEMUX", "1")).strip()
        reset_mode = str(parameters.get("LSRMUX", "LSR")).strip()
        mode = str(parameters.get("SRMODE", "LSR_OVER_CE")).strip()
        value = str(parameters.get("REGSET", "RESET")).strip()
        if enable_mode not in {"1", "CE", "INV"} or reset_mode not in {"LSR", "INV"} or \
                mode not in {"LSR_OVER_CE", "ASYNC"} or value not in {"RESET", "SET"}:
            fail(f"cannot parse the parameters of {name}")
        enable = connections.get("CE", ["1"])[0] if enable_mode != "1" else "1"
        reset = connections.get("LSR", ["0"])[0]
        active = 1 if reset_mode == "LSR" else 0
        if not is_net(reset) and reset != str(active):
            reset = None
        return {"clock": connections["CLK"][0], "d": connections["DI"][0], "q": connections["Q"][0],
                "enable": enable, "enable_inverted": enable_mode == "INV", "reset": reset, "active": active,
                "asynchronous": reset is not None and mode == "ASYNC", "value": 1 if value == "SET" else 0}

    def clock_of(self, name):
        names = self.clock_names.get(self.flops[name]["clock"], set())
        return min(names) if len(names) == 1 else f"net {self.net_name(self.flops[name]['clock'])}"

    def net_name(self, bit):
        if not is_net(bit):
            return bit
        names = self.names.get(bit)
        if not names:
            return str(bit)
        return min(names, key=lambda name: ("$" in name, "." in name, "[" in name, len(name), name))

    def inputs(self, bit):
        """The bits that a bit follows within the cycle, or None where a path stops."""
        driver = self.drivers.get(bit)
        if driver is None:
            return None
        name, port = driver
        cell = self.cells[name]
        if cell["type"] in COMBINATIONAL:
            return [source for input_port, bits in cell["connections"].items()
                    if cell["directions"].get(input_port) == "input" for source in bits if is_net(source)]
        if cell["type"] in LUT_RAM and port == "DO":
            return [source for source in cell["connections"].get("RAD", []) if is_net(source)]
        return None

    def roots(self, flop):
        """Inputs that decide a flip-flop's next value: data, enable and a synchronous reset."""
        roots = [flop["d"]]
        if is_net(flop["enable"]):
            roots.append(flop["enable"])
        if flop["reset"] is not None and not flop["asynchronous"] and is_net(flop["reset"]):
            roots.append(flop["reset"])
        return [bit for bit in roots if is_net(bit)]

    def cone(self, bits):
        """Every bit that the given bits follow within the cycle, themselves included."""
        found = set()
        for root in bits:
            if root in self.cone_memo:
                found |= self.cone_memo[root]
                continue
            reached = set()
            stack = [root]
            while stack:
                bit = stack.pop()
                if bit in reached:
                    continue
                if bit in self.cone_memo:
                    reached |= self.cone_memo[bit]
                    continue
                reached.add(bit)
                stack.extend(self.inputs(bit) or [])
            self.cone_memo[root] = frozenset(reached)
            found |= reached
        return found

    def path(self, roots, targets):
        """The cells from the first target reached to the roots, in the order the signal passes them."""
        previous = {bit: None for bit in roots}
        queue = list(roots)
        while queue:
            bit = queue.pop(0)
            if bit in targets:
                steps = []
                while bit is not None:
                    driver = self.drivers.get(bit)
                    steps.append(driver[0] if driver else self.net_name(bit))
                    bit = previous[bit]
                return steps
            for source in self.inputs(bit) or []:
                if source not in previous:
                    previous[source] = bit
                    queue.append(source)
        return []

    def evaluate(self, bit, values, memo):
        """A bit's level when the bits in values are known and every register output is not."""
        if not is_net(bit):
            return {"0": 0, "1": 1}.get(bit, UNKNOWN)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in values or current in memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None or self.cells[driver[0]]["type"] not in COMBINATIONAL:
                memo[current] = UNKNOWN
                stack.pop()
                continue
            pending = [source for source in self.inputs(current) if source not in values and source not in memo]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            memo[current] = self.combine(driver, lambda source: self.level(source, values, memo))
        return self.level(bit, values, memo)

    @staticmethod
    def level(bit, values, memo):
        if not is_net(bit):
            return {"0": 0, "1": 1}.get(bit, UNKNOWN)
        return values[bit] if bit in values else memo.get(bit, UNKNOWN)

    def combine(self, driver, level):
        name, port = driver
        cell = self.cells[name]
        connections = cell["connections"]
        parameters = cell["parameters"]

        def value(input_port):
            bits = connections.get(input_port, [])
            return level(bits[0]) if len(bits) == 1 else UNKNOWN

        kind = cell["type"]
        if kind == "LUT4":
            return lut(binary(parameters.get("INIT", ""), 16, f"INIT of {name}"), [value(port) for port in "ABCD"])
        if kind == "PFUMX":
            return lut([0, 1, 0, 1, 0, 0, 1, 1], [value("BLUT"), value("ALUT"), value("C0")])
        if kind == "L6MUX21":
            return lut([0, 1, 0, 1, 0, 0, 1, 1], [value("D0"), value("D1"), value("SD")])
        # CCU2C, as Yosys models it: each half adds its LUT4 to the carry, and a LUT2 on A and B generates one
        carry = value("CIN")
        outputs = {}
        for half in "01":
            table = binary(parameters.get(f"INIT{half}", ""), 16, f"INIT{half} of {name}")
            inputs = [value(f"{letter}{half}") for letter in "ABCD"]
            term = lut(table, inputs)
            injected = str(parameters.get(f"INJECT1_{half}", "YES")).strip() == "YES"
            generate = 0 if injected else lut(table[:4], inputs[:2])
            outputs[f"S{half}"] = lut([0, 1, 1, 0], [term, 0 if injected else carry])
            carry = lut([0, 1, 0, 1, 0, 0, 1, 1], [generate, carry, term])
        outputs["COUT"] = carry
        return outputs.get(port, UNKNOWN)


def reset_events(netlist):
    """One event per input that resets a register asynchronously: the levels it sets, on that input and on every
    register output it clears, through logic and from register to register."""
    events = {}
    for register in netlist.asynchronous.values():
        key = (register["reset"], register["active"])
        if key in events:
            continue
        values = {register["reset"]: register["active"]}
        changed = True
        while changed:
            changed = False
            memo = {}
            for other in netlist.asynchronous.values():
                if other["outputs"][0] in values:
                    continue
                if netlist.evaluate(other["reset"], values, memo) == other["active"]:
                    for bit in other["outputs"]:
                        values[bit] = other["value"]
                    changed = True
        events[key] = values
    return events


def first_and_launch(netlist, crossings):
    """First flops of the crossing table, found as the crossing check finds them, and the flops that feed them."""
    first, launch = set(), set()
    for crossing in crossings:
        for name, flop in netlist.flops.items():
            if netlist.clock_of(name) != crossing["to"] or \
                    not any(pattern.match(name) for pattern in crossing["patterns"]):
                continue
            sources = {netlist.drivers[bit][0] for bit in netlist.cone([flop["d"]])
                       if bit in netlist.drivers and netlist.drivers[bit][0] in netlist.flops}
            sources = {source for source in sources if netlist.clock_of(source) == crossing["from"]}
            if sources:
                first.add(name)
                launch |= sources
    return first, launch


def kept_flops(netlist, launch):
    """Flip-flops kept through a reset: a register whose own output reaches its next value (a counter, pointer,
    toggle or shift register), and every flip-flop that launches a crossing."""
    outputs = {}
    for name, flop in netlist.flops.items():
        outputs.setdefault(register_of(name), set()).add(flop["q"])
    kept = set(launch)
    for name, flop in netlist.flops.items():
        if netlist.cone(netlist.roots(flop)) & outputs[register_of(name)]:
            kept.add(name)
    return kept


def cleared(netlist, flop, values, memo):
    """Whether an event gives a flip-flop a known next value, by its reset input or through its data."""
    if flop["reset"] is not None:
        level = netlist.evaluate(flop["reset"], values, memo)
        if level == flop["active"]:
            return True
        if level is UNKNOWN:
            return False
    enable = netlist.evaluate(flop["enable"], values, memo)
    if flop["enable_inverted"] and enable is not UNKNOWN:
        enable = 1 - enable
    return enable == 1 and netlist.evaluate(flop["d"], values, memo) is not UNKNOWN


def check(netlist, crossings, exceptions):
    events = reset_events(netlist)
    if not events:
        fail("the netlist has no register with an asynchronous reset")
    first, launch = first_and_launch(netlist, crossings)
    kept = kept_flops(netlist, launch)
    if not kept:
        fail("the netlist has no kept flip-flop")
    sources = {}
    for key, values in events.items():
        for bit in values:
            sources.setdefault(bit, []).append(key)
    memos = {key: {} for key in events}

    registers = {}
    for name in sorted(kept - first):
        flop = netlist.flops[name]
        roots = netlist.roots(flop)
        stepping = {}
        for bit in netlist.cone(roots):
            for key in sources.get(bit, []):
                stepping.setdefault(key, set()).add(bit)
        stepping = {key: bits for key, bits in stepping.items()
                    if not cleared(netlist, flop, events[key], memos[key])}
        if not stepping:
            continue
        # the event that asserts the fewest levels names the reset most directly
        key = min(stepping, key=lambda key: (len(events[key]), netlist.net_name(key[0])))
        entry = registers.setdefault(register_of(name), {"clock": netlist.clock_of(name), "flops": [],
                                                          "resets": set(), "sources": set(), "path": None})
        entry["flops"].append(name)
        entry["resets"].add(netlist.net_name(key[0]))
        entry["sources"] |= {netlist.net_name(bit) for bit in stepping[key]}
        if entry["path"] is None:
            entry["path"] = netlist.path(roots, stepping[key]) + [name]

    lines = ["| Register | Clock | Flip-flops | Reset | Stepped through | Result |", "|---|---|---|---|---|---|"]
    problems = []
    for register, entry in sorted(registers.items()):
        matching = [exception for exception in exceptions
                    if all(any(pattern.match(name) for pattern in exception["patterns"]) for name in entry["flops"])]
        for exception in matching:
            exception["matched"] += 1
        result = "exception" if matching else "stepped"
        resets = ", ".join(sorted(entry["resets"]))
        sources = ", ".join(sorted(entry["sources"]))
        lines.append(f"| {register} | {entry['clock']} | {len(entry['flops'])} | {resets} | {sources} | {result} |")
        if not matching:
            problems.append(f"{register} ({entry['clock']}) is kept through {resets} but takes {sources} into its "
                            f"next value: {' -> '.join(entry['path'])}")
    for exception in exceptions:
        if not exception["matched"]:
            problems.append(f"exception '{exception['text']}' names no kept register that a reset steps")
    summary = (f"{len(kept)} kept flip-flops, {len(first)} first flops of crossings left to the crossing check, "
               f"{len(events)} reset inputs, {len(registers)} kept registers stepped by a reset, "
               f"{sum(1 for line in lines[2:] if line.endswith('| exception |'))} of them listed as exceptions")
    return lines, summary, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default=str(ROOT / "doc" / "clocks.rst"),
                        help="clock plan with the crossing table and the table of kept state")
    parser.add_argument("--output", help="write the result table here as well")
    parser.add_argument("netlist", help="the synthesized netlist (Yosys JSON)")
    arguments = parser.parse_args()

    table = pathlib.Path(arguments.table)
    crossings = check_crossings.read_table(table)
    exceptions = read_exceptions(table)
    netlist = Netlist(*load(pathlib.Path(arguments.netlist)))
    lines, summary, problems = check(netlist, crossings, exceptions)
    text = "\n".join(lines) + f"\n\n{summary}, {len(problems)} problems\n"
    if arguments.output:
        pathlib.Path(arguments.output).write_text(text + "".join(f"- {problem}\n" for problem in problems))
    print(text, end="")
    if problems:
        for problem in problems:
            print(f"check_resets: {problem}", file=sys.stderr)
        sys.exit(1)
    print("check_resets: ok")


if __name__ == "__main__":
    main()
