import argparse
import csv
import fnmatch
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import tkinter
except ModuleNotFoundError:
    tkinter = None

PARTITION = "beam_partition"
SCAN_PORT = re.compile(r"scan_(in|out)\[")

# The budgets before the revision: half the functional period on each side of every pin,
# counted from the mean clock arrival
FIRST_BUDGET = {"max": 444.4, "min": 0.0}


def bit_key(pin):
    name, _, index = pin.partition("[")
    return (name, int(index.rstrip("]")) if index else -1)


def read_ports(rows):
    ports = {}
    for row in rows:
        ports[row["pin"]] = row["direction"]
    return ports


# BUDGETS
# The partition's constraints as its sign-off reads them, the mode file and then the common
# file, evaluated by a Tcl interpreter so that variables and conditions on the mode count. Only
# the port delays are kept. The sign-off's arrival procedures are not sourced, since the budget
# is the delay value whatever clock pin it counts from.
IGNORED_COMMANDS = r"^(set|unset|create|remove|reset|group)_\w+$"
ARRIVAL_LIBRARY = "/opt/signoff/sdc.tcl"


def port_pattern(pattern):
    text = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.compile(text + r"(\[\d+\])?$")


class Constraints:
    def __init__(self, ports):
        self.ports = ports
        self.periods = {}
        self.budgets = {}
        self.interpreter = tkinter.Tcl()
        commands = {
            "create_clock": self.create_clock,
            "get_clocks": lambda *names: " ".join(names),
            "get_property": self.get_property,
            "get_ports": self.get_ports,
            "all_inputs": lambda *options: self.direction("input"),
            "all_outputs": lambda *options: self.direction("output"),
            "get_pins": lambda *arguments: "",
            "get_cells": lambda *arguments: "",
            "get_nets": lambda *arguments: "",
            "get_lib_cells": lambda *arguments: "",
            "set_input_delay": lambda *arguments: self.delay("input", arguments),
            "set_output_delay": lambda *arguments: self.delay("output", arguments),
            "at_mean_arrival": lambda clock: f"-clock {clock}",
            "mean_clock_arrival": lambda *arguments: "0.0",
        }
        self.error = None
        for name, command in commands.items():
            self.interpreter.createcommand(name, self.guarded(command))
        self.interpreter.eval("rename source tcl_source")
        self.interpreter.eval(f"proc source {{path}} {{if {{$path ne \"{ARRIVAL_LIBRARY}\"}} {{uplevel 1 [list tcl_source $path]}}}}")
        self.interpreter.eval(f"proc unknown {{name args}} {{if {{![regexp {{{IGNORED_COMMANDS}}} $name]}} "
                              "{error \"the command $name, which the port table does not read\"}}")

    # Tcl sees only that a command failed, so the reason is kept here.
    def guarded(self, command):
        def run(*arguments):
            try:
                return command(*arguments)
            except (ValueError, IndexError) as error:
                self.error = str(error) or f"{command.__name__} {' '.join(arguments)}"
                raise
        return run

    def create_clock(self, *arguments):
        words = list(arguments)
        name = words[words.index("-name") + 1]
        self.periods[name] = words[words.index("-period") + 1]
        return ""

    def get_property(self, item, name):
        if name != "period" or item not in self.periods:
            raise ValueError(f"the property '{name}' of '{item}'")
        return self.periods[item]

    def direction(self, direction):
        return " ".join(pin for pin, side in self.ports.items() if side == direction)

    def get_ports(self, *arguments):
        patterns = [port_pattern(word) for argument in arguments if not argument.startswith("-")
                    for word in self.interpreter.splitlist(argument)]
        return " ".join(pin for pin in self.ports if any(pattern.match(pin) for pattern in patterns))

    def delay(self, direction, arguments):
        words = list(arguments)
        options = {"-clock", "-reference_pin"}
        flags = set()
        values = []
        index = 0
        while index < len(words):
            if words[index] in options:
                index += 2
                continue
            if words[index].startswith("-") and not re.fullmatch(r"-[\d.]+", words[index]):
                flags.add(words[index])
            else:
                values.append(words[index])
            index += 1
        if len(values) != 2:
            raise ValueError(f"set_{direction}_delay {' '.join(words)}")
        value = float(values[0])
        sides = [side for side in ("max", "min") if f"-{side}" in flags] or ["max", "min"]
        for pin in self.interpreter.splitlist(values[1]):
            budget = self.budgets.setdefault(pin, {})
            for side in sides:
                if "-add_delay" in flags and side in budget:
                    pick = max if side == "max" else min
                    budget[side] = pick(value, budget[side])
                else:
                    budget[side] = value
        return ""


