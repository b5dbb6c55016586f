#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

TOP = "weft_tc"
CORNERS = {"ss": "SLOW_LIB_FILES", "ff": "FAST_LIB_FILES"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "compare_model.tcl")
CHECKS = ("setup", "hold", "late", "early")
# a difference counts above 1% of the netlist's figure, or above 1 ps where the figure is under 100 ps
SHARE = 0.01
FLOOR = 1.0
TIMEOUT = 1800
# two sessions of two threads at a time
WORKERS = 2
THREADS = 2

# ports left out of the comparison in a mode, with the reason. in capture, scan_en is bounded only by a
# set_max_delay from its pin to every pin behind it (three lclk periods less setup), which the model
# writer turns into setup arcs against whatever clocks those pins have, and which no clocked arc of the
# netlist matches; the integration notes give the bound and the block's own arrival instead
NOT_COMPARED = {"capture": {"scan_en": "bounded by a set_max_delay from the pin, which no clocked arc carries"}}

# the self-test's fault: the late clock-to-output arc of one port, 5% slower
SPOILED = {"func": ("tx0_data[0]", "lclk"), "shift": ("scan_out[0]", "sclk"), "capture": ("apb_prdata[0]", "sclk")}
SCALE = 1.05


def model_name(mode, corner):
    return f"{TOP}_{corner}.lib" if mode == "func" else f"{TOP}_{mode}_{corner}.lib"


