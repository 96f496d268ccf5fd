#!/usr/bin/env python3
"""Clock skew from the tables of flow/clock_arrivals.tcl.

  clock_skew.py spread FILE                       registers, earliest, latest and skew of each clock
  clock_skew.py stages LABEL=FILE ...             skew after each step, and how each step moved the registers
  clock_skew.py levels FILE                       spread of the mean arrival of the branches at each level of the tree
  clock_skew.py extremes FILE [--share S]         the branches that hold the earliest and the latest registers
  clock_skew.py check FILE REPORT [--tolerance T] the skew of clk against sign-off's clock_skew_ns in REPORT (report.json)
  clock_skew.py paths TRACE_A TRACE_B ARRIVALS TREE [--group G]
                                                  a traced register's path at two steps, level by level; ARRIVALS
                                                  and TREE (of step B) place the loads of each net, whose
                                                  rectilinear spanning length stands beside its routed length

The skew of a clock is its latest register's arrival less its earliest, at the
corner of the table: sign-off's clock_skew_ns is that of clk at SS on the
extracted layout. Times are in ps. A table that can't be read is an error.
"""
import argparse
import json
import statistics
import sys

COLUMNS = ["clock", "pin", "arrival_ps", "early_ps", "late_ps", "net", "driver", "depth", "x_um", "y_um", "path"]


