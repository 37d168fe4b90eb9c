#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
CLOCK_GATE_MODEL = os.path.join(ROOT, "scripts", "scan_shift", "clock_gate_cell.v")
CONTROLS = ("cw_in_ready", "sec_out_valid", "sec_out_first", "sec_out_last", "sts_out_valid", "ring_out_valid")


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the top after reset (Icarus).")
    parser.add_argument("--rtl", default="rtl", help="RTL folder laid out as rtl/ (default rtl)")
    parser.add_argument("--work", default=os.path.join("build", "four_state"))
    parser.add_argument("--cycles", type=int, default=4000, help="core cycles watched after reset")
    args = parser.parse_args()

    rtl = os.path.abspath(os.path.join(ROOT, args.rtl))
    work = os.path.abspath(os.path.join(ROOT, args.work))
    os.makedirs(work, exist_ok=True)
    results = []

    def report(ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}", flush=True)
        results.append(ok)

    def finish():
        passed = sum(results)
        print(f"four-state ldpc_top: {passed} passed, {len(results) - passed} failed")
        sys.exit(0 if results and all(results) else 1)

    # SOURCES
    # The top's file list is the design's own, taken from the RTL folder given.
    try:
        with open(os.path.join(ROOT, "designs", "ldpc_top.json")) as handle:
            listed = json.load(handle)["files"]
        macros = sorted(glob.glob(os.path.join(rtl, "macros", "*.v")))
        if not macros:
            raise OSError(f"no macro models under {rtl}/macros")
        sources = [os.path.join(rtl, os.path.relpath(f, "rtl")) for f in listed]
        sources += macros + [CLOCK_GATE_MODEL, os.path.join(HERE, "four_state_tb.sv")]
        missing = [f for f in sources if not os.path.isfile(f)]
        if missing:
            raise OSError(f"{len(missing)} sources missing, {missing[0]} first")
    except (OSError, KeyError, ValueError) as error:
        report(False, f"sources: {error}")
        finish()
    print(f"rtl: {rtl} ({len(listed)} files)", flush=True)

    # SIMULATION
    image = os.path.join(work, "four_state.vvp")
    log = os.path.join(work, "simulation.log")
    started = time.time()
    try:
        if os.path.exists(image):
            os.remove(image)
        compiled = subprocess.run(["iverilog", "-g2012", "-o", image, "-s", "four_state_tb",
                                   f"-Pfour_state_tb.CHECK_CYCLES={args.cycles}"] + sources,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
        if compiled.returncode != 0 or not os.path.isfile(image):
            raise RuntimeError("iverilog failed:\n" + "\n".join(compiled.stdout.splitlines()[-15:]))
        built = time.time()
        simulated = subprocess.run(["vvp", "-n", image], stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, timeout=3600)
        with open(log, "w") as handle:
            handle.write(simulated.stdout)
        if simulated.returncode != 0:
            raise RuntimeError(f"vvp exited {simulated.returncode}:\n" + "\n".join(simulated.stdout.splitlines()[-15:]))
    except FileNotFoundError as error:
        report(False, f"simulation: {error.filename} is not installed")
        finish()
    except subprocess.TimeoutExpired as error:
        report(False, f"simulation: {error.cmd[0]} timed out after {error.timeout} s")
        finish()
    except RuntimeError as error:
        report(False, f"simulation: {error}")
        finish()
    print(f"simulation: build {built - started:.0f} s, run {time.time() - built:.0f} s, log {log}", flush=True)

    # RESULTS
    lines = simulated.stdout.splitlines()
    if "DONE" not in lines:
        report(False, "simulation: the testbench did not reach its summary")
        finish()
    found = {}
    ready = traffic = None
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "OUTPUT" and len(fields) == 7:
            found[fields[1]] = (fields[2], fields[3], int(fields[4]), int(fields[5]), int(fields[6]))
        elif fields[0] == "READY" and len(fields) == 3:
            ready = (int(fields[1]), int(fields[2]))
        elif fields[0] == "TRAFFIC" and len(fields) == 6:
            traffic = tuple(int(f) for f in fields[1:])
        elif fields[0] in ("OUTPUT", "READY", "TRAFFIC"):
            report(False, f"simulation: unreadable line '{line}'")

    data = sorted(name for name, entry in found.items() if entry[0] == "data")
    print(f"control outputs checked: {', '.join(CONTROLS)}")
    print(f"data outputs watched only: {', '.join(data)} (scan_out is not watched)")
    for name in CONTROLS:
        if name not in found or found[name][0] != "control":
            report(False, f"{name}: not sampled")
            continue
        _, clock, samples, unknown, first = found[name]
        if samples == 0:
            report(False, f"{name}: not sampled")
        elif unknown:
            report(False, f"{name}: X or Z in {unknown} of {samples} {clock} cycles after reset, "
                          f"first at cycle {first}")
        else:
            report(True, f"{name}: known in all {samples} {clock} cycles after reset")
    for name in data:
        _, clock, samples, unknown, first = found[name]
        where = f", first at cycle {first}" if unknown else ""
        print(f"note  {name}: X or Z in {unknown} of {samples} {clock} cycles after reset{where}")

    if ready is None:
        report(False, "cw_in_ready: no reset-release figure")
    elif ready[0] < 0:
        report(False, "cw_in_ready: never high after the core reset")
    else:
        report(ready[0] <= ready[1], f"cw_in_ready: high at edge m + {ready[0]}, by m + {ready[1]} required")

    if traffic is None:
        report(False, "traffic: no figure")
    else:
        sent, sectors, statuses, reads, words = traffic
        report(sectors == sent and statuses == sent,
               f"traffic: {sent} codewords in, {sectors} sectors and {statuses} status words out")
        report(words == reads, f"traffic: {reads} ring reads in, {words} ring words out")
    finish()


if __name__ == "__main__":
    main()
