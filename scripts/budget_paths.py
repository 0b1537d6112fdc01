#!/usr/bin/env python3
# ============================================================================
# budget_paths.py : run R's endpoints that the 90 MHz budgets squeeze
# ============================================================================
"""Reads the endpoints that budget_paths.tcl wrote from run R's database,
puts each into its clock relation, and writes the table of those whose
slack would fall below the margin at 90 MHz. Exits with 1, naming the
fault, on any row it cannot place or any input it cannot read."""

import argparse
import sys
import tomllib

MARGIN_NS = 0.5
RESET_PORTS = {"core_rst_n", "axi_aresetn", "ddc_rst_n"}
CLOCKS = ("core_clk", "axi_aclk", "ddc_clk")
COLUMNS = ["query", "endpoint", "end_kind", "end_clock", "end_edge", "check",
           "startpoint", "start_kind", "start_clock", "start_edge", "slack_ns"]


class Fault(Exception):
    pass


# ============================================================================
# Limits
# ============================================================================
def read_toml(path):
    try:
        with open(path, "rb") as handle:
            return tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Fault(f"cannot read {path}: {error}")


def periods(limits, path):
    found = {}
    for clock in limits.get("timing", {}).get("clock", []):
        if "func" in clock.get("modes", []):
            found[clock["name"]] = clock["period_ns"]
    for name in CLOCKS:
        if name not in found:
            raise Fault(f"{path} gives no functional period of {name}")
    return found


def port_delay(tables, name, key):
    """The largest delay outside the block for a port name, from the first
    functional table that names it."""
    for path, table in tables:
        for port in table.get("timing", {}).get("port", []):
            if "func" in port.get("modes", []) and name in port.get("name", []) and key in port:
                return port[key][1]
    raise Fault(f"no functional {key} for {name} in {', '.join(path for path, _ in tables)}")


# ============================================================================
# Relations
# ============================================================================
def relations(limits, slow_periods):
    """Each relation's label and its loss in ns, 75 MHz to 90 MHz. The 75 MHz
    periods are those that static timing used on run R."""
    base, fast = limits
    fast_periods = periods(fast[0][1], fast[0][0])
    if abs(fast_periods["axi_aclk"] - 2 * fast_periods["core_clk"]) > 0.0005:
        raise Fault("the 90 MHz axi_aclk period is not twice core_clk's")
    core = slow_periods["core_clk"] - fast_periods["core_clk"]
    axi = slow_periods["axi_aclk"] - fast_periods["axi_aclk"]
    ddc = slow_periods["ddc_clk"] - fast_periods["ddc_clk"]

    def port(slow_tables, fast_tables, name, key, clock):
        slow_inside = slow_periods[clock] - port_delay(slow_tables, name, key)
        fast_inside = fast_periods[clock] - port_delay(fast_tables, name, key)
        return slow_inside - fast_inside

    table = {
        "core": ("core_clk to core_clk", core),
        "sram_read": ("half-cycle SRAM read", core / 2),
        "axi": ("inside axi_aclk", axi),
        "axi_to_core": ("axi_aclk to core_clk", core),
        "core_to_axi": ("core_clk to axi_aclk", core),
        "cdc": ("ddc_clk and core_clk crossing", core),
        "ddc": ("inside ddc_clk", ddc),
        "sample_in": ("sample input", port(base, fast, "ddc_i", "input_ns", "ddc_clk")),
        "sym_out": ("soft-symbol output", port(base, fast, "sym_*", "output_ns", "core_clk")),
        "axi_in": ("AXI input", port(base, fast, "s_axi_*", "input_ns", "axi_aclk")),
        "axi_out": ("AXI output", port(base, fast, "s_axi_*", "output_ns", "axi_aclk")),
        # common.sdc bounds the reset pins at 10.0 ns in both grades
        "reset": ("reset input", 0.0),
    }
    for chain, clock in ((0, "core_clk"), (6, "axi_aclk"), (7, "ddc_clk")):
        table[f"scan_in_{clock}"] = (f"scan input, {clock} chain",
                                     port(base, fast, f"scan_in[{chain}]", "input_ns", clock))
        table[f"scan_out_{clock}"] = (f"scan output, {clock} chain",
                                      port(base, fast, f"scan_out[{chain}]", "output_ns", clock))
    return table


