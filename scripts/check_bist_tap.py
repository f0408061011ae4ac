#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan_shift import CELL_FILES, cell_library  # noqa: E402

BENCH = "tests/cases/bist_tap/cdf_bist_tap_tb.sv"
MODELS = ["models/fakeregfile_64x64.sv", "models/fakeram_256x64.sv", "models/fakeram7_64x256.sv",
          "models/cells/ICGx1_ASAP7_75t_R.sv", "models/cells/ICGx3_ASAP7_75t_R.sv",
          "models/cells/ICGx3_ASAP7_75t_SL.sv", "models/cells/ICGx5_ASAP7_75t_SL.sv",
          "models/cells/DFFASRHQNx1_ASAP7_75t_L.sv", "models/cells/DFFHQNx1_ASAP7_75t_L.sv",
          "models/cells/OA22x2_ASAP7_75t_L.sv"]
SLICE_MACROS = ["fingerprint way 0", "fingerprint way 1", "fingerprint way 2", "fingerprint way 3",
                "metadata even", "metadata odd", "open-block buffer"]
RUN_SECONDS = 3 * 3600


def fail(message):
    print(f"FAIL bist_tap: {message}")
    sys.exit(1)


# The log is written as the tool runs, so that a long simulation can be watched
def run(command, log, cwd=None, timeout=None):
    with log.open("w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran over {timeout} s (see {log})")
        except FileNotFoundError:
            fail(f"{command[0]} is not installed")
    return result.returncode, log.read_text()


# RTL
# Icarus cannot read parts of the RTL, so Yosys elaborates it together with
# the macro models and writes plain Verilog.
def elaborate(root, models, folder):
    common = sorted((root / "rtl/common").glob("*.sv"))
    package = root / "rtl/common/cdf_pkg.sv"
    if package not in common:
        fail(f"no package at {package}")
    files = [package] + [path for path in common if path != package]
    files += sorted((root / "rtl/slice").glob("*.sv")) + sorted((root / "rtl/top").glob("*.sv")) + models
    output = folder / "cdf_top_rtl.v"
    script = (f"read_slang --keep-hierarchy --top cdf_top -I{root / 'rtl/common'} "
              + " ".join(str(path) for path in files)
              + f"; hierarchy -top cdf_top; proc; bwmuxmap; write_verilog -noattr {output}")
    status, _ = run(["yosys", "-q", "-l", str(folder / "yosys.log"), "-p", script], folder / "yosys.out")
    if status != 0 or not output.is_file():
        fail(f"yosys could not elaborate the RTL (see {folder / 'yosys.log'})")
    return [output]


