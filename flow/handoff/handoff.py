"""Copy the hand-off views of each level, check they come from one run, and write the manifest."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
CONSTRAINTS = ("func", "shift", "scan")


def views(level, build, lane_build, handoff, modes):
    """(file in the hand-off, source, files it is made from, note) for each view of a level.

    A view the flow makes must be no older than what it is made from, as make
    would have it. Views made for the hand-off are remade by make when the
    content of their sources changes, so only their sources must exist."""
    database = f"{build}/6_final.odb"
    spef = f"{build}/6_final.spef"
    found = []
    if level == "psi_lane":
        found.append(("psi_lane.gds", f"{build}/6_final.gds", [database]))
        found.append(("psi_lane.lef", f"{build}/psi_lane.lef", [database]))
        for corner in CORNERS:
            found.append((f"psi_lane_{corner}.lib", f"{build}/psi_lane_{corner}.lib", [database, spef]))
    else:
        # The lane's layout is merged into the top's GDS as it stood then.
        found.append(("psi_top.gds", f"{build}/6_final.gds", [database, f"{lane_build}/6_final.gds"]))
        found.append(("psi_top.lef", f"{handoff}/psi_top.lef", [database]))
        for corner in CORNERS:
            found.append((f"psi_top_{corner}.lib", f"{handoff}/psi_top_{corner}.lib",
                          [database, spef, f"{lane_build}/psi_lane_{corner}.lib"]))
    found.append((f"{level}.v", f"{build}/6_final.v", [database]))
    found.append((f"{level}_power.v", f"{handoff}/{level}_power.v", [database]))
    # The flow extracts once, with the kit's process corner, and reads the
    # one SPEF at every timing corner.
    found.append((f"{level}.spef", spef, [database]))
    found = [(name, source, made_from, "") for name, source, made_from in found]

    # constraints
    lane_liberty = [f"{lane_build}/psi_lane_slow.lib"] if level == "psi_top" else []
    for mode in modes:
        found.append((f"{level}_{mode}.sdc", f"{handoff}/{level}_{mode}.sdc", [database, spef, *lane_liberty],
                      "resolved on the final database at SS"))
    for name in CONSTRAINTS:
        note = f"as committed, which needs the sign-off tool's library, so read {level}_{name}.sdc instead"
        if name not in modes:
            note = "as committed, sourced by the modes' files"
        found.append((f"source_constraints/{level}/{name}.sdc", f"constraints/{level}/{name}.sdc", [], note))
    return found


def unresolved(path):
    """Why a written SDC can't be read without the session that wrote it, if it can't."""
    with open(path) as file:
        commands = file.read().replace("\\\n", " ").splitlines()
    reasons = []
    if any(re.search(r"(?:^|[\[;])\s*source\s", command) for command in commands):
        reasons.append("it sources a file")
    if not any(re.match(r"\s*create_clock\s", command) for command in commands):
        reasons.append("it creates no clock")
    input_delays = [command for command in commands if re.match(r"\s*set_input_delay\s", command)]
    loose = [command for command in input_delays if "-reference_pin" not in command]
    if not input_delays:
        reasons.append("it sets no input delay")
    elif loose:
        reasons.append(f"{len(loose)} of its {len(input_delays)} input delays have no reference pin")
    return reasons


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout.strip()


def changed(path):
    """When a file of the checkout last changed: its commit's time, or its own time when it differs from HEAD.

    A file rewritten with its own content gets a new time, so its time says
    nothing once it is committed."""
    if not git("status", "--porcelain", "--", path):
        committed = git("log", "-1", "--format=%ct", "--", path)
        if committed:
            return int(committed)
    return os.stat(path).st_mtime


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--lane-build", required=True)
    parser.add_argument("--top-build", required=True)
    parser.add_argument("--top-lane-views", required=True)
    parser.add_argument("--modes", required=True)
    options = parser.parse_args()

    levels = options.levels.split()
    builds = {"psi_lane": options.lane_build, "psi_top": options.top_build}
    handoff = options.handoff
    manifest = os.path.join(handoff, "MANIFEST.tsv")
    if os.path.exists(manifest):
        os.remove(manifest)
    problems = []

    if not levels or any(level not in builds for level in levels):
        sys.exit(f"levels must be psi_lane, psi_top or both, not '{options.levels}'")
    if "psi_top" in levels and os.path.realpath(options.top_lane_views) != os.path.realpath(options.lane_build):
        problems.append(f"the top is built on the lane views in {options.top_lane_views}, "
                        f"not on the lane of this hand-off in {options.lane_build}")

    # runs
    runs = {}
    stamp_times = {}
    for level in levels:
        stamp = f"{builds[level]}/6_final.hash"
        if not os.path.isfile(stamp):
            problems.append(f"{level}: no final stamp {stamp}")
            continue
        with open(stamp) as file:
            run = file.read().strip()
        if not re.fullmatch(r"[0-9a-f]{64}", run):
            problems.append(f"{level}: {stamp} holds no stage hash")
            continue
        runs[level] = run
        stamp_times[level] = os.stat(stamp).st_mtime

    commit = git("rev-parse", "HEAD")
    tree = "dirty" if git("status", "--porcelain") else "clean"

    # views
    rows = []
    for level in levels:
        if level not in runs:
            continue
        listed = views(level, builds[level], options.lane_build, handoff, options.modes.split())
        for name, source, made_from, note in listed:
            if not os.path.isfile(source) or os.path.getsize(source) == 0:
                problems.append(f"{level}: {name} is missing or empty ({source})")
                continue
            stamp = f"{builds[level]}/6_final.hash"
            source_time = os.stat(source).st_mtime
            if source.startswith("constraints/"):
                # The constraints are the checkout's, and the run read them
                # as they were when its final stamp was written.
                if changed(source) > stamp_times[level]:
                    problems.append(f"{level}: {source} changed after the final stamp {stamp}")
            elif source_time < stamp_times[level]:
                problems.append(f"{level}: {source} is older than the final stamp {stamp}, so it is from an earlier run")
            made_here = source.startswith(handoff + "/")
            for other in made_from:
                if not os.path.isfile(other):
                    problems.append(f"{level}: {name} is made from {other}, which is missing")
                elif not made_here and os.stat(other).st_mtime > source_time:
                    problems.append(f"{level}: {source} is older than {other}, which it is made from")
            destination = os.path.join(handoff, name)
            if os.path.abspath(source) != os.path.abspath(destination):
                before = os.stat(source)
                os.makedirs(os.path.dirname(destination), exist_ok=True)
                shutil.copyfile(source, destination)
                after = os.stat(source)
                if (before.st_mtime, before.st_size) != (after.st_mtime, after.st_size):
                    problems.append(f"{level}: {source} changed while it was copied")
            if made_here and name.endswith(".sdc"):
                for reason in unresolved(destination):
                    problems.append(f"{level}: {name} is not resolved, since {reason}")
            rows.append((name, os.path.getsize(destination), sha256(destination), level, runs[level], commit, tree, note))

    for problem in problems:
        print(f"FAIL {problem}")
    if problems:
        sys.exit(f"hand-off failed: {len(problems)} problem{'s' if len(problems) > 1 else ''}, no manifest written")

    with open(manifest, "w") as file:
        print("file\tbytes\tsha256\tlevel\trun\tcommit\ttree\tnote", file=file)
        for row in rows:
            print("\t".join(str(field) for field in row), file=file)
    for level in levels:
        print(f"{level}: run {runs[level]}")
    print(f"{len(rows)} views of {', '.join(levels)} in {handoff}, commit {commit} ({tree} tree), listed in {manifest}")


if __name__ == "__main__":
    main()
