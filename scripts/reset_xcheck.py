#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_xcheck.py
# Four-state check of the outputs after reset
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

ROOT         = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TESTBENCH    = os.path.join(ROOT, "tb/xcheck/reset_xcheck_tb.sv")
SRAM_MODELS  = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
CELL_MODELS  = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
CELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

# Minimum reset length (datasheet, section 7.2) and a longer one
RESETS_NS = [40.0, 400.0]
CYCLES    = 400

# Each reset alone and both together. The rx reset keeps the core's state, so
# it is applied to a frame in progress after a reset of both, and must end
# that frame with status_frame_error.
CASES = [
    ("both", "both resets"),
    ("core", "core_rst_n alone"),
    ("rx",   "rx_rst_n alone"),
]

# The release is asynchronous, so the first rx_clk edge may come a period
# later, and two synchronizer stages follow
SETTLE_NS = (1 + 2) * 10.0

TOOL_TIMEOUT_S = 1800


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=TOOL_TIMEOUT_S)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"{command[0]}: {error}")
    if result.returncode != 0:
        with open(log) as text:
            print("\n".join(line for line in text.read().splitlines() if "sorry:" not in line)[-3000:])
        fail(f"{command[0]} exited with {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the outputs after reset")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder that holds the RTL files")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/reset_xcheck"))
    options = parser.parse_args()
    # vvp runs inside the work folder, so every path given to it is absolute
    options.work = os.path.abspath(options.work)

    design = json.load(open(os.path.join(ROOT, "design.json")))
    sources = [os.path.join(options.rtl, os.path.basename(path)) for path in design["files"]]
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")

    # SRAMs use the kit's behavioral models, whose arrays read X until written.
    # The clock gate uses the kit's cell model.
    liberty = [os.path.join(pdk, CELL_LIBERTY)]
    liberty += [os.path.join(pdk, SRAM_LIBERTY, f"{macro}_slow_1p08V_125C.lib") for macro in design["macros"]]
    models = [os.path.join(pdk, SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    models += [os.path.join(pdk, SRAM_MODELS, f"{macro}.v") for macro in design["macros"]]
    models += [os.path.join(pdk, CELL_MODELS, name) for name in ("sg13g2_stdcell.v", "sg13g2_udp.v")]
    for path in [TESTBENCH, *sources, *liberty, *models]:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    os.makedirs(options.work, exist_ok=True)

    # Icarus cannot elaborate the packed arrays of the RTL, so yosys converts it
    # to plain Verilog first. Nothing gives the registers an initial value.
    converted = os.path.join(options.work, "edgel_linker_rtl.v")
    run(["yosys", "-q", "-p", f"read_liberty -lib {' '.join(liberty)}; "
         f"read_slang --top {design['top']} {' '.join(sources)}; proc; flatten; "
         f"write_verilog -noattr {converted}"], os.path.join(options.work, "convert.log"))
    if re.search(r"^\s*initial\b|\breg\b[^;]*=", open(converted).read(), re.MULTILINE):
        fail(f"{converted} gives registers an initial value")

    # Icarus leaves out the RTL's concurrent assertions, which the bench checks
    simulation = os.path.join(options.work, "reset_xcheck.vvp")
    run(["iverilog", "-g2012", "-gno-assertions", "-DFUNCTIONAL", "-s", "reset_xcheck_tb", "-o", simulation,
         TESTBENCH, converted, *models], os.path.join(options.work, "iverilog.log"))

    failures = 0
    for case, title in CASES:
        for reset_ns in RESETS_NS:
            log = os.path.join(options.work, f"reset_{case}_{reset_ns:.0f}ns.log")
            run(["vvp", "-n", simulation, f"+case={case}", f"+reset_ns={reset_ns}", f"+settle_ns={SETTLE_NS}",
                 f"+cycles={CYCLES}"], log, cwd=options.work)
            text = open(log).read()
            result = re.search(r"^RESULT (\d+) errors in (\d+) samples", text, re.MULTILINE)
            data = re.search(r"^DATA_X (\d+)", text, re.MULTILINE)
            frame_error = re.search(r"^FRAME_ERROR ([01xz])$", text, re.MULTILINE)
            releases = re.findall(r"^RELEASE (\S+) ns", text, re.MULTILINE)
            if not result or not data or not frame_error or len(releases) != (2 if case == "rx" else 1):
                fail(f"{title} for {reset_ns:.0f} ns gave no result, see {log}")
            errors, samples = int(result.group(1)), int(result.group(2))
            for line in re.findall(r"^ERROR .*$", text, re.MULTILINE):
                print(f"      {line}")
            passed = errors == 0 and samples >= CYCLES
            print(f"{'ok   ' if passed else 'FAIL '} {title} low for {reset_ns:.0f} ns: {errors} of {samples} samples "
                  f"with a control output unknown or vertex_tvalid high, from {SETTLE_NS:.0f} ns after the first "
                  f"release to {CYCLES} core_clk cycles after the last")
            if case == "rx" and frame_error.group(1) != "1":
                print(f"FAIL  {title}: status_frame_error is {frame_error.group(1)}, not 1 from the frame that the "
                      f"reset ended")
                passed = False
            if int(data.group(1)):
                print(f"note: vertex_tdata unknown at {data.group(1)} samples, while vertex_tvalid is low")
            failures += not passed

    print(f"{failures} reset cases failed" if failures else "reset X check passed")
    sys.exit(1 if failures else 0)


main()
