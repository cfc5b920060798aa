"""Hand-off views of each level"""

import argparse
import hashlib
import os
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

COMMON = Path(__file__).resolve().parent
REPO = COMMON.parent.parent

# Switches of the constraints that only the layout and the timing views set
LAYOUT_SWITCHES = ("HXC_SCAN_FREE", "HXC_TIMING_VIEWS")


def kit_settings(path):
    settings = {}
    for line in path.read_text().splitlines():
        name, found, value = line.partition(" := ")
        if found:
            settings[name] = value.split()
    return settings


def run(command, script, settings, log):
    environment = {name: value for name, value in os.environ.items() if name not in LAYOUT_SWITCHES}
    environment.update(settings)
    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(shlex.split(command) + [str(script)], env=environment,
                                stdout=output, stderr=subprocess.STDOUT, cwd=REPO).returncode
    lines = Path(log).read_text().splitlines()
    if status != 0:
        print("\n".join(lines[-20:]))
        sys.exit(f"views: {script.name} failed, log in {log}")
    return lines, time.monotonic() - start


def copy(source, target):
    if not source.is_file():
        sys.exit(f"views: {source} is missing")
    shutil.copyfile(source, target)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True, help="build folder of the levels")
    parser.add_argument("--out", type=Path, required=True, help="views folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--rc-rules", required=True, help="extraction rules of the kit")
    parser.add_argument("--rc-models", required=True, help="pairs of corner and model index of the rules")
    parser.add_argument("--pnr", required=True, help="layout tool command, without the script")
    args = parser.parse_args()

    corners = args.rc_models.split()[0::2]
    logs = args.out / "logs"
    logs.mkdir(parents=True, exist_ok=True)

    for level in args.levels:
        source = args.build / level
        results = source / "results"
        views = args.out / level
        shutil.rmtree(views, ignore_errors=True)
        views.mkdir(parents=True)

        # Copy what the flow wrote
        print(f"views: {level}: GDS, LEF, Liberty and netlist from {source}")
        copy(results / "6_final.gds", views / f"{level}.gds")
        copy(source / f"{level}.lef", views / f"{level}.lef")
        for corner in corners:
            copy(source / f"{level}_{corner}.lib", views / f"{level}_{corner}.lib")
        copy(results / "6_final.v", views / f"{level}.v")
        if not (source / "kit.mk").is_file():
            sys.exit(f"views: {source / 'kit.mk'} is missing")
        kit = kit_settings(source / "kit.mk")

        # Extract each corner
        lines, seconds = run(args.pnr, COMMON / "corner_spef.tcl", {
            "ODB": str(results / "6_final.odb"),
            "LIB_FILES": " ".join(kit["KIT_LIB_FILES_slow"]),
            "RC_RULES": args.rc_rules,
            "RC_MODELS": args.rc_models,
            "SPEF_DIR": str(views),
            "LEVEL": level,
        }, logs / f"{level}_spef.log")
        for line in lines:
            if line.startswith("spef:"):
                print(f"views: {level}: {line}")
        print(f"views: {level}: parasitics in {seconds:.0f} s")

        # Write each mode's constraints at both sign-off corners
        for mode in args.modes:
            lines, seconds = run(args.pnr, COMMON / "mode_sdc.tcl", {
                "ODB": str(results / "6_final.odb"),
                "SLOW_LIB_FILES": " ".join(kit["KIT_LIB_FILES_slow"]),
                "FAST_LIB_FILES": " ".join(kit["KIT_LIB_FILES_fast"]),
                "SLOW_SPEF": str(views / f"{level}_slow.spef"),
                "FAST_SPEF": str(views / f"{level}_fast.spef"),
                "MODE_SDC": str(REPO / "constraints" / f"{level}.{mode}.sdc"),
                "VIEW_SDC": str(views / f"{level}.{mode}.sdc"),
            }, logs / f"{level}_{mode}_sdc.log")
            for line in lines:
                if line.startswith("sdc:"):
                    print(f"views: {level}: {line}")
            print(f"views: {level}: {mode} constraints in {seconds:.0f} s")

    # List every view with its size and sum
    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=REPO,
                            capture_output=True, text=True, check=True).stdout.strip()
    rows = []
    for level in args.levels:
        for path in sorted((args.out / level).iterdir()):
            rows.append((f"{level}/{path.name}", path.stat().st_size, sha256(path)))
    width = max(len(row[0]) for row in rows)
    with open(args.out / "MANIFEST", "w") as manifest:
        manifest.write(f"# Hand-off views of commit {commit}\n")
        manifest.write(f"# {'file':<{width - 2}}  {'bytes':>12}  sha256\n")
        for name, size, digest in rows:
            manifest.write(f"{name:<{width}}  {size:>12}  {digest}\n")
    print(f"views: {len(rows)} files of commit {commit} listed in {args.out / 'MANIFEST'}")


if __name__ == "__main__":
    main()
