#!/usr/bin/env python3
# ============================================================================
# views_manifest.py : manifest of the hand-off views
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib

CORNERS = ["SS", "TT", "FF"]

NOTES = [
    ("gds", "The flow's 6_final.gds, copied."),
    ("lef", "write_abstract_lef -bloat_occupied_layers on 6_final.odb, in the SS session."),
    ("liberty", "write_timing_model in one openroad session a corner, with only that "
                "corner's libraries loaded, from the flow's 6_final.sdc (scan_en free, so "
                "one model serves both modes) without its set_driving_cell lines, and "
                "with a source latency of 0, and max_transition 320 ps added to every "
                "input pin and bus (flow/scripts/view_limits.tcl). The top's sessions load "
                "the slice's Liberty of the same corner from this folder."),
    ("latency", "Mean late clock arrival at the registers from the clk_l2 pin (ps) and "
                "the number of registers, from the Liberty session."),
    ("netlist", "The flow's 6_final.v, copied."),
    ("spef", "The kit's extraction rules (rcx_patterns.rules) hold one model, from "
             "which OpenRCX defines one extraction corner, also when asked for three "
             "(-corner_cnt 3), and -corner 1 writes the same parasitics. The flow's "
             "6_final.spef therefore serves SS, TT and FF, as at sign-off. The top's "
             "file holds the top's nets only, so flat timing reads the slice's file "
             "for each slice instance."),
    ("sdc", "The committed SDC of the level, read as sign-off reads it (SIGNOFF_MODE, "
            "SIGNOFF_CORNER and SIGNOFF_ROLE set, clock tree built) on 6_final.odb with "
            "6_final.spef and the corner's libraries, then written by write_sdc. Port "
            "delays count from the register nearest the mean clock arrival at that "
            "corner, so the reference pin can differ between corners. func holds "
            "scan_en at 0 by case analysis. shift runs every clock at 10 ns with "
            "scan_en free. Times are in ps and loads in fF."),
]


def expected_files(level, modes):
    files = {
        f"{level}/{level}.gds": ("gds", "-", "-"),
        f"{level}/{level}.lef": ("lef", "-", "-"),
        f"{level}/{level}.v": ("netlist", "-", "-"),
        f"{level}/{level}.spef": ("spef", ",".join(CORNERS), "-"),
        f"logs/{level}/inputs.sha256": ("inputs", "-", "-"),
    }
    for corner in CORNERS:
        files[f"{level}/{level}_{corner}.lib"] = ("liberty", corner, "-")
        files[f"{level}/{level}_{corner}.latency"] = ("latency", corner, "-")
        files[f"logs/{level}/libraries_{corner}.txt"] = ("libraries", corner, "-")
        files[f"logs/{level}/{level}_{corner}.log"] = ("log", corner, "-")
        files[f"logs/{level}/{level}_{corner}.sdc"] = ("model_sdc", corner, "-")
        for mode in modes:
            files[f"{level}/{level}_{mode}_{corner}.sdc"] = ("sdc", corner, mode)
            files[f"logs/{level}/{level}_{mode}_{corner}.log"] = ("log", corner, mode)
    return files


def level_of(relative):
    parts = relative.split("/")
    return parts[1] if parts[0] == "logs" else parts[0]


def signoff_modes(level):
    with open(f"signoff/{level}.toml", "rb") as handle:
        config = tomllib.load(handle)
    modes = config.get("mode", [])
    if not modes:
        sys.exit(f"views_manifest: signoff/{level}.toml has no [[mode]]")
    for mode in modes:
        if mode.get("sdc") != [f"flow/sdc/{level}.sdc"] or mode.get("vars"):
            sys.exit(f"views_manifest: mode {mode['name']} of signoff/{level}.toml is not "
                     f"flow/sdc/{level}.sdc alone, which the views read")
    return [mode["name"] for mode in modes]


def head(path, size=65536):
    with open(path, "rb") as handle:
        return handle.read(size)


