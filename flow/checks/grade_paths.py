#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# derates of the functional constraints
LATE = 1.05
EARLY = 0.95
SRAM_LATE = 1.10

PIN_ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([v^])\s+(\S+)\s+\((\S+)\)\s*$")
TEXT_ROW = re.compile(r"^\s*((?:-?\d+\.\d+\s+)+)(?:[v^]\s+)?([a-z_].*)$")
LANE = re.compile(r"\[(\d+)\]")

REPEATER = re.compile(r"^repeater_\d+$")
PLACER_BUFFER = re.compile(r"^place\d+$")
BUFFER_CELL = re.compile(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)")


class TimingPath:
    def __init__(self, text):
        self.start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
        self.end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
        self.group = re.search(r"^Path Group: (.+)$", text, re.M).group(1).strip()
        self.start_is_port = "(input port" in text.split("Endpoint:")[0]
        self.end_is_port = "(output port" in text.split("Path Group:")[0].split("Endpoint:")[1]
        launch, capture = text.split("data arrival time", 1)
        self.launch_rows = parse_rows(launch)
        self.capture_rows = parse_rows(capture)
        self.slack = float(re.search(r"(-?\d+\.\d+)\s+slack \(", text).group(1))
        self.split_launch()
        self.split_capture()

    def split_launch(self):
        rows = self.launch_rows
        self.edge = rows[0]["time"]
        first_data = None
        for index, row in enumerate(rows):
            if row["text"] == "input external delay":
                first_data = index + 1
                break
            at_start = row.get("pin", "").startswith(self.start + "/")
            if not self.start_is_port and at_start and row["kind"] == "input":
                first_data = index + 1
                break
        if first_data is None:
            sys.exit(f"grade_paths: no launch point in the path to {self.end}")
        clock_rows = [row for row in rows[:first_data] if "pin" in row]
        self.launch_clock = (clock_rows[-1]["time"] if clock_rows else 0.0) - self.edge
        self.launch_pins = [row["pin"] for row in clock_rows]
        self.external_in = sum(row["delay"] for row in rows[:first_data] if row["text"] == "input external delay")
        self.data_rows = [row for row in rows[first_data:] if "pin" in row]
        self.arrival = self.data_rows[-1]["time"]

    def split_capture(self):
        rows = self.capture_rows
        edge_rows = [row for row in rows if re.match(r"clock \S+ \((rise|fall) edge\)", row["text"])]
        self.capture_edge = edge_rows[0]["time"] if edge_rows else None
        self.max_delay = sum(row["delay"] for row in rows if row["text"] == "max_delay")
        clock_rows = [row for row in rows if "pin" in row]
        self.capture_pins = [row["pin"] for row in clock_rows]
        edge = self.capture_edge if self.capture_edge is not None else 0.0
        self.capture_clock = (clock_rows[-1]["time"] - edge) if clock_rows else 0.0
        named = {row["text"]: row["delay"] for row in rows if "pin" not in row}
        self.uncertainty = -named.get("clock uncertainty", 0.0)
        self.crpr = named.get("clock reconvergence pessimism", 0.0)
        self.setup = -named.get("library setup time", 0.0) - named.get("output external delay", 0.0)
        self.required = next(row["time"] for row in rows if row["text"] == "data required time")

    def time_split(self):
        parts = {"cells": 0.0, "wires": 0.0, "repeaters": 0.0, "placer": 0.0, "resizer": 0.0, "port": 0.0}
        for row in self.data_rows:
            if row["kind"] == "input":
                parts["wires"] += row["delay"]
            elif row["cell"] == "in":
                parts["port"] += row["delay"]
            else:
                parts[stage_kind(row)] += row["delay"]
        return parts

    def data_derate(self):
        derate = 0.0
        for row in self.data_rows:
            late = SRAM_LATE if "sky130_sram" in row["cell"] else LATE
            derate += row["delay"] - row["delay"] / late
        return derate

    def clock_split(self):
        # Every clock arc carries the same derate, so the nominal times
        # follow from the derated ones. Pessimism removal gives back the
        # derate of the part that both clock paths share.
        launch_nominal = self.launch_clock / LATE
        capture_nominal = self.capture_clock / EARLY
        derate = self.launch_clock - launch_nominal + capture_nominal - self.capture_clock - self.crpr
        return capture_nominal - launch_nominal, derate

    def split_pin(self):
        shared = None
        for launch, capture in zip(self.launch_pins, self.capture_pins):
            if launch != capture:
                break
            shared = launch
        return shared

    def check(self):
        parts = self.time_split()
        total = self.launch_clock + self.edge + self.external_in + sum(parts.values())
        if abs(total - self.arrival) > 0.002:
            sys.exit(f"grade_paths: the data path to {self.end} adds up to {total:.4f}, not {self.arrival:.4f}")
        if self.capture_edge is None:
            required = self.max_delay - self.setup
        else:
            required = self.capture_edge + self.capture_clock - self.uncertainty + self.crpr - self.setup
        if abs(required - self.required) > 0.002:
            sys.exit(f"grade_paths: the required time of {self.end} adds up to {required:.4f}, not {self.required:.4f}")


