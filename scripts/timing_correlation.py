#!/usr/bin/env python3
import argparse
import csv
import re
import statistics
import sys
from pathlib import Path

# Sign-off corner folders and the layout flow's corner names
CORNERS = {"SS": "slow", "FF": "fast", "TT": "typical"}
COMPARISONS = [
    ("hold_ff", "FF", "min"),
    ("hold_tt", "TT", "min"),
    ("setup_ss", "SS", "max"),
]
CLASSES = ["port", "partition", "register", "scan", "other"]
REQUEST_PORT = re.compile(r"^(req_\w+|ret_ready)(\[\d+\])?$")
PARTITION_PIN = re.compile(r"^u_partition\d+/")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number")


def read_lines(path):
    if not path.is_file():
        raise InputError(f"{path}: no such file")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise InputError(f"{path}: no 'end' line, the file is cut short")
    return lines


def keep_worst(table, key, entry):
    if key not in table or entry["slack"] < table[key]["slack"]:
        table[key] = entry


def read_signoff(path):
    """Slack by (side, endpoint), clock arrival by pin and the reference pins of one corner, in ps."""
    slacks, sinks, references = {}, {}, {}
    for line_number, line in enumerate(read_lines(path), 1):
        fields = line.split("\t")
        if fields[0] == "slack":
            if len(fields) != 7 or fields[1] not in ("min", "max"):
                raise InputError(f"{path}:{line_number}: cannot read the slack line '{line}'")
            entry = {
                "slack": number(fields[4], path, line_number) * 1000.0,
                "role": fields[2],
                "startpoint": plain(fields[6]),
            }
            keep_worst(slacks, (fields[1], plain(fields[5])), entry)
        elif fields[0] == "sink":
            if len(fields) != 4:
                raise InputError(f"{path}:{line_number}: cannot read the sink line '{line}'")
            sinks[plain(fields[2])] = number(fields[3], path, line_number) * 1000.0
        elif fields[0] == "reference":
            if len(fields) != 4:
                raise InputError(f"{path}:{line_number}: cannot read the reference line '{line}'")
            references[fields[1]] = (plain(fields[2]), number(fields[3], path, line_number) * 1000.0)
    if not slacks or not sinks or "clk" not in references:
        raise InputError(f"{path}: slack, sink or reference lines missing")
    return {"slacks": slacks, "sinks": sinks, "references": references}


def read_flow(paths):
    """The same tables by corner, from the files of one flow view, in ps."""
    corners = {}
    for path in paths:
        for line_number, line in enumerate(read_lines(path), 1):
            fields = line.split("\t")
            kind = fields[0]
            if kind in ("session", "end", "mean"):
                continue
            if kind == "slack":
                if len(fields) != 12 or fields[2] not in ("min", "max"):
                    raise InputError(f"{path}:{line_number}: cannot read the slack line '{line}'")
                values = [number(text, path, line_number) for text in fields[7:12]]
                entry = dict(zip(["arrival", "required", "capture_clock", "crpr", "margin"], values))
                entry.update(slack=number(fields[4], path, line_number), role=fields[3], startpoint=plain(fields[6]))
                table = corners.setdefault(fields[1], {"slacks": {}, "sinks": {}, "references": {}})
                keep_worst(table["slacks"], (fields[2], plain(fields[5])), entry)
            elif kind == "sink":
                if len(fields) != 5:
                    raise InputError(f"{path}:{line_number}: cannot read the sink line '{line}'")
                table = corners.setdefault(fields[1], {"slacks": {}, "sinks": {}, "references": {}})
                table["sinks"][plain(fields[3])] = number(fields[4], path, line_number)
            elif kind == "reference":
                if len(fields) != 5:
                    raise InputError(f"{path}:{line_number}: cannot read the reference line '{line}'")
                table = corners.setdefault(fields[3], {"slacks": {}, "sinks": {}, "references": {}})
                table["references"][fields[1]] = (plain(fields[2]), number(fields[4], path, line_number))
            else:
                raise InputError(f"{path}:{line_number}: unknown line '{line}'")
    return corners


def clock_pin(pin):
    """The clock pin of the register that owns pin, or None for a port."""
    if "/" not in pin:
        return None
    return pin.rsplit("/", 1)[0] + "/CLK"