def read_rows(name, columns, what, exact=True):
    """Rows of a tab-separated table as dicts; its header must be columns (or, not exact, hold them)"""
    rows = []
    try:
        handle = open(name)
    except OSError as error:
        sys.exit(f"{name}: {error.strerror}")
    with handle:
        header = None
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                if (fields != columns) if exact else not set(columns) <= set(fields):
                    sys.exit(f"{name}:{number}: not a table of {what}")
                header = fields
                continue
            if len(fields) != len(header):
                sys.exit(f"{name}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append((number, dict(zip(header, fields))))
    if not rows:
        sys.exit(f"{name}: no {what}")
    return rows


def read_table(name):
    rows = []
    for number, row in read_rows(name, COLUMNS, "clock arrivals"):
        try:
            for key in ("arrival_ps", "early_ps", "late_ps", "x_um", "y_um"):
                row[key] = float(row[key])
            row["depth"] = int(row["depth"])
        except ValueError as error:
            sys.exit(f"{name}:{number}: {error}")
        row["path"] = row["path"].split(",")
        rows.append(row)
    return rows


def by_clock(rows):
    clocks = {}
    for row in rows:
        clocks.setdefault(row["clock"], []).append(row)
    return clocks


def skew(rows):
    times = [row["arrival_ps"] for row in rows]
    return max(times) - min(times)


def spread(args):
    for clock, rows in sorted(by_clock(read_table(args.file)).items()):
        times = [row["arrival_ps"] for row in rows]
        early = min(rows, key=lambda row: row["arrival_ps"])
        late = max(rows, key=lambda row: row["arrival_ps"])
        depths = sorted({row["depth"] for row in rows})
        print(f"{clock}: {len(rows)} registers, mean {statistics.fmean(times):.1f} ps, "
              f"earliest {early['arrival_ps']:.1f} ({early['pin']}), latest {late['arrival_ps']:.1f} ({late['pin']}), "
              f"skew {max(times) - min(times):.1f} ps, depth {depths[0]} to {depths[-1]}")


def stages(args):
    tables = []
    for item in args.tables:
        label, _, name = item.partition("=")
        if not name:
            sys.exit(f"{item}: give LABEL=FILE")
        tables.append((label, {row["pin"]: row for row in read_table(name) if row["clock"] == args.clock}))
    print(f"{'step':<28} {'skew':>6} {'change':>7} {'mean':>7} {'moved: mean':>12} {'least':>7} {'most':>7} {'registers':>10}")
    previous = None
    for label, rows in tables:
        value = skew(rows.values())
        mean = statistics.fmean(row["arrival_ps"] for row in rows.values())
        line = f"{label:<28} {value:6.1f}"
        if previous is None:
            line += f" {'':>7} {mean:7.1f}"
        else:
            shared = [pin for pin in rows if pin in previous[1]]
            moves = [rows[pin]["arrival_ps"] - previous[1][pin]["arrival_ps"] for pin in shared]
            line += (f" {value - skew(previous[1].values()):+7.1f} {mean:7.1f} {statistics.fmean(moves):+12.1f}"
                     f" {min(moves):+7.1f} {max(moves):+7.1f} {len(shared):10d}")
        print(line)
        previous = (label, rows)


def levels(args):
    rows = [row for row in read_table(args.file) if row["clock"] == args.clock]
    depth = max(row["depth"] for row in rows)
    print(f"{args.clock}: {len(rows)} registers, skew {skew(rows):.1f} ps")
    print("level  branches  spread of branch means  largest spread inside a branch")
    for level in range(1, depth + 1):
        branches = {}
        for row in rows:
            if len(row["path"]) >= level:
                branches.setdefault(row["path"][level - 1], []).append(row["arrival_ps"])
        means = [statistics.fmean(times) for times in branches.values()]
        inside = max(max(times) - min(times) for times in branches.values())
        print(f"{level:5d}  {len(branches):8d}  {max(means) - min(means):22.1f}  {inside:30.1f}")


def extremes(args):
    rows = sorted((row for row in read_table(args.file) if row["clock"] == args.clock), key=lambda row: row["arrival_ps"])
    count = max(1, round(args.share * len(rows)))
    for group, members in (("earliest", rows[:count]), ("latest", rows[-count:])):
        print(f"{group} {count} registers ({members[0]['arrival_ps']:.1f} to {members[-1]['arrival_ps']:.1f} ps):")
        branches = {}
        for row in members:
            key = ",".join(row["path"][:-1]) if len(row["path"]) > 1 else "-"
            branches.setdefault(key, []).append(row)
        for key, found in sorted(branches.items(), key=lambda item: -len(item[1])):
            xs = [row["x_um"] for row in found]
            ys = [row["y_um"] for row in found]
            leaves = sorted({row["driver"] for row in found})
            print(f"  {len(found):4d} on {len(leaves)} leaves ({', '.join(leaves)}) at depth {found[0]['depth']}, "
                  f"x {min(xs):.0f} to {max(xs):.0f} um, y {min(ys):.0f} to {max(ys):.0f} um; from the port {key}")


def check(args):
    rows = [row for row in read_table(args.file) if row["clock"] == "clk"]
    with open(args.report) as handle:
        report = json.load(handle)
    figure = report.get("figures", {}).get("clock_skew_ns")
    if figure is None:
        sys.exit(f"{args.report}: no clock_skew_ns")
    measured = skew(rows)
    signed = 1000 * figure
    verdict = "within" if abs(measured - signed) <= args.tolerance else "NOT within"
    print(f"clock skew {measured:.2f} ps, sign-off {signed:.2f} ps: {verdict} {args.tolerance} ps")
    return 0 if verdict == "within" else 1


TRACE_COLUMNS = ["group", "register", "register_arrival_ps", "level", "net", "driver", "master", "input_slew_ps",
                 "input_arrival_ps", "cell_delay_ps", "output_arrival_ps", "wire_delay_ps", "fanout", "routed_um",
                 "vias", "layers"]


def read_trace(name):
    paths = {}
    for _, row in read_rows(name, TRACE_COLUMNS, "clock paths"):
        paths.setdefault((row["group"], row["register"]), []).append(row)
    return paths


def spanning_length(points):
    """Rectilinear minimum spanning length of the points (Prim), an upper bound on the Steiner length"""
    if len(points) < 2:
        return 0.0
    inside = [points[0]]
    rest = list(points[1:])
    distance = [abs(x - points[0][0]) + abs(y - points[0][1]) for x, y in rest]
    total = 0.0
    while rest:
        index = min(range(len(rest)), key=distance.__getitem__)
        total += distance[index]
        point = rest.pop(index)
        distance.pop(index)
        distance = [min(value, abs(x - point[0]) + abs(y - point[1])) for value, (x, y) in zip(distance, rest)]
    return total


def paths(args):
    first, second = read_trace(args.trace_a), read_trace(args.trace_b)
    places = {}
    loads = {}
    for row in read_table(args.arrivals):
        cell = row["pin"].rsplit("/", 1)[0]
        places[cell] = (row["x_um"], row["y_um"])
        loads.setdefault(row["net"], []).append(cell)
    for _, row in read_rows(args.tree, ["cell", "parent", "x_um", "y_um"], "clock tree cells", exact=False):
        places[row["cell"]] = (float(row["x_um"]), float(row["y_um"]))
        loads.setdefault(row["parent"], []).append(row["cell"])
    chosen = [key for key in second if args.group in (None, key[0])]
    if not chosen:
        sys.exit("paths: no traced register in that group")
    for group in ("early", "late"):
        keys = [key for key in chosen if key[0] == group]
        if not keys:
            continue
        key = (min if group == "early" else max)(keys, key=lambda key: float(second[key][0]["register_arrival_ps"]))
        if key not in first:
            sys.exit(f"paths: {key[1]} is not in {args.trace_a}")
        a, b = first[key], second[key]
        print(f"{'earliest' if group == 'early' else 'latest'} register {key[1]}: {float(a[0]['register_arrival_ps']):.1f} ps at A, "
              f"{float(b[0]['register_arrival_ps']):.1f} ps at B")
        print("lvl driver                         master                slew A/B     cell A/B      wire A/B    "
              "fo  routed/span um  vias  layers (um)")
        for row_a, row_b in zip(a, b):
            driver = row_b["driver"]
            net_loads = loads.get(driver, [])
            points = [places[driver]] + [places[cell] for cell in net_loads if cell in places] if driver in places else []
            # The last net's loads are registers, known by the net's name
            if row_b is b[-1]:
                points = ([places[driver]] if driver in places else []) + \
                    [places[cell] for cell in loads.get(row_b["net"], []) if cell in places]
            span = spanning_length(points)
            print(f"{row_b['level']:>3} {driver[:30]:<30} {row_b['master'][:20]:<20} "
                  f"{float(row_a['input_slew_ps']):5.1f}/{float(row_b['input_slew_ps']):5.1f} "
                  f"{float(row_a['cell_delay_ps']):5.1f}/{float(row_b['cell_delay_ps']):5.1f} "
                  f"{float(row_a['wire_delay_ps']):5.1f}/{float(row_b['wire_delay_ps']):5.1f} "
                  f"{row_b['fanout']:>3} {float(row_b['routed_um']):6.1f}/{span:6.1f} {row_b['vias']:>5}  {row_b['layers']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("spread")
    command.add_argument("file")
    command = commands.add_parser("stages")
    command.add_argument("tables", nargs="+")
    command.add_argument("--clock", default="clk")
    command = commands.add_parser("levels")
    command.add_argument("file")
    command.add_argument("--clock", default="clk")
    command = commands.add_parser("extremes")
    command.add_argument("file")
    command.add_argument("--clock", default="clk")
    command.add_argument("--share", type=float, default=0.02)
    command = commands.add_parser("check")
    command.add_argument("file")
    command.add_argument("report")
    command.add_argument("--tolerance", type=float, default=1.0)
    command = commands.add_parser("paths")
    command.add_argument("trace_a")
    command.add_argument("trace_b")
    command.add_argument("arrivals")
    command.add_argument("tree")
    command.add_argument("--group", choices=["early", "late"])
    args = parser.parse_args()
    return {"spread": spread, "stages": stages, "levels": levels, "extremes": extremes, "check": check,
            "paths": paths}[args.command](args) or 0


if __name__ == "__main__":
    sys.exit(main())
