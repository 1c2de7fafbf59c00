#!/usr/bin/env python3
"""Runs cpu_core through the ORFS stages, redoing a stage only when the content of its inputs changed."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

FLOW = Path(__file__).resolve().parent
CASE = FLOW.parent
CONFIGS = {"small": ("config_small.mk", "cpu_core_small"), "full": ("config.mk", "cpu_core")}

# Each stage: ORFS targets, the project's own files it reads, and the results that must exist after it.
# The settings files of a configuration are its own config file, common.mk and the SDC, added below.
SETTINGS_FILES = ["sdc/cpu_core_func.sdc", "flow/common.mk"]
STAGES = [
    ("synth", ["do-yosys-canonicalize", "do-yosys", "do-1_synth"], ["rtl/*.sv"], ["1_2_yosys.v", "1_synth.odb"]),
    ("floorplan", ["do-floorplan"], ["flow/macro_place.tcl", "flow/rc.tcl"], ["2_floorplan.odb"]),
    ("place", ["do-place"], [], ["3_place.odb"]),
    ("cts", ["do-4_1_cts"], ["flow/pre_cts.tcl", "flow/post_cts.tcl"], ["4_1_cts.odb", "4_cts.sdc"]),
    ("cts_bus", ["run", "RUN_SCRIPT={flow}/bus_repair.tcl", "RUN_LOG_NAME_STEM=4_2_cts_bus"],
     ["flow/bus_repair.tcl", "sdc/cpu_core_bus.sdc"], ["4_2_cts_bus.odb", "4_cts.odb"]),
    ("route", ["do-route"], ["flow/pre_grt.tcl", "flow/post_grt.tcl"], ["5_route.odb"]),
    ("finish", ["do-finish"], [], ["6_final.odb", "6_final.def", "6_final.v"]),
    ("gds", [], ["flow/stream_gds.py"], ["6_final.gds"]),
]


def digest(previous, patterns, settings):
    hasher = hashlib.sha256(previous.encode())
    hasher.update(repr(sorted(settings.items())).encode())
    for pattern in patterns:
        for path in sorted(CASE.glob(pattern)):
            hasher.update(path.relative_to(CASE).as_posix().encode())
            hasher.update(path.read_bytes())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", choices=CONFIGS, required=True)
    parser.add_argument("--work", required=True, help="WORK_HOME of the run")
    parser.add_argument("--variant", default="base")
    parser.add_argument("--period", type=int, default=None, help="core clock period in ps")
    parser.add_argument("--cores", type=int, default=6)
    parser.add_argument("--until", choices=[stage[0] for stage in STAGES], default="gds")
    arguments = parser.parse_args()

    config, nickname = CONFIGS[arguments.config]
    work = Path(arguments.work).resolve()
    results = work / "results" / "asap7" / nickname / arguments.variant
    stamps = work / "stamps" / arguments.variant
    stamps.mkdir(parents=True, exist_ok=True)
    settings = {"config": arguments.config, "variant": arguments.variant}
    make = ["make", "-f", f"{os.environ['FLOW_HOME']}/Makefile", f"DESIGN_CONFIG={FLOW / config}", f"WORK_HOME={work}",
            f"FLOW_VARIANT={arguments.variant}", f"NUM_CORES={arguments.cores}"]
    if arguments.period:
        settings["period"] = arguments.period
        make.append(f"CPU_CORE_PERIOD_PS={arguments.period}")

    settings_files = SETTINGS_FILES + [f"flow/{config}"]
    stamp = digest("", settings_files, settings)
    redo = False
    for name, targets, inputs, outputs in STAGES:
        if name == "floorplan":
            # Later stages follow the netlist, so an RTL edit that synthesizes to the same netlist keeps them.
            netlist = hashlib.sha256((results / "1_2_yosys.v").read_bytes()).hexdigest()
            stamp = digest(netlist, settings_files, settings)
            redo = False
        stamp = digest(stamp, inputs, settings)
        stamp_file = stamps / name
        done = stamp_file.exists() and stamp_file.read_text().strip() == stamp and all((results / one).exists() for one in outputs)
        if done and not redo:
            print(f"run_flow: {name} is up to date")
        else:
            redo = True
            stamp_file.unlink(missing_ok=True)
            start = time.time()
            print(f"run_flow: {name} ...", flush=True)
            if targets:
                subprocess.run(make + [target.format(flow=FLOW) for target in targets], check=True, cwd=work)
                if name == "cts_bus":
                    shutil.copyfile(results / "4_2_cts_bus.odb", results / "4_cts.odb")
            else:
                subprocess.run([sys.executable, str(FLOW / "stream_gds.py"), "--odb", str(results / "6_final.odb"),
                                "--out", str(results / "6_final.gds"), "--top", nickname], check=True)
            missing = [one for one in outputs if not (results / one).exists()]
            if missing:
                sys.exit(f"run_flow: {name} left no {', '.join(missing)}")
            stamp_file.write_text(stamp + "\n")
            with open(work / f"stage_times_{arguments.variant}.txt", "a") as times:
                times.write(f"{name} {time.time() - start:.0f} s\n")
            print(f"run_flow: {name} took {time.time() - start:.0f} s", flush=True)
        if name == arguments.until:
            break


if __name__ == "__main__":
    main()