def path_class(startpoint, endpoint, sinks):
    if endpoint.endswith("/SI"):
        return "scan"
    if REQUEST_PORT.match(startpoint):
        return "port"
    if PARTITION_PIN.match(startpoint):
        return "partition"
    if clock_pin(startpoint) in sinks and clock_pin(endpoint) in sinks:
        return "register"
    return "other"


def worst(slacks, side, count, wanted=None):
    ends = sorted((entry["slack"], name) for (where, name), entry in slacks.items()
                  if where == side and (wanted is None or name in wanted))
    return [name for _, name in ends[:count]]


def clock_terms(side, startpoint, endpoint, flow, signoff):
    """Launch and capture clock arrival, flow less sign-off, and their share of the slack difference."""
    launch_pin = clock_pin(startpoint)
    if launch_pin is None:
        launch_pin = flow["references"]["clk"][0]
        launch = flow["references"]["clk"][1] - signoff["references"]["clk"][1]
    elif launch_pin in flow["sinks"] and launch_pin in signoff["sinks"]:
        launch = flow["sinks"][launch_pin] - signoff["sinks"][launch_pin]
    else:
        launch = None
    capture_pin = clock_pin(endpoint)
    if capture_pin in flow["sinks"] and capture_pin in signoff["sinks"]:
        capture = flow["sinks"][capture_pin] - signoff["sinks"][capture_pin]
    else:
        capture = None
    if launch is None or capture is None:
        return launch, capture, None
    # Hold gains what the launch clock gains, setup what the capture clock gains.
    share = launch - capture if side == "min" else capture - launch
    return launch, capture, share


def summary_rows(values):
    if not values:
        return [0, "", "", "", ""]
    return [len(values), statistics.mean(values), statistics.median(values), min(values), max(values)]


def pair(side, endpoint, flow, signoff):
    ours, theirs = flow["slacks"][(side, endpoint)], signoff["slacks"][(side, endpoint)]
    launch, capture, share = clock_terms(side, theirs["startpoint"], endpoint, flow, signoff)
    difference = ours["slack"] - theirs["slack"]
    return {
        "endpoint": endpoint,
        "class": path_class(theirs["startpoint"], endpoint, signoff["sinks"]),
        "startpoint": theirs["startpoint"],
        "flow_startpoint": ours["startpoint"],
        "flow_slack": ours["slack"],
        "signoff_slack": theirs["slack"],
        "difference": difference,
        "launch_clock_difference": launch,
        "capture_clock_difference": capture,
        "clock_share": share,
        "rest": None if share is None else difference - share,
        "flow_capture_clock": ours["capture_clock"],
        "flow_crpr": ours["crpr"],
        "flow_margin": ours["margin"],
    }


def select(side, flow, signoff, count, wanted=None):
    """The worst endpoints by sign-off's order and by the flow's, paired; fails below count pairs."""
    ends = list(dict.fromkeys(worst(signoff["slacks"], side, count, wanted) + worst(flow["slacks"], side, count, wanted)))
    rows = [pair(side, end, flow, signoff) for end in ends
            if (side, end) in flow["slacks"] and (side, end) in signoff["slacks"]]
    return rows, len(ends)