# NETLIST
# Every flop model of the PDK gets 10 ps from clock to output. With none,
# a flop behind a zero-delay clock gate could take its data after a flop
# on the ungated clock had already changed it.
def netlist_sources(netlists, models, flow_home, folder):
    if not (Path(flow_home) / "platforms/asap7/verilog/stdcell").is_dir():
        fail(f"no ASAP7 cell models under {flow_home}")
    used = set()
    for path in netlists:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", path.read_text(), re.M))
    own = set()
    for path in models:
        own.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    library = cell_library(flow_home, used, own, folder, plain_scan_flops=True)
    text = library.read_text()
    delayed = 0

    def delay_outputs(match):
        nonlocal delayed
        delayed += 1
        body = re.sub(r"\bbuf\s*\((Q|QN),", r"buf #(0.01) (\1,", match.group(0))
        return re.sub(r"\b(QN|Q)\s*<=", r"\1 <= #0.01", body)

    text = re.sub(r"\bmodule\s+(DFF|SDF|DHL|DLL)\w*.*?\bendmodule\b", delay_outputs, text, flags=re.S)
    if delayed == 0:
        fail(f"found no flop models in {', '.join(CELL_FILES)}")
    library.write_text(text)
    missing = sorted(cell for cell in used if not re.search(rf"\bmodule\s+{re.escape(cell)}\b", text)
                     and cell not in own)
    if missing:
        fail(f"no model of the cells {', '.join(missing[:5])}")
    return [library] + netlists


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="checkout whose rtl/ is simulated")
    parser.add_argument("--netlist", nargs="*", default=[], help="netlists of cdf_top and its slice, instead of the RTL")
    parser.add_argument("--models", nargs="*", help="macro and clock-gate models (default: models/)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    root = Path(arguments.root).resolve()
    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    bench = root / BENCH
    models = [Path(path).resolve() for path in arguments.models] if arguments.models else [root / model for model in MODELS]
    netlists = [Path(path).resolve() for path in arguments.netlist]
    for path in [bench] + models + netlists:
        if not path.is_file():
            fail(f"missing input {path}")

    # SOURCES
    if netlists:
        sources = netlist_sources(netlists, models, arguments.flow_home, folder) + models
        design = "netlist"
    else:
        sources = elaborate(root, models, folder)
        design = "RTL"

    # The slice count follows from the width of the top's scan ports
    slices = None
    for path in sources:
        text = path.read_text()
        top = re.search(r"^module\s+cdf_top\s*\(", text, re.M)
        if top:
            width = re.search(r"\boutput\s+\[(\d+):0\]\s*scan_out\s*;", text[top.end():])
            if width:
                slices = (int(width.group(1)) + 1 - 4) // 4
            break
    if slices is None:
        fail("found no scan_out port of cdf_top to take the slice count from")
    print(f"Design: {design} of cdf_top with {slices} slices")

    # SIMULATION
    image = folder / "bist_tap.vvp"
    command = ["iverilog", "-g2012", f"-Pcdf_bist_tap_tb.NUM_SLICES={slices}", "-o", str(image),
               "-s", "cdf_bist_tap_tb", str(bench)] + [str(path) for path in sources]
    status, output = run(command, folder / "iverilog.log")
    if status != 0:
        print("\n".join(line for line in output.splitlines() if "error" in line.lower())[:3000])
        fail("iverilog could not build the bench")
    status, output = run(["vvp", "-n", str(image)], folder / "vvp.log", cwd=folder, timeout=RUN_SECONDS)
    lines = output.splitlines()
    if status != 0 or "TAP END" not in lines:
        fail(f"the simulation did not finish (see {folder / 'vvp.log'})")

    # VERDICT
    problems = [line[len("TAP FAIL "):] for line in lines if line.startswith("TAP FAIL ")]
    for line in lines:
        if line.startswith("TAP ") and not line.startswith(("TAP FAIL", "TAP status", "TAP END")):
            print(line)
    found = {}
    for line in lines:
        match = re.match(r"TAP slice (\d+) fail ([01xz]{7})$", line)
        if match:
            found[int(match.group(1))] = match.group(2)
        match = re.match(r"TAP register files fail ([01xz]{16})$", line)
        if match:
            found["rf"] = match.group(1)
        match = re.match(r"TAP any fail ([01xz])$", line)
        if match:
            found["any"] = match.group(1)
    if len(found) != slices + 2:
        fail(f"the bench reported {len(found)} of {slices + 2} status fields")
    failing = any(bit != "0" for key, bits in found.items() if key != "any" for bit in bits)
    if found["any"] != ("1" if failing else "0"):
        problems.append(f"the status bit for any fail is {found['any']}, which the macro bits contradict")
    for slice_index in range(slices):
        # Bits print with the highest first
        for macro, bit in enumerate(reversed(found[slice_index])):
            if bit != "0":
                problems.append(f"slice {slice_index} {SLICE_MACROS[macro]} reports {bit}")
    for register_file, bit in enumerate(reversed(found["rf"])):
        if bit != "0":
            problems.append(f"register file {register_file} reports {bit}")
    if problems:
        for problem in problems:
            print(f"FAIL bist_tap: {problem}")
        fail(f"{len(problems)} faults in the BIST and TAP run on the {design}")
    print(f"PASS bist_tap: all {7 * slices + 16} macros pass March C- through the TAP on the {design}")


if __name__ == "__main__":
    main()
