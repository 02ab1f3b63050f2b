import argparse
import csv
import fnmatch
import re
import sys
from pathlib import Path

PARTITION = "beam_partition"
SCAN_PORT = re.compile(r"scan_(in|out)\[")
DELAY = re.compile(r"set_(input|output)_delay\s+(.*)$")
VARIABLE = re.compile(r"set\s+(\w+)\s+\[(.*)\]\s*$")


def bit_key(pin):
    name, _, index = pin.partition("[")
    return (name, int(index.rstrip("]")) if index else -1)


def read_ports(rows):
    ports = {}
    for row in rows:
        ports[row["pin"]] = row["direction"]
    return ports


# BUDGETS
# The partition's constraints as its sign-off reads them: the mode file, then the common file.
# A later delay on a port replaces an earlier one, as in SDC.
def port_list(expression, ports):
    expression = expression.strip()
    if expression.startswith("all_inputs"):
        return [pin for pin, direction in ports.items() if direction == "input"]
    if expression.startswith("all_outputs"):
        return [pin for pin, direction in ports.items() if direction == "output"]
    match = re.fullmatch(r"get_ports\s+\{?([^}]*)\}?", expression)
    if match:
        patterns = match.group(1).split()
        return [pin for pin in ports if any(fnmatch.fnmatchcase(pin, pattern) for pattern in patterns)]
    raise SystemExit(f"port_table: can't read the port list '{expression}'")


def read_budgets(constraints, mode, ports):
    budgets = {}
    variables = {}
    for path in (constraints / f"{PARTITION}.{mode}.sdc", constraints / f"{PARTITION}.sdc"):
        for line in path.read_text().splitlines():
            line = line.strip()
            match = VARIABLE.match(line)
            if match and match.group(2).split()[0] in ("all_inputs", "all_outputs", "get_ports"):
                variables[match.group(1)] = port_list(match.group(2), ports)
                continue
            match = DELAY.match(line)
            if not match:
                continue
            words = match.group(2).split()
            side = "max" if "-max" in words else "min" if "-min" in words else None
            if side is None:
                raise SystemExit(f"port_table: {path} gives no -max or -min in '{line}'")
            value = float(words[words.index(f"-{side}") + 1])
            target = words[-1]
            if target.startswith("$"):
                targets = variables[target[1:]]
            else:
                targets = port_list(re.search(r"\[(.*)\]", match.group(2)).group(1), ports)
            for pin in targets:
                budgets.setdefault(pin, {})[side] = value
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
    return float(row[field]), row["instance"]


def text(result):
    return "none" if result is None else f"{result[0]:.1f}"


def where(result):
    return "" if result is None else result[1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, default=Path("build/flat"))
    parser.add_argument("--constraints", type=Path, default=Path("constraints"))
    arguments = parser.parse_args()

    rows = {}
    for mode in ("func", "shift"):
        for corner in ("SS", "FF"):
            rows[mode, corner] = read_rows(arguments.flat / f"{mode}_{corner}" / "ports.csv")
    ports = read_ports(rows["func", "SS"] + rows["shift", "SS"])
    budgets = {mode: read_budgets(arguments.constraints, mode, ports) for mode in ("func", "shift")}

    table = []
    over = []
    for pin in sorted(ports, key=bit_key):
        mode = "shift" if SCAN_PORT.match(pin) else "func"
        budget = budgets[mode].get(pin, {})
        setup_rows = [row for row in rows[mode, "SS"] if row["pin"] == pin]
        hold_rows = [row for row in rows[mode, "FF"] if row["pin"] == pin]
        if len(setup_rows) != 8 or len(hold_rows) != 8:
            raise SystemExit(f"port_table: {pin} has {len(setup_rows)} setup and {len(hold_rows)} hold rows, not 8 each")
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
            f"{budget['max']:.1f}" if "max" in budget else "", f"{budget['min']:.1f}" if "min" in budget else "",
            text(setup), where(setup), text(outside_max), where(outside_max),
            text(hold), where(hold), text(outside_min), where(outside_min),
        ])

    header = ["Pin", "Dir", "Mode", "Budget max", "Budget min", "Setup slack", "Instance", "Outside max",
              "Instance", "Hold slack", "Instance", "Outside min", "Instance"]
    with (arguments.flat / "port_table.csv").open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(table)

    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = ["Partition port table", "====================", "",
             "Setup at SS and hold at FF, in ps, worst of the eight instances. The budget is the",
             "partition's port delay from its mean clock arrival. Outside is the part of the flat",
             "path spent outside the partition, as the port delay that would give the same check.",
             "", rule, " ".join(name.ljust(width) for name, width in zip(header, widths)), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    lines += [rule, ""]
    (arguments.flat / "port_table.rst").write_text("\n".join(lines))

    setup_values = [float(row[5]) for row in table if row[5] != "none"]
    hold_values = [float(row[9]) for row in table if row[9] != "none"]
    print(f"port table: {len(table)} pins, worst setup slack {min(setup_values):.1f} ps, "
          f"worst hold slack {min(hold_values):.1f} ps, {len(over)} outside their budget")
    for line in over:
        print(f"  {line}")
    print(f"written to {arguments.flat / 'port_table.rst'} and {arguments.flat / 'port_table.csv'}")


if __name__ == "__main__":
    sys.exit(main())