def compare(name, side, view, flow, signoff, count, output):
    """Rows of the worst endpoints overall, and of the worst endpoints of each class."""
    rows, asked = select(side, flow, signoff, count)
    if len(rows) < count:
        raise InputError(f"{view} {name}: {len(rows)} endpoints paired of {asked}, fewer than {count}")
    members = {group: set() for group in CLASSES}
    for (where, end), entry in signoff["slacks"].items():
        if where == side:
            members[path_class(entry["startpoint"], end, signoff["sinks"])].add(end)
    by_class = []
    for group in CLASSES:
        if not members[group]:
            continue
        chosen, _ = select(side, flow, signoff, count, members[group])
        needed = min(count, len(members[group]))
        if len(chosen) < needed:
            raise InputError(f"{view} {name}: {len(chosen)} {group} endpoints paired, fewer than {needed}")
        by_class += chosen
    for suffix, table in (("", rows), (".by_class", by_class)):
        path = output / f"{view}.{name}{suffix}.csv"
        with path.open("w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(table[0]))
            writer.writeheader()
            for row in table:
                writer.writerow({key: f"{value:.2f}" if isinstance(value, float) else value
                                 for key, value in row.items()})
    return rows, asked, by_class


def format_row(cells):
    return "  ".join(f"{cell:>9.2f}" if isinstance(cell, float) else f"{cell!s:>9}" for cell in cells)


def main():
    parser = argparse.ArgumentParser(description="Compare the layout flow's slack by endpoint with sign-off's.")
    parser.add_argument("--signoff", type=Path, required=True, help="sign-off's timing folder of one mode (SS, FF, TT)")
    parser.add_argument("--view", action="append", required=True, metavar="NAME=FILE[,FILE]",
                        help="a flow view and its timing_correlation.tcl outputs; later views are steps toward sign-off")
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        signoff = {folder: read_signoff(arguments.signoff / folder / "sta.tsv") for folder in CORNERS}
        views = []
        for text in arguments.view:
            if "=" not in text:
                raise InputError(f"--view {text}: NAME=FILE expected")
            view, files = text.split("=", 1)
            flow = read_flow([Path(file) for file in files.split(",")])
            for folder, corner in CORNERS.items():
                if corner not in flow or not flow[corner]["slacks"] or "clk" not in flow[corner]["references"]:
                    raise InputError(f"--view {view}: no {corner} corner in {files}")
            views.append((view, flow))
        arguments.output.mkdir(parents=True, exist_ok=True)

        lines = []
        for name, folder, side in COMPARISONS:
            corner = CORNERS[folder]
            theirs = signoff[folder]
            lines.append(f"{name.upper().replace('_', ' ')} ({folder}, worst {arguments.count} by either order)")
            reference, arrival = theirs["references"]["clk"]
            lines.append(f"  sign-off reference pin {reference} at {arrival:.2f} ps")
            for view, flow in views:
                ours = flow[corner]
                pin, at = ours["references"]["clk"]
                lines.append(f"  {view} reference pin {pin} at {at:.2f} ps ({at - arrival:+.2f} ps)")
            by_view = {}
            tables = {}
            for view, flow in views:
                rows, _, by_class = compare(name, side, view, flow[corner], theirs, arguments.count, arguments.output)
                tables[view] = (rows, by_class)
                by_view[view] = {row["endpoint"]: row for row in by_class}
            for title, index in ((f"worst {arguments.count} endpoints", 0), (f"worst {arguments.count} endpoints of each class", 1)):
                lines.append("")
                lines.append(f"  {title}, flow less sign-off in ps (clock: mean share of the clock arrivals)")
                lines.append("  " + format_row(["view", "class", "count", "mean", "median", "min", "max", "clock"]))
                for view, _ in views:
                    rows = tables[view][index]
                    for group in CLASSES + ["all"]:
                        chosen = [row for row in rows if group in ("all", row["class"])]
                        if not chosen:
                            continue
                        shares = [row["clock_share"] for row in chosen if row["clock_share"] is not None]
                        clock = statistics.mean(shares) if shares else ""
                        lines.append("  " + format_row([view, group] + summary_rows([row["difference"] for row in chosen]) + [clock]))
            lines.append("")

            # Clock arrival at every register
            for view, flow in views:
                arrivals = [flow[corner]["sinks"][pin] - theirs["sinks"][pin]
                            for pin in set(flow[corner]["sinks"]) & set(theirs["sinks"])]
                if not arrivals:
                    raise InputError(f"{view} {name}: no register clock arrival pairs with sign-off's")
                lines.append("  %s clock arrival at %d registers less sign-off's: mean %.2f, median %.2f, min %.2f, max %.2f ps"
                             % (view, len(arrivals), statistics.mean(arrivals), statistics.median(arrivals),
                                min(arrivals), max(arrivals)))

            # Steps from one view to the next, on the endpoints that every view paired
            if len(views) > 1:
                shared = set.intersection(*(set(rows) for rows in by_view.values()))
                lines.append("")
                lines.append(f"  steps on the {len(shared)} endpoints of the class lists that every view paired, change of the difference in ps")
                lines.append("  " + format_row(["step", "class", "count", "mean", "median", "min", "max"]))
                names = [view for view, _ in views]
                for before, after in zip(names, names[1:]):
                    for group in CLASSES + ["all"]:
                        changes = [by_view[after][end]["difference"] - by_view[before][end]["difference"]
                                   for end in shared if group in ("all", by_view[after][end]["class"])]
                        if not changes:
                            continue
                        lines.append("  " + format_row([f"{after}", group] + summary_rows(changes)))
            lines.append("")

        text = "\n".join(lines)
        (arguments.output / "summary.txt").write_text(text + "\n")
        print(text)
    except InputError as error:
        print(f"TIMING CORRELATION FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