def scan_clock(name):
    chain = int(name[name.index("[") + 1:name.index("]")])
    if chain <= 5:
        return "core_clk"
    return "axi_aclk" if chain == 6 else "ddc_clk"


def classify(row):
    start, end = row["startpoint"], row["endpoint"]
    launch = (row["start_clock"], row["start_edge"])
    capture = (row["end_clock"], row["end_edge"])
    if row["check"] == "path_delay":
        if row["start_kind"] == "port" and start in RESET_PORTS:
            return "reset"
        if {row["start_clock"], row["end_clock"]} == {"ddc_clk", "core_clk"}:
            return "cdc"
        raise Fault(f"path delay from {start} to {end} is neither a reset nor a crossing")
    if row["start_kind"] == "port":
        if start.startswith(("ddc_i", "ddc_q", "ddc_valid")) and capture[0] == "ddc_clk":
            return "sample_in"
        if start.startswith("s_axi_") and capture[0] == "axi_aclk":
            return "axi_in"
        if start.startswith("scan_in[") and capture[0] == scan_clock(start):
            return f"scan_in_{scan_clock(start)}"
        raise Fault(f"input {start} to {end} ({capture[0]}) has no relation")
    if row["end_kind"] == "port":
        if end.startswith("sym_") and launch == ("core_clk", "rise"):
            return "sym_out"
        if end.startswith("s_axi_") and launch == ("axi_aclk", "rise"):
            return "axi_out"
        if end.startswith("scan_out[") and launch[0] == scan_clock(end):
            return f"scan_out_{scan_clock(end)}"
        raise Fault(f"output {end} from {start} ({launch[0]} {launch[1]}) has no relation")
    if row["start_kind"] == "sram":
        if launch == ("core_clk", "fall") and capture == ("core_clk", "rise"):
            return "sram_read"
        raise Fault(f"macro output {start} to {end} is not a half-cycle read")
    pairs = {
        (("core_clk", "rise"), ("core_clk", "rise")): "core",
        (("axi_aclk", "rise"), ("axi_aclk", "rise")): "axi",
        (("axi_aclk", "rise"), ("core_clk", "rise")): "axi_to_core",
        (("core_clk", "rise"), ("axi_aclk", "rise")): "core_to_axi",
        (("ddc_clk", "rise"), ("ddc_clk", "rise")): "ddc",
    }
    if (launch, capture) in pairs:
        return pairs[(launch, capture)]
    raise Fault(f"{start} ({launch[0]} {launch[1]}) to {end} ({capture[0]} {capture[1]}) has no relation")


# ============================================================================
# Paths
# ============================================================================
def read_paths(path):
    header = {}
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fault(f"cannot read {path}: {error}")
    columns = None
    for number, line in enumerate(lines, 1):
        if line.startswith("# budget_paths "):
            words = line.split()
            if words[2] in ("period", "cut"):
                header[(words[2], words[3])] = float(words[4])
            else:
                header[words[2]] = " ".join(words[3:])
            continue
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if columns is None:
            if fields != COLUMNS:
                raise Fault(f"{path}:{number}: columns {fields}, expected {COLUMNS}")
            columns = fields
            continue
        if len(fields) != len(COLUMNS):
            raise Fault(f"{path}:{number}: {len(fields)} fields, expected {len(COLUMNS)}")
        row = dict(zip(COLUMNS, fields))
        try:
            row["slack"] = float(row["slack_ns"])
        except ValueError:
            raise Fault(f"{path}:{number}: slack {row['slack_ns']} is not a number")
        rows.append(row)
    for key in ("def", "spef", "sdc"):
        if key not in header:
            raise Fault(f"{path}: no '{key}' line from budget_paths.tcl")
    for clock in CLOCKS:
        if ("period", clock) not in header:
            raise Fault(f"{path}: no period of {clock}")
    if columns is None:
        raise Fault(f"{path}: no column line")
    if not any(key[0] == "cut" for key in header if isinstance(key, tuple)):
        raise Fault(f"{path}: no query cut")
    if not rows:
        raise Fault(f"{path}: no endpoint, which run R's database cannot give")
    return header, rows


def unit_of(name, kind):
    if kind == "port":
        return "ports"
    cell = name.rsplit("/", 1)[0]
    parts = cell.split(".")
    if len(parts) == 1:
        return "top-level cells"
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