def session(side, corner, args, model, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    libraries = os.environ.get(CORNERS[corner], "")
    if not libraries.split():
        return f"{CORNERS[corner]} names no libraries"
    env = dict(os.environ, SIDE=side, TOP=TOP, OUT_DIR=out_dir, CORNER_LIBS=libraries, MODEL=model,
               NETLIST=args.netlist, SPEF=args.spef, SDC=args.sdc)
    paths = os.path.join(out_dir, f"paths_{side}.txt")
    if os.path.exists(paths):
        os.remove(paths)
    log = os.path.join(out_dir, f"{side}.log")
    start = time.time()
    with open(log, "w") as file:
        try:
            result = subprocess.run([args.sta, "-threads", str(THREADS), "-no_init", "-no_splash", "-exit", SCRIPT],
                                    env=env, stdout=file, stderr=subprocess.STDOUT, timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            return f"{side} session at {corner} timed out after {TIMEOUT} s"
        except OSError as error:
            return f"{side} session at {corner} did not start: {error}"
    with open(log) as file:
        text = file.read()
    errors = re.findall(r"^(?:Error|error)\b.*$", text, flags=re.M)
    done = re.search(r"^reports: (\d+) ", text, flags=re.M)
    if result.returncode != 0 or errors or not done or not os.path.exists(paths):
        return f"{side} session at {corner} failed (exit {result.returncode}): {errors[0] if errors else 'no reports'}"
    print(f"{corner} {side}: {done.group(1)} reports in {time.time() - start:.0f} s")
    return None


def label(line):
    match = re.match(r"\{([^}]*)\}\s*(.*)|(\S+)\s*(.*)", line)
    port = match.group(1) if match.group(1) is not None else match.group(3)
    rest = (match.group(2) if match.group(1) is not None else match.group(4)).split()
    return port, rest


def rounded(first, second, value):
    # the json's four digits, at the larger of the two times
    return abs(value) <= max(0.2, 0.001 * max(abs(first), abs(second)))


def on_port(point):
    return point.get("instance") == ""


def figure(check, path, exact):
    arrival, start, margin, latency = exact
    data = arrival - start
    if check in ("setup", "hold"):
        source = path["source_path"][0]["arrival"] * 1e12
        points = path.get("target_clock_path") or []
        clock = [point["arrival"] * 1e12 for point in points]
        if not rounded(arrival, source, data - (path["data_arrival_time"] * 1e12 - source)):
            raise ValueError(f"data path of {path['startpoint']}: {data:.2f} ps against the json's")
        # a clock generated inside the block starts at its own pin, whose arrival is already latency
        edge = clock[0] if points and on_port(points[0]) else 0.0
        if clock and not rounded(edge, clock[-1], latency - (clock[-1] - edge)):
            raise ValueError(f"clock latency at {path['endpoint']}: {latency:.2f} ps against the json's")
        return data + margin - latency if check == "setup" else margin + latency - data
    first = (path.get("source_clock_path") or path["source_path"])[0]
    if on_port(first) and first["arrival"] != 0.0:
        raise ValueError(f"{path['endpoint']} launches at {first['arrival']} s, not at the clock's first edge")
    # a set_max_delay with -ignore_clock_latency takes the launch latency off the path's arrival, while
    # the model's arc keeps it, so it is given back from the path's own clock points
    if path["type"] == "path_delay":
        clock = path.get("source_clock_path")
        if not clock:
            raise ValueError(f"{path['endpoint']}: no clock path to give the launch latency")
        return arrival + clock[-1]["arrival"] * 1e12
    return arrival


def read_paths(path):
    found = {}
    with open(path) as file:
        blocks = file.read().split("\n@ ")
    if len(blocks) < 2 or not blocks[0].startswith("@ "):
        raise ValueError(f"{path} holds no reports")
    blocks[0] = blocks[0][2:]
    for block in blocks:
        head, _, body = block.partition("\n")
        port, rest = label(head)
        check = rest[0]
        if check not in CHECKS:
            raise ValueError(f"{path}: unknown check in '{head}'")
        exact = {}
        lines = body.split("\n")
        while lines and lines[0].startswith("= "):
            words = lines.pop(0).split()
            if words[1] in exact:
                raise ValueError(f"{path}: two {words[1]} path ends for '{head}'")
            times = [float(word) for word in words[3:7]]
            if len(times) != 4:
                raise ValueError(f"{path}: short line of exact times for '{head}'")
            exact[words[1]] = (words[2], times)
        body = "\n".join(lines).strip()
        if not body.startswith("{"):
            raise ValueError(f"{path}: no json report for '{head}': {body[:60]}")
        ends = json.loads(body)["checks"]
        if len(ends) != len(exact):
            raise ValueError(f"{path}: {len(ends)} json path ends and {len(exact)} exact ones for '{head}'")
        for end in ends:
            target = end.get("target_clock") or "none"
            if target not in exact:
                raise ValueError(f"{path}: no exact times of the {target} path end for '{head}'")
            port_clock, times = exact[target]
            clock = port_clock if check in ("setup", "hold") else rest[1]
            key = (port, check, clock)
            point = end["endpoint"] if check in ("setup", "hold") else end["startpoint"]
            entry = {"figure": figure(check, end, times), "slack": end["slack"] * 1e12, "type": end["type"],
                     "point": point}
            if key not in found or entry["slack"] < found[key]["slack"]:
                found[key] = entry
    return found


def compare(corner, model_file, netlist_file, out_file, mode):
    model = read_paths(model_file)
    netlist = read_paths(netlist_file)
    rows = []
    flagged = []
    left_out = NOT_COMPARED.get(mode, {})
    for port, reason in sorted(left_out.items()):
        count = len({key for key in set(model) | set(netlist) if key[0] == port})
        print(f"{corner}: {count} figures of {port} not compared: {reason}")
    for key in sorted(set(model) | set(netlist)):
        if key[0] in left_out:
            continue
        ours, theirs = model.get(key), netlist.get(key)
        if ours is None or theirs is None:
            flagged.append((key, None, None, None, "no path in the " + ("model" if ours is None else "netlist")))
            continue
        difference = ours["figure"] - theirs["figure"]
        tolerance = max(SHARE * abs(theirs["figure"]), FLOOR)
        rows.append((key, theirs["figure"], ours["figure"], difference))
        if abs(difference) > tolerance:
            flagged.append((key, theirs["figure"], ours["figure"], difference,
                            f"netlist {theirs['type']} at {theirs['point']}"))
    with open(out_file, "w") as file:
        file.write("port check clock netlist_ps model_ps difference_ps\n")
        for key, theirs, ours, difference in rows:
            file.write(f"{key[0]} {key[1]} {key[2]} {theirs:.3f} {ours:.3f} {difference:+.3f}\n")
    print(f"{corner}: {len(rows)} port figures compared, {len(flagged)} differ by more than 1% or 1 ps")
    for check in CHECKS:
        part = [row for row in rows if row[0][1] == check]
        if part:
            worst = max(part, key=lambda row: abs(row[3]))
            share = 100 * abs(worst[3]) / max(abs(worst[1]), 1e-9)
            print(f"  {check:6} {len(part):4} figures, worst {worst[0][0]} ({worst[0][2]}) "
                  f"{worst[1]:.2f} ps in the netlist, {worst[2]:.2f} ps in the model, {worst[3]:+.2f} ps ({share:.2f}%)")
    for key, theirs, ours, difference, note in flagged:
        if theirs is None:
            print(f"  DIFF  {key[0]} {key[1]} {key[2]}: {note}")
        else:
            print(f"  DIFF  {key[0]} {key[1]} {key[2]}: netlist {theirs:.2f} ps, model {ours:.2f} ps, "
                  f"{difference:+.2f} ps ({note})")
    return flagged, rows


def run(args):
    jobs = {}
    with ThreadPoolExecutor(max_workers=WORKERS) as pool:
        for side in ("netlist", "model"):
            for corner in args.corners:
                out_dir = os.path.join(args.out, corner)
                model = os.path.join(args.views, model_name(args.mode, corner))
                jobs[(corner, side)] = pool.submit(session, side, corner, args, model, out_dir)
    failures = [job.result() for job in jobs.values() if job.result()]
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        return 1
    differing = 0
    for corner in args.corners:
        out_dir = os.path.join(args.out, corner)
        try:
            flagged, rows = compare(corner, os.path.join(out_dir, "paths_model.txt"),
                                    os.path.join(out_dir, "paths_netlist.txt"), os.path.join(out_dir, "figures.txt"), args.mode)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"error: the {corner} reports could not be read: {error}")
            return 1
        if not rows:
            print(f"error: no figure was compared at {corner}")
            return 1
        differing += len(flagged)
    print(f"model comparison: {differing} differences")
    return 1 if differing else 0


def spoil(source, target, pin_name, clock):
    with open(source) as file:
        text = file.read()
    at = text.find(f'pin("{pin_name}")')
    if at < 0:
        raise ValueError(f"{source} has no pin {pin_name}")
    position = text.index("{", at)
    depth = 0
    end = position
    while True:
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0:
            break
        end += 1
    pin = text[position:end]
    for match in re.finditer(r"timing\s*\(\s*\)\s*\{", pin):
        depth = 1
        cursor = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(pin[cursor], 0)
            cursor += 1
        group = pin[match.start():cursor]
        if (f'related_pin : "{clock}"' in group and "timing_type : rising_edge" in group
                and "sdf_cond" not in group):
            def scale(table):
                return re.sub(r"-?\d+\.?\d*(?:e-?\d+)?", lambda number: f"{float(number.group(0)) * SCALE:.4f}",
                              table.group(0))
            spoiled = re.sub(r"(cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^}]*\}",
                             lambda table: re.sub(r"values\s*\((?:[^()]*)\)", scale, table.group(0)), group)
            if spoiled == group:
                break
            start = position + match.start()
            with open(target, "w") as file:
                file.write(text[:start] + spoiled + text[start + len(group):])
            return
    raise ValueError(f"no late {clock} clock-to-output arc of {pin_name} to spoil in {source}")


def self_test(args):
    corner = "ss"
    out_dir = os.path.join(args.out, "self_test")
    os.makedirs(out_dir, exist_ok=True)
    netlist = os.path.join(args.out, corner, "paths_netlist.txt")
    clean = os.path.join(args.out, corner, "paths_model.txt")
    model = os.path.join(out_dir, model_name(args.mode, corner))
    pin_name, clock = SPOILED[args.mode]
    spoiled_key = (pin_name, "late", clock)
    for path in (netlist, clean):
        if not os.path.exists(path):
            print(f"self-test: {path} is missing; run the comparison first")
            return 1
    try:
        spoil(os.path.join(args.views, model_name(args.mode, corner)), model, pin_name, clock)
    except (OSError, ValueError) as error:
        print(f"self-test: the fault could not be made: {error}")
        return 1
    failure = session("model", corner, args, model, out_dir)
    if failure:
        print(f"self-test: {failure}")
        return 1
    try:
        before, _ = compare(f"{corner} clean", clean, netlist, os.path.join(out_dir, "figures_clean.txt"), args.mode)
        after, _ = compare(f"{corner} spoiled", os.path.join(out_dir, "paths_model.txt"), netlist,
                           os.path.join(out_dir, "figures.txt"), args.mode)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"self-test: the reports could not be read: {error}")
        return 1
    was = any(entry[0] == spoiled_key for entry in before)
    caught = not was and any(entry[0] == spoiled_key for entry in after)
    name = " ".join(spoiled_key)
    if was:
        print(f"self-test: {name} differs already in the clean model, so the fault cannot be told apart")
    print(f"self-test: the {args.mode} model with its {name} arc scaled by {SCALE} "
          f"{'fails as it must' if caught else 'was not caught'}")
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default="build/views")
    parser.add_argument("--netlist", default="build/flow/results/final.v")
    parser.add_argument("--spef", default="build/flow/results/final.spef")
    parser.add_argument("--mode", default="func", choices=list(SPOILED))
    parser.add_argument("--sdc", help="default: the mode's model constraints in build/views/work")
    parser.add_argument("--out", default="build/compare_model")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=list(CORNERS))
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--self-test", action="store_true", help="a model with one arc 5% slower must fail")
    args = parser.parse_args()
    args.sdc = args.sdc or f"build/views/work/{TOP}_{args.mode}_model.sdc"
    needed = [args.netlist, args.spef, args.sdc] + [os.path.join(args.views, model_name(args.mode, corner))
                                                    for corner in args.corners]
    missing = [path for path in needed if not os.path.exists(path)]
    if missing:
        print(f"error: {', '.join(missing)} missing")
        return 1
    return self_test(args) if args.self_test else run(args)


if __name__ == "__main__":
    sys.exit(main())
