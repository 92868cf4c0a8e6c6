# ----------------------------------------------------------------------------
# flow_stage.py
# Runs a flow stage when its inputs' content changed
# ----------------------------------------------------------------------------

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time

# ============================================================================
# Stages
# ============================================================================

# Each stage: the flow targets that run it (or several lists of targets, for
# one flow call each), its result, its own input files and the sections of
# flow/config.mk that it reads. A stage's digest also
# holds the digest of the stage before it, so a change reruns every later one.
# Synthesis takes its clock period from the configuration, and the floorplan
# reads the constraints afresh after scan replacement, so they enter there.
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], "1_synth.odb",
     ["rtl/*.sv"], ["", "Sources and views", "Synthesis"]),
    ("floorplan", ["do-floorplan"], "2_floorplan.odb",
     ["flow/constraints/*.sdc", "flow/lib/setup.tcl", "flow/lib/floorplan.tcl", "flow/lib/pdn.tcl", "flow/lib/scan.tcl"], ["Floorplan"]),
    ("place_gp", ["do-3_1_place_gp_skip_io", "do-3_2_place_iop", "do-3_3_place_gp"], "3_3_place_gp.odb",
     ["flow/lib/scan.tcl", "flow/lib/pin_positions.tcl"], ["Placement"]),
    ("place", ["do-3_4_place_resized", "do-3_5_place_dp", "do-3_place", "do-3_place.sdc"], "3_place.odb",
     ["flow/lib/scan.tcl"], ["Placement"]),
    ("cts", ["do-cts"], "4_cts.odb",
     ["flow/lib/clock_prepare.tcl", "flow/lib/clock.tcl", "flow/lib/leaf_groups.tcl"], ["Clock tree"]),
    ("route_gr", ["do-5_1_grt"], "5_1_grt.odb",
     ["flow/lib/route.tcl"], ["Routing"]),
    ("route", ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"], "5_route.odb",
     ["flow/lib/route.tcl"], ["Routing"]),
    ("eco", [["run", f"RUN_SCRIPT=flow/lib/{script}.tcl", f"RUN_LOG_NAME_STEM=5_4_{script}_{round}", f"ECO_ROUND={round}"]
             for round in (1, 2, 3) for script in ("eco_extract", "eco")], "5_4_eco.odb",
     ["flow/lib/eco_extract.tcl", "flow/lib/eco.tcl", "flow/lib/eco_reroute.tcl", "flow/lib/corner_spef.tcl",
      "flow/lib/long_nets.tcl"], []),
    # Two last rounds by sizing, each in a session of its own, which times
    # every net with its extracted wires, and the result timed one mode and
    # corner a session
    ("eco_final", [["run", f"RUN_SCRIPT=flow/lib/{script}.tcl", f"RUN_LOG_NAME_STEM=5_4_{script}_{round}",
                    f"ECO_ROUND={round}"]
                   for round in (4, 5) for script in ("eco_extract", "eco_final")]
     + [["run", "RUN_SCRIPT=flow/lib/eco_check.tcl", f"RUN_LOG_NAME_STEM=5_4_eco_check_{mode}_{corner}",
         f"ECO_CHECK_MODE={mode}", f"ECO_CHECK_CORNER={corner}"]
        for mode in ("func", "shift") for corner in ("slow", "typ", "fast")], "5_4_eco_5.odb",
     ["flow/lib/eco_extract.tcl", "flow/lib/eco_final.tcl", "flow/lib/eco_reroute.tcl", "flow/lib/corner_spef.tcl",
      "flow/lib/eco_check.tcl", "flow/lib/long_nets.tcl"], []),
    # The final DEF's scan chains are written in shift order before the GDS
    # is drawn from it
    ("finish", [["do-finish"],
                ["run", "RUN_SCRIPT=flow/lib/scan_records.tcl", "RUN_LOG_NAME_STEM=6_scan_records"],
                ["do-gds"]], "6_final.gds",
     ["flow/lib/scan_records.tcl"], ["Finishing"]),
]

# Global placement is the first part of the placement stage, so that CI can
# stop once the chains are stitched, and global routing the first part of
# routing, so that a run can be judged before detailed routing. A part has
# its stage's inputs and digest and passes nothing on, and the stage goes on
# from the part's database.
PARTS = {"place_gp": "place", "route_gr": "route"}

CONFIG = "flow/config.mk"
RTL_PATTERN = "rtl/*.sv"


def config_sections(paths):
    """Lines of each titled section, over the configuration files in order.
    A grade's file includes release 1.1's and adds to its sections, so a
    change in either reruns the stages that read the section; with the one
    file the digests are those of release 1.1's runs."""
    sections = {"": []}
    for path in paths:
        title = ""
        lines = open(path).read().splitlines()
        for index, line in enumerate(lines):
            # A section with no lines of its own shows a ruler, a blank
            # line and the next ruler, which is not a title
            ruled = line.startswith("# ====")
            named = index + 1 < len(lines) and lines[index + 1].lstrip("# ").strip()
            if ruled and named and index + 2 < len(lines) and lines[index + 2].startswith("# ===="):
                title = lines[index + 1].lstrip("# ").strip()
                sections.setdefault(title, [])
                continue
            sections[title].append(line)
    return sections


