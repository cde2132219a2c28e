#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat sta sessions of nlc_top by mode and corner
# ============================================================================
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

SCRIPTS = {
    "flat_timing": ("scripts/flat_timing.tcl", "flat timing session finished"),
    "hold_signal": ("scripts/hold_signal_report.tcl", "hold signal session finished"),
}
SDC = "constraints/nlc_top.{mode}.sdc"
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)\b")
ITEM = re.compile(r"^(PASS|FAIL|INFO)  ")
CLOCKED = re.compile(r"^INFO  clocked (?P<mode>\S+)\s+(?P<corner>\S+)\s+(?P<clocked>\d+) of (?P<registers>\d+) ")


def flavours_used(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            found.update(FLAVOUR.findall(handle.read()))
    return sorted(found)


def session(script, marker, mode, corner, arguments, flavours):
    folder = os.path.join(arguments.out, f"{mode}_{corner}")
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_FLAVOURS=" ".join(flavours),
                       FLAT_TOP_NETLIST=arguments.top_netlist, FLAT_TILE_NETLIST=arguments.tile_netlist,
                       FLAT_TOP_SPEF=arguments.top_spef[corner], FLAT_TILE_SPEF=arguments.tile_spef[corner],
                       FLAT_SDC=arguments.sdc.get(mode, SDC.format(mode=mode)))
    log_path = os.path.join(folder, "sta.log")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                                    stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=arguments.timeout)
            problem = "" if result.returncode == 0 else f"sta stopped with exit code {result.returncode}"
        except subprocess.TimeoutExpired:
            problem = f"sta ran past {arguments.timeout} s"
    with open(log_path) as handle:
        text = handle.read()
    lines = [line for line in text.splitlines() if ITEM.match(line) or line.startswith("      ")]
    errors = [line for line in text.splitlines() if re.match(r"^Error\b", line)]
    lost = re.findall(r"\.spef line \d+, .* not found", text)
    if not problem and errors:
        problem = errors[0]
    if not problem and lost:
        problem = f"{len(lost)} SPEF names are not in the netlist, e.g. {lost[0]}"
    if not problem and marker not in text:
        problem = "the session ended early"
    return {"mode": mode, "corner": corner, "lines": lines, "problem": problem, "log": log_path,
            "seconds": time.time() - start}


def spef_by_corner(values, name):
    """slow=PATH fast=PATH, or one PATH for both corners."""
    found = {}
    for value in values:
        corner, _, path = value.rpartition("=")
        for one in ([corner] if corner else ["slow", "fast"]):
            found[one] = path
    missing = {"slow", "fast"} - found.keys()
    if missing:
        raise ValueError(f"no {name} SPEF for the {' and '.join(sorted(missing))} corner")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", choices=sorted(SCRIPTS), default="flat_timing")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--top-spef", nargs="+", required=True, help="slow=PATH fast=PATH")
    parser.add_argument("--tile-spef", nargs="+", required=True, help="slow=PATH fast=PATH")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--sdc", nargs="*", default=[], help="MODE=PATH in place of the mode's own SDC")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    script, marker = SCRIPTS[arguments.report]
    title = arguments.report.replace("_", " ")
    try:
        arguments.sdc = dict(value.split("=", 1) for value in arguments.sdc)
        arguments.top_spef = spef_by_corner(arguments.top_spef, "top")
        arguments.tile_spef = spef_by_corner(arguments.tile_spef, "tile")
        inputs = [arguments.top_netlist, arguments.tile_netlist, script] + \
            [arguments.top_spef[corner] for corner in arguments.corners] + \
            [arguments.tile_spef[corner] for corner in arguments.corners] + \
            [arguments.sdc.get(mode, SDC.format(mode=mode)) for mode in arguments.modes]
        for path in inputs:
            if not os.path.isfile(path):
                raise ValueError(f"{path} does not exist")
        flavours = flavours_used([arguments.top_netlist, arguments.tile_netlist])
        if not flavours:
            raise ValueError("no ASAP7 cell in the netlists")
    except (OSError, ValueError) as error:
        print(f"FAIL  cannot run {title}: {error}")
        print(f"{title}: FAIL (not run)")
        return 2

    os.makedirs(arguments.out, exist_ok=True)
    jobs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda job: session(script, marker, *job, arguments, flavours), jobs))

    failures = 0
    for result in results:
        if result["problem"]:
            failures += 1
            print(f"FAIL  session {result['mode']} {result['corner']}  {result['problem']}; see {result['log']}")
        for line in result["lines"]:
            print(line)
            failures += line.startswith("FAIL")
        if not result["problem"] and not any(ITEM.match(line) for line in result["lines"]):
            failures += 1
            print(f"FAIL  session {result['mode']} {result['corner']}  reported nothing; see {result['log']}")

    if arguments.report == "flat_timing":
        # Shift must time every smp_clk register that func times. A mode whose
        # case analysis stops the clock at the clock gates clocks fewer.
        clocked = {}
        for result in results:
            for line in result["lines"]:
                found = CLOCKED.match(line)
                if found:
                    clocked[(found["mode"], found["corner"])] = (int(found["clocked"]), int(found["registers"]))
        for result in results:
            key = (result["mode"], result["corner"])
            if result["problem"]:
                continue
            if key not in clocked:
                failures += 1
                print(f"FAIL  clocked {result['mode']} {result['corner']}  no count of clocked registers")
                continue
            count, registers = clocked[key]
            if count == 0 or count < registers:
                failures += 1
                print(f"FAIL  clocked {result['mode']} {result['corner']}  {count} of {registers} smp_clk "
                      f"register clock pins get a clock edge")
            if result["mode"] != "func":
                reference = clocked.get(("func", result["corner"]))
                if reference is None:
                    failures += 1
                    print(f"FAIL  clocked {result['mode']} {result['corner']}  no func session to compare with")
                elif count < reference[0]:
                    failures += 1
                    print(f"FAIL  clocked {result['mode']} {result['corner']}  {count} smp_clk register clock "
                          f"pins are clocked, below the {reference[0]} of func")

    seconds = max(result["seconds"] for result in results)
    print(f"{title}: {'FAIL' if failures else 'PASS'}  {failures} misses in {len(results)} sessions "
          f"({seconds:.0f} s), netlists {arguments.top_netlist} and {arguments.tile_netlist}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