def content_fault(path, kind, level):
    if os.path.getsize(path) == 0:
        return "is empty"
    if kind == "gds":
        return None if head(path, 4) == b"\x00\x06\x00\x02" else "has no GDSII header"
    if kind == "spef":
        return None if f'*DESIGN "{level}"'.encode() in head(path, 2048) else f"names no design {level}"
    if kind == "liberty":
        return None if f'cell ("{level}")'.encode() in head(path, 1 << 20) else f"has no cell {level}"
    if kind == "latency":
        text = open(path).read().strip()
        return None if re.fullmatch(r"clk_l2 \d+\.\d \d+", text) else f"reads '{text}'"
    text = open(path, errors="replace").read()
    if kind == "lef":
        for word in [f"MACRO {level}", "CLASS BLOCK", "OBS", "USE POWER", "USE GROUND"]:
            if word not in text:
                return f"has no {word}"
        if len(re.findall(r"^\s*PIN ", text, re.M)) < 3:
            return "has fewer than three pins"
    if kind == "netlist" and not re.search(rf"^module {level}\b", text, re.M):
        return f"has no module {level}"
    if kind == "sdc" and (f"current_design {level}" not in text or "create_clock" not in text):
        return "has no current_design or create_clock"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def recorded_inputs(directory, level):
    recorded = {}
    with open(os.path.join(directory, "logs", level, "inputs.sha256")) as handle:
        for line in handle:
            digest, path = line.split(maxsplit=1)
            recorded[os.path.basename(path.strip())] = (digest, path.strip())
    return recorded


# Checksums of the database files, taken before the first session, must
# still hold, and the copied views must equal their sources.
def input_faults(directory, level, results):
    faults = []
    recorded = recorded_inputs(directory, level)
    for suffix in ["odb", "gds", "v", "spef", "sdc"]:
        if f"6_final.{suffix}" not in recorded:
            faults.append(f"logs/{level}/inputs.sha256 has no 6_final.{suffix}")
    for name, (digest, path) in sorted(recorded.items()):
        if os.path.dirname(path) != results.rstrip("/"):
            faults.append(f"{path} is not in {results}")
        elif sha256(path) != digest:
            faults.append(f"{path} changed while the views were written")
    for suffix in ["gds", "v", "spef"]:
        source = recorded.get(f"6_final.{suffix}")
        if source and sha256(os.path.join(directory, level, f"{level}.{suffix}")) != source[0]:
            faults.append(f"{level}/{level}.{suffix} is not the 6_final.{suffix} the run began with")
    return faults


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=RESULTS")
    parser.add_argument("--out", default="MANIFEST.txt")
    args = parser.parse_args()

    # expected files of each level
    levels = dict(item.split("=", 1) for item in args.level)
    expected = {}
    for level in levels:
        expected.update(expected_files(level, signoff_modes(level)))

    # every file present is expected, and every expected file is sound
    faults = []
    for root, _, names in os.walk(args.dir):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.dir)
            if relative != args.out and relative not in expected:
                faults.append(f"{relative} is no view of {', '.join(levels)} that make views writes")
    for relative, (kind, _, _) in expected.items():
        path = os.path.join(args.dir, relative)
        if not os.path.isfile(path):
            faults.append(f"{relative} is missing")
            continue
        fault = content_fault(path, kind, level_of(relative))
        if fault:
            faults.append(f"{relative} {fault}")
    if not faults:
        for level, results in levels.items():
            faults.extend(input_faults(args.dir, level, results))
    if faults:
        for fault in faults:
            print(f"views_manifest: {fault}", file=sys.stderr)
        sys.exit(1)

    # checkout the views came from
    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]

    rows = []
    for relative in sorted(expected, key=lambda name: (name.startswith("logs/"), name)):
        kind, corner, mode = expected[relative]
        level = level_of(relative)
        path = os.path.join(args.dir, relative)
        rows.append([relative, level, kind, corner, mode, str(os.path.getsize(path)), sha256(path)])

    lines = ["Hand-off views, written by make views (manifest by scripts/views_manifest.py).", ""]
    lines.append(f"{'commit':<10}{commit}")
    state = f"dirty, {len(changes)} changed paths listed at the end" if changes else "clean"
    lines.append(f"{'tree':<10}{state}")
    for level, results in levels.items():
        digest = recorded_inputs(args.dir, level)["6_final.odb"][0]
        lines.append(f"{level:<10}from {results}/6_final.odb, sha256 {digest}")
    lines.append("")

    header = ["file", "level", "kind", "corner", "mode", "bytes", "sha256"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        cells = [value.rjust(widths[column]) if column == 5 else value.ljust(widths[column])
                 for column, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.append("")

    lines.append("Notes")
    for kind, text in NOTES:
        lines.append(f"  {kind:<9}{text}")
    if changes:
        lines.append("")
        lines.append("Changed paths (git status --porcelain)")
        lines.extend(f"  {line}" for line in changes)

    with open(os.path.join(args.dir, args.out), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"views_manifest: {len(rows)} files of {', '.join(levels)} in {os.path.join(args.dir, args.out)}")


if __name__ == "__main__":
    main()