def swapped(patterns, swaps):
    """A stage's input patterns with each of a grade's own files in place of
    the release's file or pattern that it replaces."""
    result = []
    for pattern in patterns:
        result.extend(swaps.get(pattern, [pattern]))
    return result


def stage_digest(previous, patterns, titles, sections, threads, layout_rtl):
    digest = hashlib.sha256(previous.encode())
    digest.update(f"threads {threads}\n".encode())
    for pattern in patterns:
        # Synthesis reads the layout's RTL, which is digested under the
        # names of the tree's files, so that a layout of the same RTL is
        # reused however that RTL was made
        folder = layout_rtl if pattern == RTL_PATTERN and layout_rtl else os.path.dirname(pattern)
        names = sorted(glob.glob(os.path.join(folder, os.path.basename(pattern))))
        if not names:
            sys.exit(f"flow_stage: no file matches {pattern} in {folder}")
        for name in names:
            digest.update(os.path.join(os.path.dirname(pattern), os.path.basename(name)).encode())
            digest.update(open(name, "rb").read())
    for title in titles:
        if title not in sections:
            sys.exit(f"flow_stage: the configuration has no section '{title}'")
        digest.update("\n".join(sections[title]).encode())
    return digest.hexdigest()


def clock(seconds):
    return time.strftime("%Y-%m-%d %H:%M:%S UTC", time.gmtime(seconds))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage")
    parser.add_argument("--results", required=True)
    parser.add_argument("--stamps", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--config", action="append",
                        help="configuration files in the order the flow reads them (default %s)" % CONFIG)
    parser.add_argument("--swap", action="append", default=[], metavar="OLD=NEW",
                        help="a grade's file NEW as the stages' input in place of OLD (repeatable)")
    parser.add_argument("--add", action="append", default=[], metavar="STAGE=FILE",
                        help="a grade's own file as one more input of STAGE (repeatable)")
    parser.add_argument("--layout-rtl", metavar="FOLDER",
                        help="folder of the RTL that synthesis reads, in place of rtl/")
    parser.add_argument("flow", nargs=argparse.REMAINDER, help="flow make command, after --")
    args = parser.parse_args()
    command = args.flow[1:] if args.flow[:1] == ["--"] else args.flow

    names = [stage[0] for stage in STAGES]
    if args.stage not in names:
        sys.exit(f"flow_stage: unknown stage {args.stage}")
    configs = args.config or [CONFIG]
    sections = config_sections(configs)
    swaps = {}
    for swap in args.swap:
        old, sep, new = swap.partition("=")
        if not sep or not old or not new:
            sys.exit(f"flow_stage: --swap needs OLD=NEW, not {swap}")
        swaps.setdefault(old, []).append(new)
    added = {}
    for extra in args.add:
        stage, sep, path = extra.partition("=")
        if not sep or stage not in [entry[0] for entry in STAGES] or not path:
            sys.exit(f"flow_stage: --add needs STAGE=FILE with a known stage, not {extra}")
        # A part shares its whole stage's inputs
        added.setdefault(PARTS.get(stage, stage), []).append(path)
    used = set()
    os.makedirs(args.stamps, exist_ok=True)

    digests = {}
    previous = ""
    for name, targets, result, patterns, titles in STAGES:
        used.update(pattern for pattern in patterns if pattern in swaps)
        inputs = swapped(patterns, swaps) + added.get(PARTS.get(name, name), [])
        digests[name] = stage_digest(previous, inputs, titles, sections, args.threads, args.layout_rtl)
        if name not in PARTS:
            previous = digests[name]
    unused = sorted(set(swaps) - used)
    if unused:
        sys.exit(f"flow_stage: --swap names no stage input: {' '.join(unused)}")
    results = {stage[0]: stage[2] for stage in STAGES}

    def stamp_of(name):
        return os.path.join(args.stamps, name + ".sha256")

    def current(name):
        recorded = open(stamp_of(name)).read().strip() if os.path.exists(stamp_of(name)) else ""
        return recorded == digests[name] and os.path.exists(os.path.join(args.results, results[name]))

    for name, targets, result, patterns, titles in STAGES:
        whole = PARTS.get(name)
        done = current(name) or (whole is not None and current(whole)
                                 and os.path.exists(os.path.join(args.results, result)))
        if done:
            print(f"flow_stage: {name} is up to date")
        else:
            start = time.time()
            print(f"flow_stage: running {name} from {clock(start)}", flush=True)
            for stale in [name] + ([whole] if whole else []):
                if os.path.exists(stamp_of(stale)):
                    os.remove(stamp_of(stale))
            calls = targets if isinstance(targets[0], list) else [targets]
            for call in calls:
                subprocess.run(command + call, check=True)
            if not os.path.exists(os.path.join(args.results, result)):
                sys.exit(f"flow_stage: {name} left no {result}")
            with open(stamp_of(name), "w") as handle:
                handle.write(digests[name] + "\n")
            end = time.time()
            print(f"flow_stage: {name} done at {clock(end)} after {(end - start) / 60:.1f} min", flush=True)
        if name == args.stage:
            break


if __name__ == "__main__":
    main()
