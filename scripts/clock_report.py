#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_report.py
# Clock insertion delay and skew at every corner
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402

DESIGN  = check_views.DESIGN
CORNERS = check_views.CORNERS
SCRIPT  = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_report.tcl")
CLOCKS  = ["core_clk", "rx_clk"]
GROUPS  = ["registers", "srams"]
MODE    = "func"

SRAM_COUNT = 14

TOOL_TIMEOUT_S = 3600


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def measure(corner, views, work):
    netlist = os.path.join(views, f"{DESIGN}.v")
    libraries = check_views.liberty_files(corner, check_views.sram_macros(netlist))
    environment = dict(os.environ,
                       CLOCK_LIBERTY=" ".join(libraries), CLOCK_NETLIST=netlist, CLOCK_DESIGN=DESIGN,
                       CLOCK_SPEF=os.path.join(views, f"{DESIGN}_{corner}.spef"),
                       CLOCK_SDC=os.path.join(views, f"{DESIGN}_{MODE}.sdc"))
    log = os.path.join(work, f"clock_{corner}.log")
    try:
        with open(log, "w") as out:
            result = subprocess.run(["sta", "-no_splash", "-exit", SCRIPT], stdout=out, stderr=subprocess.STDOUT,
                                    env=environment, timeout=TOOL_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"{corner}: {error}"
    text = open(log).read()
    if result.returncode != 0 or "CLOCK REPORT DONE" not in text or "Error" in text:
        return None, f"{corner}: sta failed (exit {result.returncode}), see {log}"

    found = {}
    for line in text.splitlines():
        if not line.startswith("CLOCK ") or line == "CLOCK REPORT DONE":
            continue
        fields = line.split()
        if len(fields) != 9:
            return None, f"{corner}: line not understood: {line}"
        clock, group, count = fields[1], fields[2], int(fields[3])
        least, most, mean = (float(value) for value in fields[4:7])
        found[(clock, group)] = {"count": count, "min": least, "max": most, "mean": mean,
                                 "min_pin": fields[7], "max_pin": fields[8]}
    return found, None


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at every corner")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work")
    parser.add_argument("--out")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work or os.path.join(views, "..", "clock-report"))
    out_path = os.path.abspath(args.out or os.path.join(views, f"{DESIGN}_clocks.txt"))
    os.makedirs(work, exist_ok=True)
    for name in [f"{DESIGN}.v", f"{DESIGN}_{MODE}.sdc"] + [f"{DESIGN}_{corner}.spef" for corner in CORNERS]:
        if not os.path.isfile(os.path.join(views, name)):
            fail(f"missing view {os.path.join(views, name)}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.threads, len(CORNERS))) as pool:
        results = dict(zip(CORNERS, pool.map(lambda corner: measure(corner, views, work), CORNERS)))
    for corner, (_, error) in results.items():
        if error:
            fail(error)

    rows = []
    for clock in CLOCKS:
        for corner in CORNERS:
            found = results[corner][0]
            registers = found.get((clock, "registers"))
            if not registers:
                fail(f"{corner}: {clock} reaches no register")
            srams = found.get((clock, "srams"))
            if clock == "core_clk" and (not srams or srams["count"] != SRAM_COUNT):
                fail(f"{corner}: core_clk reaches {srams['count'] if srams else 0} SRAM clock pins, not {SRAM_COUNT}")
            every = [group for group in (registers, srams) if group]
            least = min(group["min"] for group in every)
            most = max(group["max"] for group in every)
            rows.append((clock, corner, registers, srams, least, most))
    unknown = {key[0] for corner in CORNERS for key in results[corner][0]} - set(CLOCKS)
    if unknown:
        fail(f"sinks on clocks other than {' '.join(CLOCKS)}: {' '.join(sorted(unknown))}")

    header = (f"{'Clock':<10} {'Corner':<6} {'Sinks':>6} {'Min':>7} {'Max':>7} {'Mean':>7} {'Skew':>7} "
              f"{'SRAMs':>5} {'SRAM min':>8} {'SRAM max':>8} {'All skew':>8}")
    lines = [f"# Clock insertion delay (ns) from an ideal edge at the clock pin to the register and SRAM clock",
             f"# pins, rising edge, extracted SPEF of each corner, no derate, {MODE} constraints;",
             f"# written by scripts/clock_report.py",
             header]
    for clock, corner, registers, srams, least, most in rows:
        sram_text = (f"{srams['count']:>5d} {srams['min']:8.3f} {srams['max']:8.3f}" if srams
                     else f"{0:>5d} {'-':>8} {'-':>8}")
        lines.append(f"{clock:<10} {corner:<6} {registers['count']:>6d} {registers['min']:7.3f} "
                     f"{registers['max']:7.3f} {registers['mean']:7.3f} "
                     f"{registers['max'] - registers['min']:7.3f} {sram_text} {most - least:8.3f}")
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[3:]))
    print(f"clock report: {out_path}")


if __name__ == "__main__":
    main()