# ============================================================================
# Tables
# ============================================================================
def rst_table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", default="build/budget/paths.tsv")
    parser.add_argument("--out", default="doc/generated/fast_budget_paths.rst")
    parser.add_argument("--target", default="budget-paths")
    parser.add_argument("--base", nargs="+", metavar="TOML",
                        default=["signoff/acq.limits.toml", "signoff/acq_scan_ports.toml"])
    parser.add_argument("--fast", nargs="+", metavar="TOML",
                        default=["signoff/acq_fast.limits.toml", "signoff/acq_fast_scan_ports.toml"])
    arguments = parser.parse_args()

    try:
        header, rows = read_paths(arguments.paths)
        # The grade's limits file comes first, for its periods
        limits = ([(path, read_toml(path)) for path in arguments.base],
                  [(path, read_toml(path)) for path in arguments.fast])
        slow_periods = {clock: header[("period", clock)] for clock in CLOCKS}
        relation = relations(limits, slow_periods)
        cut = min(value for key, value in header.items() if isinstance(key, tuple) and key[0] == "cut")
        highest = max(loss for _, loss in relation.values()) + MARGIN_NS
        if cut < highest:
            raise Fault(f"paths were cut at {cut} ns, below the highest threshold {highest:.3f} ns")

        worst = {}
        overall = {}
        for row in rows:
            key = classify(row)
            label, loss = relation[key]
            if key not in overall or row["slack"] < overall[key]["slack"]:
                overall[key] = row
            if row["slack"] >= loss + MARGIN_NS:
                continue
            group = (unit_of(row["endpoint"], row["end_kind"]), key)
            entry = worst.setdefault(group, {})
            previous = entry.get(row["endpoint"])
            if previous is None or row["slack"] < previous["slack"]:
                entry[row["endpoint"]] = row
    except Fault as fault:
        print(f"budget_paths: {fault}")
        return 1

    groups = []
    for (unit, key), endpoints in worst.items():
        label, loss = relation[key]
        first = min(endpoints.values(), key=lambda row: (row["slack"], row["endpoint"]))
        groups.append((first["slack"] - loss, unit, key, len(endpoints), first))
    groups.sort(key=lambda group: (group[0], group[1], group[2]))

    unit_rows = []
    for expected, unit, key, count, first in groups:
        label, loss = relation[key]
        unit_rows.append([f"``{unit}``", label, f"{loss:.3f}", f"{count:,}", f"{first['slack']:+.3f}",
                          f"{expected:+.3f}", f"``{first['endpoint']}``"])

    relation_rows = []
    for key, (label, loss) in relation.items():
        count = sum(group[3] for group in groups if group[2] == key)
        if key in overall:
            slack = overall[key]["slack"]
            relation_rows.append([label, f"{loss:.3f}", f"{loss + MARGIN_NS:.3f}", f"{count:,}",
                                  f"{slack:+.3f}", f"{slack - loss:+.3f}"])
        else:
            relation_rows.append([label, f"{loss:.3f}", f"{loss + MARGIN_NS:.3f}", "0",
                                  "no timed path", "--"])

    lines = [f".. generated by scripts/budget_paths.py (make {arguments.target}) from {header['def']}, "
             f"{header['spef']} and {header['sdc']}", ""]
    lines += rst_table(["Unit", "Relation", "Loss (ns)", "Endpoints", "Slack at 75 MHz",
                        "Expected at 90 MHz", "Worst endpoint"], unit_rows)
    lines += ["", "The same endpoints are counted by relation in the following table, with the "
              "relations that have none. An endpoint is counted when its slack at 75 MHz lies "
              f"below the relation's loss plus {MARGIN_NS} ns. The slacks are the worst of each "
              "relation, counted or not.", ""]
    lines += rst_table(["Relation", "Loss (ns)", "Threshold (ns)", "Endpoints", "Worst at 75 MHz",
                        "Expected at 90 MHz"], relation_rows)
    text = "\n".join(lines) + "\n"
    if arguments.out == "-":
        sys.stdout.write(text)
    else:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    total = sum(group[3] for group in groups)
    print(f"budget_paths: {total} endpoints in {len(groups)} groups of unit and relation, "
          f"from {len(rows)} rows, written to {arguments.out}")
    for expected, unit, key, count, first in groups:
        print(f"budget_paths: {unit:<22} {relation[key][0]:<30} {count:>5} "
              f"{first['slack']:+.3f} -> {expected:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
