"""Port slack of the block's Liberty model against flat timing, corner by corner."""

import argparse
import math
import os
import sys

CLASSES = ("input_setup", "input_hold", "output_max", "output_min")
NO_TIMING = ("clock", "held_0", "held_1", "unconnected")


def read_result(path):
    """{port: {class: (slack or None, far end)}}, with the roles clock, held_*
    and unconnected as classes of their own."""
    if not os.path.isfile(path):
        raise ValueError(f"no result {path}")
    ports = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[1] not in CLASSES + NO_TIMING:
                raise ValueError(f"{path}:{number}: cannot read: {line.strip()}")
            port, kind, slack, far = fields
            if kind in NO_TIMING:
                value = None
            elif slack == "none":
                value = None
            else:
                try:
                    value = float(slack)
                except ValueError:
                    raise ValueError(f"{path}:{number}: slack is no number: {slack}")
                if not math.isfinite(value):
                    raise ValueError(f"{path}:{number}: slack is not finite: {slack}")
            ports.setdefault(port, {})[kind] = (value, far)
    if not ports:
        raise ValueError(f"{path} is empty")
    return ports


def role(entries):
    for kind in NO_TIMING:
        if kind in entries:
            return kind
    return "timed"


def compare_corner(corner, flat, model, tolerance):
    """Problems, arcs outside the tolerance, the worst difference of each class
    and the count of arcs compared."""
    problems = []
    outside = []
    worst = {}
    untimed = {}
    compared = 0
    for port in sorted(set(flat) | set(model)):
        if port not in flat or port not in model:
            problems.append(f"{port} is in only the {'flat' if port in flat else 'Liberty'} session")
            continue
        flat_role, model_role = role(flat[port]), role(model[port])
        if flat_role != "timed":
            untimed.setdefault(flat_role, []).append(port)
        if flat_role in ("clock", "held_0", "held_1") or model_role in ("clock", "held_0", "held_1"):
            if flat_role != model_role:
                problems.append(f"{port} is {flat_role} in the flat session and {model_role} in the Liberty one")
            continue
        if model_role == "unconnected":
            problems.append(f"{port} drives nothing in the Liberty session")
            continue
        if flat_role == "unconnected":
            timed = [kind for kind, (slack, _) in model[port].items() if slack is not None]
            if timed:
                problems.append(f"{port} is unconnected in the netlist, but the Liberty model times {', '.join(timed)}")
            continue
        for kind in CLASSES:
            in_flat, in_model = kind in flat[port], kind in model[port]
            if not in_flat and not in_model:
                continue
            if not in_flat or not in_model:
                problems.append(f"{port} {kind}: only the {'flat' if in_flat else 'Liberty'} session asked")
                continue
            (flat_slack, flat_end), (model_slack, _) = flat[port][kind], model[port][kind]
            if flat_slack is None or model_slack is None:
                missing = [name for name, slack in (("flat", flat_slack), ("Liberty", model_slack)) if slack is None]
                problems.append(f"{port} {kind}: no figure from the {' and '.join(missing)} session")
                continue
            compared += 1
            difference = model_slack - flat_slack
            if kind not in worst or abs(difference) > abs(worst[kind][0]):
                worst[kind] = (difference, port)
            if abs(difference) > tolerance:
                outside.append((corner, port, kind, model_slack, flat_slack, difference, flat_end))
    return problems, outside, worst, compared, untimed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("folder", help="holds CORNER/flat.tsv and CORNER/liberty.tsv")
    parser.add_argument("corners", nargs="+")
    arguments = parser.parse_args()

    failed = False
    all_outside = []
    print(f"{'corner':6} {'class':12} {'worst Liberty - flat (ps)':>26}  port")
    for corner in arguments.corners:
        try:
            flat = read_result(os.path.join(arguments.folder, corner, "flat.tsv"))
            model = read_result(os.path.join(arguments.folder, corner, "liberty.tsv"))
        except ValueError as error:
            print(f"FAIL {corner}: {error}")
            failed = True
            continue
        problems, outside, worst, compared, untimed = compare_corner(corner, flat, model, arguments.tolerance)
        for problem in problems:
            print(f"FAIL {corner}: {problem}")
        if problems or not compared:
            failed = True
        for kind in CLASSES:
            if kind in worst:
                difference, port = worst[kind]
                print(f"{corner:6} {kind:12} {difference:26.2f}  {port}")
            else:
                print(f"{corner:6} {kind:12} {'none':>26}")
                failed = True
        print(f"{corner:6} {compared} arcs compared, {len(outside)} outside {arguments.tolerance:g} ps")
        print(f"{corner:6} not timed: " + "; ".join(f"{kind} {' '.join(ports)}" for kind, ports in sorted(untimed.items())))
        all_outside.extend(outside)

    if all_outside:
        failed = True
        print(f"\narcs outside {arguments.tolerance:g} ps (slack in ps; the flat column names the far end)")
        print(f"{'corner':6} {'port':22} {'class':12} {'Liberty':>9} {'flat':>9} {'diff':>8}  far end")
        for corner, port, kind, model_slack, flat_slack, difference, far in all_outside:
            print(f"{corner:6} {port:22} {kind:12} {model_slack:9.2f} {flat_slack:9.2f} {difference:8.2f}  {far}")
    print("check_liberty: " + ("FAILED" if failed else "passed"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