def read_budgets(constraints, mode, ports):
    if tkinter is None:
        raise SystemExit("port_table: reading the SDC needs the Tcl interpreter of Python's tkinter module")
    reader = Constraints(ports)
    for path in (constraints / f"{PARTITION}.{mode}.sdc", constraints / f"{PARTITION}.sdc"):
        try:
            reader.interpreter.eval(f"tcl_source {{{path}}}")
        except (tkinter.TclError, ValueError, IndexError) as error:
            raise SystemExit(f"port_table: can't read {path} in the {mode} mode: {reader.error or error}")
    return reader.budgets


# The partition's sign-off configuration and the files it includes, in the order read. For each
# pin the first entry that names it binds, and "*" only where no other entry does.
def read_port_entries(path):
    if not path.exists():
        raise SystemExit(f"port_table: {path} is missing")
    with path.open("rb") as handle:
        configuration = tomllib.load(handle)
    entries = []
    includes = configuration.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        entries += read_port_entries(Path(name))
    entries += configuration.get("timing", {}).get("port", [])
    return entries


def read_signoff_budgets(path, mode, ports):
    entries = [entry for entry in read_port_entries(path) if mode in entry.get("modes", [mode])]
    if not entries:
        raise SystemExit(f"port_table: {path} gives no port budget in the {mode} mode")
    budgets = {}
    for pin, direction in ports.items():
        names = (pin, pin.partition("[")[0])
        named = [entry for entry in entries if entry["name"] != "*"
                 and any(fnmatch.fnmatchcase(name, entry["name"]) for name in names)]
        field = "input_ns" if direction == "input" else "output_ns"
        for entry in named + [entry for entry in entries if entry["name"] == "*"]:
            if field in entry:
                low, high = entry[field]
                budgets[pin] = {"max": round(high * 1000.0, 3), "min": round(low * 1000.0, 3)}
                break
    return budgets


# SLACKS
def read_rows(path):
    if not path.exists():
        raise SystemExit(f"port_table: {path} is missing, run the flat timing of that mode and corner")
    with path.open() as handle:
        return list(csv.DictReader(handle))


def worst(rows, field, pick):
    found = [row for row in rows if row[field] != ""]
    if not found:
        return None
    row = pick(found, key=lambda row: float(row[field]))
    return float(row[field]), f"{row['instance']} {row['corner']}"


def text(result):
    return "none" if result is None else f"{result[0]:.1f}"


def where(result):
    return "" if result is None else result[1]


