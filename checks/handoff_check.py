#!/usr/bin/env python3
# Hand-off against the signed-off layouts
import argparse
import hashlib
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import slvt_share


class CheckError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    return path


def cells_of(path, module):
    """Instance name to master of one module of a netlist, without fill, tap and decap cells."""
    with open(need(path)) as stream:
        modules = slvt_share.statements(stream.read())
    if module not in modules:
        raise CheckError(f"{path} has no module {module}")
    return {name: master for master, name in slvt_share.instances(modules[module])
            if not slvt_share.PHYSICAL.match(master)}


def compare_cells(handed, signed, label):
    """Differences between two instance maps, as lines."""
    lines = []
    for name in sorted(set(handed) - set(signed))[:5]:
        lines.append(f"{label}: {name} ({handed[name]}) is not in the signed-off netlist")
    for name in sorted(set(signed) - set(handed))[:5]:
        lines.append(f"{label}: {name} ({signed[name]}) of the signed-off netlist is missing")
    changed = sorted(name for name in set(handed) & set(signed) if handed[name] != signed[name])
    for name in changed[:5]:
        lines.append(f"{label}: {name} is {handed[name]}, signed off as {signed[name]}")
    if len(set(handed) ^ set(signed)) + len(changed) > 15:
        lines.append(f"{label}: {len(set(handed) - set(signed))} extra, {len(set(signed) - set(handed))} missing, "
                     f"{len(changed)} other cells in all")
    return lines


def check_level(level, config_path, handoff, signoff_out):
    """Problems of one hand-off folder against the sign-off run of its configuration."""
    with open(need(config_path), "rb") as stream:
        config = tomllib.load(stream)
    files = config.get("files", {})
    for key in ("gds", "odb"):
        if key not in files:
            raise CheckError(f"{config_path} names no [files] {key}")
    run = os.path.join(signoff_out, os.path.splitext(os.path.basename(config_path))[0])
    folder = os.path.join(handoff, level)
    problems = []

    # The sign-off run must have passed
    with open(need(os.path.join(run, "report.json"))) as stream:
        verdict = str(json.load(stream).get("verdict", ""))
    print(f"handoff-check: {level}: {run} verdict '{verdict}'")
    if "PASS" not in verdict.upper() or "FAIL" in verdict.upper():
        problems.append(f"{level}: sign-off run {run} did not pass ('{verdict}')")

    # The layout files are the ones that sign-off read
    layout = os.path.dirname(files["odb"])
    pairs = [(f"{level}.gds", files["gds"])]
    pairs += [(f"{level}_{corner}.spef", os.path.join(layout, "6_final.spef")) for corner in ("SS", "TT", "FF")]
    for handed, source in pairs:
        if sha256(need(os.path.join(folder, handed))) != sha256(need(source)):
            problems.append(f"{level}: {handed} differs from {source}")
        else:
            print(f"handoff-check: {level}: {handed} equals {source}")

    # The netlist holds the cells of the netlist that sign-off wrote from that layout
    handed = cells_of(os.path.join(folder, f"{level}.v"), level)
    signed = cells_of(os.path.join(run, "layout", "final.v"), level)
    lines = compare_cells(handed, signed, level)
    if lines:
        problems += lines
    else:
        print(f"handoff-check: {level}: {level}.v holds the {len(signed)} cells of {run}/layout/final.v")

    # Every view is there
    for name in [f"{level}.lef", f"{level}.sdc", f"{level}_func.sdc", f"{level}_shift.sdc"] + \
            [f"{level}_{corner}.lib" for corner in ("slow", "typical", "fast")]:
        if not os.path.isfile(os.path.join(folder, name)):
            problems.append(f"{level}: {name} is missing")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Hold the hand-off folders to the layouts that sign-off passed.")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff-out", default="build/signoff")
    parser.add_argument("--slice-config", default="signoff/flow_slice_eco.toml")
    parser.add_argument("--top-config", default="signoff/condor_ftu_eco.toml")
    args = parser.parse_args()
    problems = []
    try:
        for level, config in (("flow_slice", args.slice_config), ("condor_ftu", args.top_config)):
            problems += check_level(level, config, args.handoff, args.signoff_out)
        flat = os.path.join(args.handoff, "flat_timing")
        reports = sorted(name for name in os.listdir(flat)) if os.path.isdir(flat) else []
        if len(reports) < 8:
            problems.append(f"{flat} holds {len(reports)} of the 8 flat timing reports and summaries")
    except (CheckError, OSError, ValueError, slvt_share.NetlistError) as error:
        print(f"handoff-check: FAIL {error}")
        return 1
    for line in problems:
        print(f"handoff-check: FAIL {line}")
    if problems:
        return 1
    print("handoff-check: PASS both folders hold the signed-off layouts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
