#!/usr/bin/env python3
"""Sorts the failing ends of a path table from scripts/path_points.tcl into classes by unit and cause.

usage: slack_classes.py PATHS.tsv [--slack NS] [--compare OTHER.tsv] [--count N]
"""
import argparse
import collections
import re

SLEW_LIMIT = 0.75
WIRE_LENGTH = 2500.0
MACROS = ("u_history.h[", "u_loop.u_state")


def read_paths(file_name):
    paths = []
    with open(file_name) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                paths.append({"end": fields[1], "start": fields[2], "slack": float(fields[3]), "points": []})
            elif fields[0] == "point":
                place = (float(fields[5]), float(fields[6])) if len(fields) > 6 and fields[5] else None
                paths[-1]["points"].append((fields[1], fields[2], float(fields[3]), float(fields[4]), place))
    return paths


def unit(pin):
    if "/" not in pin:
        return "ports"
    name = pin.rsplit("/", 1)[0]
    match = re.match(r"g_channel\[\d+\]\.u_channel", name)
    if match:
        return "channels"
    match = re.match(r"(u_[a-z_]+)", name)
    if match:
        return match.group(1)
    return "synthesis clock gates" if name.startswith("clockgate") else "top"


def timing(path):
    """Cell and wire delay of a path, its stage count, its slowest edge and its length from cell to cell."""
    cell = wire = length = 0.0
    stages = 0
    slowest = (0.0, "")
    points = path["points"]
    places = [point[4] for point in points if point[4] is not None]
    for previous, point in zip(places, places[1:]):
        length += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
    for previous, point in zip(points, points[1:]):
        delay = point[2] - previous[2]
        same_cell = "/" in point[0] and "/" in previous[0] and \
            point[0].rsplit("/", 1)[0] == previous[0].rsplit("/", 1)[0]
        if same_cell:
            cell += delay
            stages += 1
        else:
            wire += delay
        if point[3] > slowest[0]:
            slowest = (point[3], point[0])
    return cell, wire, stages, slowest, length


def cause(path):
    end, start = path["end"], path["start"]
    cell, wire, stages, slowest, length = timing(path)
    if end.endswith("/RESET_B"):
        return "reset tree recovery"
    if "/" not in start or "/" not in end:
        return "port budget"
    if any(end.startswith(macro) or start.startswith(macro) for macro in MACROS) and \
            re.search(r"/(A_DOUT|A_ADDR|A_DIN|A_WEN|A_MEN|A_BM)", start + end):
        return "memory access"
    if ".u_channel." in end and re.search(r"(carrier_phase|code_frac|antenna_index|code_chip)", end):
        return "NCO phase and outputs"
    if start.startswith("u_intake."):
        return "sample bus broadcast"
    if slowest[0] > SLEW_LIMIT:
        return "slew behind weak driver"
    if length > WIRE_LENGTH:
        return "wire and corridor detour"
    return "logic depth"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths")
    parser.add_argument("--slack", type=float, default=0.0)
    parser.add_argument("--compare")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()

    paths = [path for path in read_paths(arguments.paths) if path["slack"] < arguments.slack]
    classes = collections.defaultdict(list)
    for path in paths:
        classes[(cause(path), unit(path["start"]) + " to " + unit(path["end"]))].append(path)

    print(f"{len(paths)} ends under {arguments.slack:+.3f} ns, "
          f"total {sum(path['slack'] for path in paths):.3f} ns")
    print("cause\tunits\tends\tworst ns\ttotal ns\tstages\tlength um\tslowest edge ns\tworst path")
    for (kind, units), members in sorted(classes.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda path: path["slack"])
        cell, wire, stages, slowest, length = timing(worst)
        print(f"{kind}\t{units}\t{len(members)}\t{worst['slack']:+.3f}\t"
              f"{sum(path['slack'] for path in members):.3f}\t{stages}\t{length:.0f}\t"
              f"{slowest[0]:.2f}\t{worst['start']} to {worst['end']}")

    if arguments.compare:
        other = {path["end"]: path["slack"] for path in read_paths(arguments.compare)}
        print("\nend\tthis table ns\tcompared ns\tdifference ns")
        worst = sorted(paths, key=lambda path: path["slack"])
        worst = [path for path in worst if not path["end"].endswith("/RESET_B")][:arguments.count]
        for path in worst:
            compared = other.get(path["end"])
            if compared is None:
                print(f"{path['end']}\t{path['slack']:+.3f}\tnot listed\t")
            else:
                print(f"{path['end']}\t{path['slack']:+.3f}\t{compared:+.3f}\t{compared - path['slack']:+.3f}")


if __name__ == "__main__":
    main()