def budget_text(budget, side):
    return f"{budget[side]:.1f}" if side in budget else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, default=Path("build/flat"))
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    parser.add_argument("--signoff", type=Path, default=Path(f"signoff/{PARTITION}.toml"))
    parser.add_argument("--budgets", choices=("sdc", "signoff"), default="sdc",
                        help="where the revised budgets are read")
    parser.add_argument("--out", type=Path, help="folder for the table, by default the flat folder")
    parser.add_argument("--run", default=os.environ.get("PORT_TABLE_RUN"),
                        help="the run that the table names, by default the flat folder")
    arguments = parser.parse_args()
    out = arguments.out or arguments.flat
    run = arguments.run or f"the flat timing runs in {arguments.flat}"

    rows = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            rows[mode, corner] = read_rows(arguments.flat / f"{mode}_{corner}" / "ports.csv")
    ports = read_ports(rows["func", "SS"] + rows["shift", "SS"])
    if arguments.budgets == "sdc":
        source = f"{arguments.constraints}/{PARTITION}.sdc"
        budgets = {mode: read_budgets(arguments.constraints, mode, ports) for mode in ("func", "shift")}
    else:
        source = str(arguments.signoff)
        budgets = {mode: read_signoff_budgets(arguments.signoff, mode, ports) for mode in ("func", "shift")}

    table = []
    over = []
    revised = 0
    for pin in sorted(ports, key=bit_key):
        mode = "shift" if SCAN_PORT.match(pin) else "func"
        budget = budgets[mode].get(pin, {})
        if budget != FIRST_BUDGET:
            revised += 1
        setup_rows = [row for row in rows[mode, "SS"] if row["pin"] == pin and row["check"] == "setup"]
        hold_rows = [row for corner in ("SS", "FF") for row in rows[mode, corner]
                     if row["pin"] == pin and row["check"] == "hold"]
        if len(setup_rows) != 8 or len(hold_rows) != 16:
            raise SystemExit(f"port_table: {pin} has {len(setup_rows)} setup and {len(hold_rows)} hold rows, "
                             "not 8 at SS and 8 at each corner")
        setup = worst(setup_rows, "slack_ps", min)
        outside_max = worst(setup_rows, "outside_ps", max)
        hold = worst(hold_rows, "slack_ps", min)
        outside_min = worst(hold_rows, "outside_ps", min)
        if outside_max and "max" in budget and outside_max[0] > budget["max"]:
            over.append(f"{pin} outside {outside_max[0]:.1f} ps in {outside_max[1]} against {budget['max']:.1f}")
        if outside_min and "min" in budget and outside_min[0] < budget["min"]:
            over.append(f"{pin} outside {outside_min[0]:.1f} ps (hold) in {outside_min[1]} against {budget['min']:.1f}")
        table.append([
            pin, ports[pin], mode,
            budget_text(FIRST_BUDGET, "max"), budget_text(FIRST_BUDGET, "min"),
            budget_text(budget, "max"), budget_text(budget, "min"),
            text(setup), where(setup), text(outside_max), where(outside_max),
            text(hold), where(hold), text(outside_min), where(outside_min),
        ])

    header = ["Pin", "Dir", "Mode", "Before max", "Before min", "After max", "After min", "Setup slack",
              "Instance", "Outside max", "Instance", "Hold slack", "Instance", "Outside min", "Instance"]
    out.mkdir(parents=True, exist_ok=True)
    with (out / "port_table.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(table)

    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [f".. Generated by scripts/port_table.py from {run}.", "",
             "Partition port table", "====================", "",
             "Setup at SS and hold at SS and FF, in ps, worst of the eight instances and, for hold,",
             "of the two corners, each named with its instance. A budget is the",
             "partition's port delay from its mean clock arrival. Before is the first budget, half",
             f"the functional period on every pin in both modes, and after is the revised one, read from {source}.",
             "Outside is the part of the flat path spent outside the partition, as the port delay",
             "that would give the same check, and is held to the revised budget.",
             "", rule, " ".join(name.ljust(width) for name, width in zip(header, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines += [rule, ""]
    (out / "port_table.rst").write_text("\n".join(lines))

    setup_values = [float(row[7]) for row in table if row[7] != "none"]
    hold_values = [float(row[11]) for row in table if row[11] != "none"]
    print(f"port table: {len(table)} pins, {revised} with a revised budget, worst setup slack "
          f"{min(setup_values):.1f} ps, worst hold slack {min(hold_values):.1f} ps, {len(over)} outside their budget")
    for line in over:
        print(f"  {line}")
    print(f"written to {out / 'port_table.rst'} and {out / 'port_table.csv'}")


if __name__ == "__main__":
    sys.exit(main())