def parse_rows(text):
    rows = []
    for line in text.splitlines():
        match = PIN_ROW.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            rows.append({
                "kind": "output" if len(numbers) == 5 else "input",
                "delay": numbers[-2],
                "time": numbers[-1],
                "pin": match.group(3),
                "cell": match.group(4),
                "text": "",
            })
            continue
        match = TEXT_ROW.match(line)
        if match:
            numbers = [float(value) for value in match.group(1).split()]
            rows.append({
                "delay": numbers[0] if len(numbers) == 2 else 0.0,
                "time": numbers[-1],
                "text": match.group(2).strip(),
            })
    return rows


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def stage_kind(row):
    leaf = instance(row["pin"]).rsplit("/", 1)[-1]
    if REPEATER.match(leaf):
        return "repeaters"
    if PLACER_BUFFER.match(leaf):
        return "placer"
    if BUFFER_CELL.search(row["cell"]) and not leaf.startswith("_"):
        return "resizer"
    return "cells"


def unit(name, is_port=False):
    if is_port:
        return "port " + LANE.sub("[k]", name)
    return name.split("/", 1)[0] if "/" in name else "top"


def register(name):
    return LANE.sub("[k]", name.split("/", 1)[-1].split("$")[0])


def family(name):
    return LANE.sub("[k]", name)


def lanes(names):
    counts = {}
    for name in names:
        match = LANE.search(name)
        if match:
            counts[int(match.group(1))] = counts.get(int(match.group(1)), 0) + 1
    return " ".join(f"{lane}:{count}" for lane, count in sorted(counts.items()))


def tap(pins):
    taps = [match.group(1) for pin in pins for match in [re.match(r"(\w+_tap_\d+)/", pin)] if match]
    return taps[-1] if taps else "-"


def read_paths(report):
    if not report.is_file():
        sys.exit(f"grade_paths: {report} is missing")
    text = report.read_text()
    if "Startpoint:" not in text:
        return []
    blocks = ["Startpoint:" + block for block in text.split("Startpoint:")[1:]]
    return [TimingPath(block) for block in blocks]


def main():
    parser = argparse.ArgumentParser(description="failing setup endpoints of a timing run, by class")
    parser.add_argument("report_dir", type=Path)
    arguments = parser.parse_args()

    paths = read_paths(arguments.report_dir / "failing.rpt")
    for path in paths:
        path.check()

    worst_of_group = {}
    for path in read_paths(arguments.report_dir / "setup.rpt"):
        worst_of_group.setdefault(path.group, path.slack)
    if not worst_of_group:
        sys.exit("grade_paths: setup.rpt holds no path")
    lines = []
    for group, worst in sorted(worst_of_group.items()):
        members = [path for path in paths if path.group == group]
        lines.append(f"group {group}: worst {worst:.4f} ns, {len(members)} failing endpoints, "
                     f"total {sum(path.slack for path in members):.4f} ns")

    classes = {}
    for path in paths:
        start = unit(path.start, path.start_is_port)
        end = unit(path.end, path.end_is_port)
        through = []
        for row in path.data_rows:
            name = unit(instance(row["pin"]))
            if name not in (start, end, "top") and row["cell"] != "in" and name not in through:
                through.append(name)
        key = (family(start), " ".join(family(name) for name in through), family(end))
        classes.setdefault(key, []).append((path, start, end))

    endpoints = ["\t".join(("class", "slack", "start", "end"))]
    for key, members in classes.items():
        for path, _, _ in members:
            name = " -> ".join(part for part in key if part)
            endpoints.append("\t".join((name, f"{path.slack:.4f}", path.start, path.end)))

    header = ("class", "count", "worst", "launch lanes", "capture lanes", "launch registers", "capture registers",
              "path start", "path end", "launch tap", "capture tap", "split at", "cells", "wires", "repeaters",
              "placer", "resizer", "port", "external", "setup", "uncertainty", "nominal skew", "clock derate",
              "data derate", "slack")
    rows = ["\t".join(header)]
    for key, members in sorted(classes.items(), key=lambda item: min(member[0].slack for member in item[1])):
        members.sort(key=lambda member: member[0].slack)
        worst = members[0][0]
        parts = worst.time_split()
        skew, derate = worst.clock_split()
        data_derate = worst.data_derate()
        name = " -> ".join(part for part in key if part)
        rows.append("\t".join([
            name,
            str(len(members)),
            f"{worst.slack:.4f}",
            lanes(member[1] for member in members) or "-",
            lanes(member[2] for member in members) or "-",
            " ".join(sorted({register(member[0].start) for member in members})),
            " ".join(sorted({register(member[0].end) for member in members})),
            worst.start,
            worst.end,
            tap(worst.launch_pins),
            tap(worst.capture_pins),
            worst.split_pin() or "-",
            *(f"{parts[kind]:.4f}" for kind in ("cells", "wires", "repeaters", "placer", "resizer", "port")),
            f"{worst.external_in:.4f}",
            f"{worst.setup:.4f}",
            f"{worst.uncertainty:.4f}",
            f"{skew:.4f}",
            f"{derate:.4f}",
            f"{data_derate:.4f}",
            f"{worst.slack:.4f}",
        ]))

    (arguments.report_dir / "classes.tsv").write_text("\n".join(rows) + "\n")
    (arguments.report_dir / "endpoints.tsv").write_text("\n".join(endpoints) + "\n")
    (arguments.report_dir / "groups.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for row in rows[1:]:
        fields = row.split("\t")
        print(f"{fields[0]}: {fields[1]} endpoints, worst {fields[2]} ns")


if __name__ == "__main__":
    main()
